=====================================
R04 Slice routed and signed off
=====================================

1. Run
======

``make slice-route slice-views slice-routed-picture`` followed by
``signoff run signoff/agg_slice.toml -j 8``: clock tree, global and detailed
routing on M2 to M6, fill cells, final extraction, GDS and the hand-off views,
with 8 threads. From placement to GDS the flow takes about 45 s, the views
11 s and the whole sign-off about 3.5 minutes. The placement was redone
because the macros moved (section 3).

2. Clock tree
=============

The tree is built of BUFx12 alone: 74 buffers on four levels for 1,151
registers and the 16 macro clock pins. Timing is repaired after the tree,
once the constraints are read again with the tree built, so that every port
budget counts from the registers' mean clock arrival. Hold is repaired at FF
with a margin of 10 ps, again after global routing. The tree builder takes
the macros' clock pins into the register tree and balances them with the
registers, within 14 ps of the registers' mean late arrival. On the same
placement, taking the macro clock pins off before the tree and hanging them
on it afterwards clocked the macros 3 to 33 ps late and took 448 hold
buffers against 275, so the pins are left on the clock net. Clock wire values
of M5 were set ahead of the tree and changed nothing, because the router's
timer already prices clock nets by their layers.

The insertion delay is shown in the following table, as the mean clock
arrival at the registers. The views are written without the port driver.

=========  =====================  =================
Corner     Sign-off, with driver  Views, no driver
=========  =====================  =================
SS         174.6 ps               161.2 ps
TT         121.0 ps               112.4 ps
FF          91.0 ps                85.0 ps
=========  =====================  =================

3. Faults found and their fixes
===============================

Four faults stopped the layout or the sign-off, in this order.

The router found no access point on 1,470 macro pins (DRT-0073). The macros
stood on the row grid, so their M4 pins lay off the M4 tracks. The macros now
stand with their top edge at the core's, lowered by less than one M4 pitch
where the pins would otherwise miss the tracks.

Detailed routing then ended with 604 violations, all at the west pins of
macros 1 and 3: ``Violations left: 320 Metal Spacing on M4, 148 Short on M4,
98 Lef58EolKeepOut on M4``. Where an M5 track crosses a pin, the router lands
a via there, and its M4 pad reaches the macro's supply rails 48 nm inside the
edge. Each macro now moves by up to four sites so that an M5 track passes
18 nm west of its pins' centre. The offsets tried are shown in the following
table, with the violations left after detailed routing.

========================================  ====================
Track west of the pin centre              Violations
========================================  ====================
As placed in R02 (0 to 20 nm)             604
About 24 nm, midway between tracks        83
12 nm                                     21
36 nm on the mirrored macros              1,444 to 1,685
18 nm on every macro (adopted)            0
========================================  ====================

Global routing ended with 6 gcell edges over capacity, all horizontal on M6
above the macros, where M4 is blocked and M6 carries the lane buses between
the pin channels. The M6 capacity held back for detailed routing is 15% in
place of the platform's 25%, and global routing ends with no overflow.

The first sign-off of the timing checks failed hold in shift mode at the
four chain heads::

  fail hold/shift/SS: -0.022037 ns (at least 0), scan_in[1] to
       g_lane[1].u_add.added_total[21]$_DFF_P_/SI; 4 of 2948 endpoints miss
  fail hold/shift/FF: -0.019415 ns (at least 0), scan_in[0] to
       s0_data[0]$_DFF_P_/SI; 4 of 2948 endpoints miss

The flow had read the functional constraints, whose scan inputs have a
minimum delay of 50 ps, while shift mode gives them 0. The SI pins were
already timed in functional mode, since the scan flop keeps an SI hold check
whatever SE holds. From the clock tree on, the flow now reads
``constraints/agg_slice_layout.sdc``, in which ``scan_en`` is free and each
scan port has the tighter bound of the two modes.

4. Result
=========

The figures before and after are shown in the following table. Placed
figures are from run R02, with ideal clocks. Routed slack is sign-off's, with
extracted wires, propagated clocks and 5% OCV.

=============================  ===============  ==================
Figure                         R02 placed       R04 routed
=============================  ===============  ==================
Worst setup slack, func SS     +70.6 ps         +54.2 ps
Setup TNS                      0                0
Worst hold slack, FF           -1.1 ps          +10.4 ps (func),
                                                +10.3 ps (shift)
Global route overflow          --               0
Router violations              --               0
DRC beyond the stock rules     --               0
Standard cells                 6,842            7,447 (546 hold and
                                                74 clock buffers)
Cell area with macros          3,222 um2        3,283 um2
Utilization                    56.8%            57.8%
Clock skew                     --               20.9 ps
Power at TT (estimate)         --               56.1 mW
Static IR drop                 --               0.30%
=============================  ===============  ==================

Setup slack in the other corners and modes is +409 ps (func TT), +493 ps
(func FF) and over 5.7 ns in shift mode. Hold slack is +34 ps at SS and
+20 ps at TT in both modes. Power and IR drop rest on the macro's
typical-only view and on 2 mW for each macro, so both are estimates. Macros
account for 51.6 mW of the power.

5. Sign-off
===========

The first whole run failed only on the record of figures::

  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for agg_slice

The run with ``--record`` wrote the figures and gave ``SIGNOFF PASS
agg_slice: 28 passed``. A plain run after it gave ``SIGNOFF PASS agg_slice:
29 passed``, the record included. Nothing stands in ``signoff/pending`` for
the slice.

6. Not checked
==============

The DRC deck ran on 36 of the die's 78 windows, and 17,169 markers in rules
that stock blocks also break were not judged. The macros have no layout and
are black boxes to DRC and LVS. LVS traced metal and vias to the cells' pins
and extracted no device. The kit has no antenna rules. One set of extraction
rules serves all corners, so the three SPEF files hold the same parasitics.
Equivalence and the RTL check ran with ``scan_en`` at 0 and without the scan
outputs, and the crossings check did not search shift mode. The engine's
views of the slice in ``build/views/agg_slice`` were not rewritten and still
come from the placement of run R02. Flat timing with the engine was not run.
