======================================
R08 Whole sign-off of both levels
======================================

1. Run
======

After runs R05 and R07, each level was signed off whole with
``signoff run signoff/NAME.toml -j 8 --record``, first ``agg_slice``
(``-j 6``, about 3 minutes) and then ``agg_engine`` (about 17
minutes). The engine takes each slice's power from the slice's own run, so
the slice is signed off first. Both runs used the functional and shift modes
of the configuration. The flat timing of run R06, the scan shift and
four-state reset simulations (``make dft``) and the floorplan and scan
targets (``make final-checks``) ran on the same layouts. The layouts are
those of commit 0c59720. The slice was signed off on 40ea897, and the later
commits did not change it.

2. Verdicts
===========

Both levels gave SIGNOFF PASS. The verdict lines of the slice were::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 7 s
  PASS  size         2 of 2 items passed, 14 s
  PASS  structure    6 of 6 items passed, 14 s
  PASS  design       14 of 14 items passed, 20 s
  PASS  equiv        6 of 6 items passed, 22 s
  PASS  crossings    2 of 2 items passed, 27 s
  PASS  lvs          7 of 7 items passed, 34 s
  PASS  rtl          6 of 6 items passed, 38 s
  PASS  routing      6 of 6 items passed, 46 s
  PASS  parasitics   3 of 3 items passed, 52 s
  PASS  electrical   13 of 13 items passed, 52 s
  PASS  slack        36 of 36 items passed, 52 s
  PASS  corners      11 of 11 items passed, 52 s
  PASS  bench        8 of 8 items passed, 76 s
  PASS  constrained  19 of 19 items passed, 91 s
  PASS  clocks       10 of 10 items passed, 91 s
  PASS  exceptions   3 of 3 items passed, 91 s
  PASS  sdc          20 of 20 items passed, 91 s
  PASS  coverage     3 of 3 items passed, 92 s
  PASS  grid         7 of 7 items passed, 95 s
  PASS  gatesim      10 of 10 items passed, 113 s
  PASS  macros       7 of 7 items passed, 114 s
  PASS  power        3 of 3 items passed, 120 s
  PASS  ir           2 of 2 items passed, 144 s
  PASS  mutants      2 of 2 items passed, 173 s
  PASS  drc          3 of 3 items passed, 175 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       13 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS agg_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The verdict lines of the engine were::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 24 s
  PASS  structure    6 of 6 items passed, 28 s
  PASS  design       14 of 14 items passed, 51 s
  N/A   antenna      the kit has no antenna rules
  PASS  equiv        6 of 6 items passed, 58 s
  PASS  rtl          6 of 6 items passed, 103 s
  PASS  crossings    8 of 8 items passed, 138 s
  PASS  placement    4 of 4 items passed, 142 s
  PASS  coverage     3 of 3 items passed, 144 s
  PASS  parasitics   3 of 3 items passed, 178 s
  PASS  electrical   13 of 13 items passed, 180 s
  PASS  slack        48 of 48 items passed, 181 s
  PASS  bench        16 of 16 items passed, 181 s
  PASS  corners      11 of 11 items passed, 185 s
  PASS  grid         7 of 7 items passed, 227 s
  PASS  power        4 of 4 items passed, 252 s
  PASS  macros       7 of 7 items passed, 281 s
  PASS  gatesim      24 of 24 items passed, 307 s
  PASS  lvs          7 of 7 items passed, 313 s
  PASS  constrained  19 of 19 items passed, 340 s
  PASS  exceptions   3 of 3 items passed, 340 s
  PASS  clocks       16 of 16 items passed, 340 s
  PASS  sdc          21 of 21 items passed, 341 s
  PASS  ir           2 of 2 items passed, 523 s
  PASS  routing      6 of 6 items passed, 607 s
  PASS  mutants      2 of 2 items passed, 768 s
  PASS  drc          3 of 3 items passed, 1154 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS agg_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check had nothing to compare in these runs, since
``--record`` wrote the figures into ``runs/signoff.csv``. Nothing stands
in ``signoff/pending``.

3. Figures
==========

The main figures are shown in the following table. Slack is sign-off's,
with extracted wires, propagated clocks and 5% OCV, worst over both modes.

=============================  ==============  ==============
Figure                         agg_slice       agg_engine
=============================  ==============  ==============
Worst setup slack, SS          +51.2 ps        +100.0 ps
Worst hold slack, FF           +8.6 ps         +7.3 ps
Clock skew                     19.9 ps         30.7 ps
Port skew                      6.3 ps          14.1 ps
Router violations              0               0
DRC beyond the stock rules     0               0
Placed cells                   7,362           20,913 (58,641 with
                                               the slices)
Utilization                    57.7%           68.4%
Power at TT (estimate)         56.1 mW         455.6 mW
Static IR drop                 0.26%           2.47%
Mutants caught                 30 of 30        29 of 30
Line and branch coverage       100%            100%
=============================  ==============  ==============

The engine's IR drop of 2.47% leaves 0.03 points to its 2.5% share, and
the two levels together drop 2.73% against the 3% of the requirements. An
earlier layout, with the M7 straps 0.35 um off the slices' middle line,
dropped 2.19% and overflowed global routing at the slice clock pins (run
R05); it signed off with setup +182.2 ps and hold +2.2 ps.

4. Own checks
=============

``make final-checks`` held both routed layouts to the floorplan and scan
targets, and all items passed: the slice at 57.7% routed utilization
(floorplan 53%) and 2.51 to 1, channels of 10.83 um between slices, 0% SLVT
at both levels, every pin on its interface edge, macros in face-to-face
pairs and the slices all R0, routing up to M6 and M7, and 4 and 9 chains.
The bump sources of the engine's configuration matched its layout.

``make dft`` shifted a pattern through the 4 chains of the routed slice and
the 9 chains of the routed engine at 100 MHz, with 0 misses, and found no
unknown control output after reset, on RTL and routed netlists of both
levels. Each was run once on a bad input, and failed:

- the routed slice netlist with the SI of ``s0_data[5]`` tied low:
  ``FAIL chain 0 is tied to a constant in agg_slice`` and ``FAIL 17 scan
  flops are on no chain``;
- the routed slice netlist with the D input of ``rsp_valid`` on an undriven
  net: ``rsp_valid checked for 64 cycles after reset, 64 unknown``,
  ``xcheck-slice netlist: FAIL``.



5. Clean checkout
=================

``make signoff`` was then run on a fresh clone of commit 0c59720, with an
empty build folder and an empty HOME. It rebuilt both levels from synthesis
to GDS and views, ran both sign-offs without ``--record``, and then the
floorplan targets, the bump sources, the scan and reset simulations and flat
timing. It took 30 minutes and ended with ``signoff: every step passed``::

  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS agg_slice: 28 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS agg_engine: 29 passed; not applicable: lock, frozen, antenna,
    rebuilt, faults

The record check found every main figure of both levels within 2% of
``runs/signoff.csv``. The lock check was not applicable there, since the
clone had no locked limits beside it to compare.

6. Not checked
==============

The DRC deck ran on 167 of the engine's 832 windows and on 36 of the slice's
78, and markers in rules that stock blocks also break were not judged. The
register-file macros have no layout. Power and IR drop rest on the macro's
typical-only view: the kit's view gives each macro about 4.4 mW at this
activity, and the limits add 2 mW to it, so each macro counts at about
6.4 mW where the requirements assume 2 mW. The drop analysis takes each
slice's current in at the middle of its supply pins.
