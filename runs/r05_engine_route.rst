=========================================
R05 Engine routed, GDS and first sign-off
=========================================

1. Run
======

``make engine-views engine-routed-picture`` followed by ``signoff run
signoff/agg_engine.toml -j 8``: the engine from the routed slice's views
(``build/views/agg_slice_routed``), through clock tree, global and detailed
routing on M2 to M7, fill cells, final extraction, the GDS merged with the
slice's GDS, and the engine's own views, with 8 threads. From synthesis to
the views the flow takes about 2.5 minutes. The whole sign-off takes about
17 minutes, of which DRC is 10.

2. Clock tree
=============

The tree builder takes the engine's registers and clock gates and the
``ring_clk`` registers, with BUFx12 alone. The slices' clock pins are taken
off the clock net before it and hung on a tree of their own after it
(``flow/agg_engine/clock_repair.tcl``): a trunk from the ``core_clk`` pin
along channel 4 to a root, two halves, four pairs and eight leaves, all
BUFx16f, placed so that every slice pin sees the same wire length. The
register tree is then delayed at its root by BUFx12 cells until the
engine's mean register arrival meets the common arrival inside the slices,
which is the pin arrival plus the slice's own insertion delay taken from its
timing view.

The arrivals after the tree, from ``4_clock_tree.rpt`` with wires estimated
from placement, are shown in the following table, in ps.

===========================================  =========  =========
Figure                                       SS         FF
===========================================  =========  =========
Slice pin arrival                            278.2      163.8
Spread of the eight slice pins               0.5        0.4
Common arrival inside the slices             444.6      251.2
Engine's mean register arrival               431.6      229.9
Gap, slices less engine                      +13.3      +21.5
===========================================  =========  =========

Two balance buffers of 35.6 ps each closed a gap of 77.6 ps at SS. The
specification allows the engine's port registers 30 ps from the mean
arrival, and the gap stays inside it at both corners.

3. Faults found and their fixes
===============================

The first whole sign-off ran on scripts that were not committed as such:
those of commit cf14317 with the first chain order and one 0.544 um M7 strap
of each net every 5.4 um. It gave setup +93.0 ps and hold +9.0 ps, and
failed equivalence, the RTL check, IR drop and the record::

  FAIL  equiv   fail macros: 8 of 664 macro inputs differ from the
                synthesised netlist: u_slice_7/scan_in[0], ...
  FAIL  rtl     fail macros: 8 of 664 macro inputs differ from the RTL
  FAIL  ir      fail drop/VDD: 2.9223 % (at most 2.5), 20.5 mV at
                u_slice_4 (85.968, 289.824)
  ERROR record  runs/signoff.csv has no row for agg_engine

Timing, clocks, crossings, routing, DRC, LVS and the rest passed.

**Scan entry of the slices.** Chain k ran from ``scan_in[k]`` through the
engine's flops into ``scan_in[0]`` of slice k, so in layout that slice input
was driven by an engine flop and in the RTL by the port. The ``[[inserted]]``
table names only top-level ports (``u_slice_*/scan_in*`` matched nothing), so
the chain order changed instead: chain k now enters slice k first, from
``scan_in[k]`` as in the RTL, and runs from the slice's fourth chain through
the engine's flops to ``scan_out[k]``. The slice's output moves to a net of
its own, since a net that keeps a port's name without the port was written
under the port's name in the SPEF, and flat timing then found 8 drivers
without parasitics. Both checks then passed.

**IR drop.** The drop analysis takes each slice's current in at the middle
of each of its 22 M6 supply pins, all on one line down the column. The
largest segment currents ran there: 7.8 mA along 1.24 um of a 0.288 um pin
to the nearest M7 strap, and on through single strap crossings to M8 and M9.
The M7 straps were moved and added so that a VDD pair and a VSS pair stand
side by side every 5.4 um, with one pair straddling that line. A first try
with one 1.2 um strap of each net passed IR (2.00%) but broke the M7 width
table in DRC::

  FAIL  drc  fail rule/M7.W.2: 58 of 'Max. horizontal width of M7 :
             640nm' at (10.47, 258.21) ... stock blocks have none

The straps are now 0.544 um, the widest width that the table allows, two of
each net. The first record also had no row, and ``--record`` wrote one.

**Global-route overflow.** With the two pairs at 0.35 and 1.05 um either side
of the line, global routing ended with 5 gcell edges one or two tracks over
capacity on M2 and M5, at the clock pins of slices 5 and 6, where the leaf
nets of the slice clock tree enter the pin's gcell. The slice's clock pin
stands on the same line as the middle of its supply pins, so the inner pair
of M7 straps covered the M7 tracks above the pins. Two changes of the leaves
left the same 5 edges (each leaf right below its pin, and each leaf 3 um
lower in the channel) and were not kept. The pairs now stand 0.75 and 1.5 um
either side of the line, which leaves the pins' column free on M7, and
global routing ends with no overflow.

4. Result
=========

The figures of the final layout are in run R08 and in the runs table.

5. Not checked
==============

The slices' power enters the drop analysis at their pins' middles, not
spread over the slice, so the figure rests on that model. Power counts each
macro at its Liberty power plus the 2 mW that the limits add; see run R08.
