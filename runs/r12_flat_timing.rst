=====================================
R12 Flat timing of the closed layouts
=====================================

1. Run
======

``make flat`` timed the routed engine of run R10 with its eight routed
slices of run R09 as one flat design, at SS and FF in both modes, each in a
session of its own, under the engine's own constraints with no setting for
any one instance. The layouts are those of commit 85bbb2d. The slices keep
the second budget set of run R07, the single revision. The four sessions
took about 7 minutes one after another. The run also wrote the hand-off
report (``build/flat/handoff.txt``) and the table of every slice port
against both budget sets, kept as ``runs/r12_port_arrivals.txt``.

2. Boundary slack
=================

Every instance's worst boundary slack is positive in both modes at both
corners. The functional part of the hand-off report reads::

  instance        input               input              output              output
                  setup                hold               setup                hold
  u_slice_0      +629.1 reset         +17.9 req          +603.7 rsp           +29.8 rsp
  u_slice_1      +623.2 reset         +21.6 req          +751.8 rsp           +23.3 rsp
  u_slice_2      +627.9 reset         +20.7 req          +727.9 rsp           +29.6 rsp
  u_slice_3      +542.3 reset         +26.1 req          +731.3 rsp           +25.3 rsp
  u_slice_4      +532.0 scan_in       +30.8 req          +738.5 rsp           +44.3 rsp
  u_slice_5      +295.1 scan_in       +24.4 req          +746.3 rsp           +37.3 rsp
  u_slice_6      +292.4 scan_in       +27.0 req          +755.3 rsp           +27.1 rsp
  u_slice_7      +340.4 scan_in       +25.5 req          +757.0 rsp           +23.2 rsp

  Worst boundary slack over the eight instances, both corners and both modes:

    setup    +292.4 ps  (u_slice_6 scan_in, SS func)
    hold      +17.9 ps  (u_slice_0 req, FF func)

  Boundary check: PASS

3. Clock arrival
================

The spread of clock arrivals between the slices is shown in the following
lines of the report, against the limit of 15 ps::

  corner mode       pins  register means   all registers
  SS     func        4.6             5.0            33.2
  FF     func        3.1             3.4            19.4

The whole design reads setup WNS +43.2 ps at SS and hold WNS +9.2 ps at FF
in functional mode. The engine's worst own hold paths are scan paths in the
dispatch registers at +9.2 ps, and its worst own setup paths start at
``in_valid``, at +162.1 ps.

4. Port arrivals
================

The table flags 34 of its 112 rows against the second set, none of them on
a ``req_`` port: the latest ``req_`` arrival is 0.236 ns at SS and the
earliest 0.034 ns at FF, against 0.35 and 0.03 ns. The flagged rows are the
``rsp_`` and functional ``scan_out`` minimum (down to -0.035 ns against
0.00 ns), the ``core_rst_n`` minimum (0.034 ns against 0.05 ns), the
functional ``scan_in`` bounds and the shift ``scan_in`` maximum (up to
4.59 ns against 4.0 ns). Each flagged boundary has positive slack in flat
timing, and the single revision is kept, as run R07 states.

The figures before and after are shown in the following table.

===============================  ==================  ==================
Figure                           R06 (0c59720)       R12 (85bbb2d)
===============================  ==================  ==================
Worst boundary setup             +338.9 ps           +292.4 ps
Worst boundary hold              +14.4 ps            +17.9 ps
Spread at the slice pins, SS     3.7 ps              4.6 ps
Spread of register means, SS     3.9 ps              5.0 ps
Whole design setup WNS, SS       +40.1 ps            +43.2 ps
Latest ``req_`` arrival, SS      0.246 ns            0.236 ns
Earliest ``req_`` arrival, FF    0.041 ns            0.034 ns
===============================  ==================  ==================

5. Not checked
==============

In shift mode 1,082 registers next to the slice ports get no clock edge in
the timer, because the clock gates' test enable is held at 1, so shift
paths through them are not in these figures, and no ``scan_out`` path is
timed in shift mode. Input arrivals are read at the driver outside the
slice, so the slice's own check adds the delay of its port driver cell on
top. The TT corner was not run.
