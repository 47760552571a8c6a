============================================
R16 Shift-mode flat timing of every register
============================================

1. Run
======

``make flat`` timed the routed layouts of run R14 (commit 0471e05) as one
flat design at SS and FF in both modes, each in a session of its own, and
``make views-check`` timed each level's hand-off views in a bare session.
The scripts are those of commit e5f6374. ``make flat-bad`` and
``make views-check-bad`` then ran both checks with every clock gate
stopped.

2. Cause
========

In run R12 flat timing in shift mode left 1,082 boundary registers without
a clock edge, and no ``scan_out`` path of any slice was timed, yet the table
read ``boundary SS shift: PASS, 1082 boundary registers untimed``. The view
check passed with 2,272 unconstrained endpoints in the slice's shift views
and 5,120 in the engine's.

The kit's clock gate (ICGx1) has three CLK to GCLK arcs. Two carry only the
falling edge, under the conditions ``(ENA) + (!ENA * SE)`` and
``(!ENA * !SE)``, and one without a condition carries the rising edge. The
open timer (OpenSTA 3.1.0) disables an unconditional arc once another arc
between the same pins has a condition that is constant 1. In shift mode
``set_case_analysis 1`` on ``scan_en`` reaches the SE pin of all 88 gates,
through the engine's buffers, the slice pins and the buffers in each slice,
so the first condition is true and the rising arc is dropped::

  u_gate/u_icg CLK GCLK constant SE=1

On a flat SS shift run 10,112 of the 13,753 register clock pins then saw no
rising edge, and ``check_setup`` reported 23,296 unconstrained endpoints.

3. Fix
======

Flat timing and the view check read each kit library that holds a clock
gate from a copy, written beside their reports at run time, in which the
GCLK arcs of the gate cells carry no condition. The falling arcs then stand
in parallel, as they do in functional mode, where no condition is constant,
and the functional tables are the same as before line for line. The shift
constraints are unchanged. Both checks now fail on any untimed register or
unconstrained endpoint in either mode. The spare flops, whose clock is tied
low, are counted apart by name (169 in the flat design).

4. Results
==========

The figures before and after are listed in the following table.

=====================================================  ============  =====================
Figure                                                 R12           R16
=====================================================  ============  =====================
Boundary registers untimed in shift                    1,082         0
Registers clocked in shift, flat                       --            13,753, 0 untimed
Unconstrained endpoints in shift, flat                 --            0
Unconstrained endpoints, slice and engine shift views  2,272, 5,120  0, 0
Worst boundary setup, both modes                       +292.4 ps     +286.9 ps
Worst boundary hold, both modes                        +17.9 ps      +14.7 ps
=====================================================  ============  =====================

The shift part of the hand-off report reads::

  instance        input               input              output              output
                  setup                hold               setup                hold
  u_slice_0     +5656.3 scan_in       +19.4 req         +9343.5 rsp           +21.7 rsp
  u_slice_7     +5136.9 scan_in       +26.2 req         +9440.5 rsp           +47.2 rsp

The port arrival table of this run is kept as ``runs/r16_port_arrivals.txt``.
The table lines of the four runs are::

  boundary SS func: PASS, 0 boundary registers untimed, 0 registers untimed, 0 unconstrained endpoints
  boundary SS shift: PASS, 0 boundary registers untimed, 0 registers untimed, 0 unconstrained endpoints
  boundary FF func: PASS, 0 boundary registers untimed, 0 registers untimed, 0 unconstrained endpoints
  boundary FF shift: PASS, 0 boundary registers untimed, 0 registers untimed, 0 unconstrained endpoints

Every slice instance's ``scan_in`` and ``scan_out`` boundary is timed at
both corners. The clock spread between the slice pins is 3.7 ps at SS and
2.1 ps at FF.

With every clock gate stopped by an added constraint, both checks fail::

  boundary SS shift: FAIL, 1082 boundary registers untimed, 10112 registers untimed, 26586 unconstrained endpoints, ...
  views: agg_slice shift FAIL Warning: There are 959 unclocked register/latch pins. 944 outside the exempt instances ...

5. Open
=======

The correction is needed only while the open timer drops the rising arc.
The port arrival table now flags ``scan_out`` below its 0.00 ns minimum in
shift in seven of eight slices (down to -0.039 ns), 39 of its 112 rows in
all. Every flagged boundary has positive flat slack. The engine's SPEF is
read at both corners, because the platform gives both corners the same
wire resistance and capacitance.

The layouts timed are those of the pictures of run R14.
