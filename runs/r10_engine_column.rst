====================================================
R10 Engine column on the larger slice, balanced scan
====================================================

1. Run
======

The engine was rebuilt from the views of the slice of run R09 with
``make engine-views`` (8 threads, about 3 minutes from synthesis to the
views), and signed off whole with ``signoff run signoff/agg_engine.toml -j 8
--record`` (about 16 minutes, of which DRC is 8). The scan shift and
four-state reset simulations (``make dft``), the floorplan and scan targets
(``make final-checks``), the hand-off view check (``make views-check``) and
flat timing (``make flat``, run R12) ran on the same layout. The layout is
that of commit 85bbb2d. Three changes went in: the larger slice, the
balanced scan chains and the ingress hold margin.

2. Column
=========

``flow/agg_engine/outline.tcl`` and ``column.tcl`` size the core and place
the slices from the slice's LEF, so the new column needed no change of the
scripts. The slices now stand at a pitch of 64.8 um, 30 steps of the 2.16 um
grid, with channels of 10.8 um against the limit of 12 um. The die grows
from 82,544 um2 to 87,698 um2. The slice clock tree, built by the same
script, spreads the arrivals at the slice pins by 4.6 ps at SS and 3.1 ps at
FF in flat timing (run R12), against the limit of 15 ps.

The static IR drop of the engine fell from 2.47% to 2.31% of its 2.5% share,
so the grid was not touched. The same power now spreads over a taller
column, which holds 90 bumps on a 5 by 18 checkerboard at the 30 um pitch::

  Percentage drop  : 2.31 %       (VDD)
  Percentage drop  : 1.72 %       (VSS)

3. Scan chains
==============

Each chain took the engine flops nearest its slice. The slot state and
dispatch crowd the middle of the column, so chains 3 to 5 were the longest,
and the longest set the shift time 37% above the mean. The stitch now sorts
the engine's ``core_clk`` flops by height and cuts them into eight equal
shares, chain k taking the k-th share from the south, with a synchronizer's
two stages kept in one share. The floorplan and scan check now counts each
slice's own chains from the slice's routed DEF and fails when a core chain
lies more than 5% from the mean. On the layout of R08 it fails::

  PASS  scan chains      9 chains of 1484, 1484, 1484, 1755, 2325, 2100, 1484, 1484, 84 flops, block flops included; ...
  FAIL  chain balance    chains 0 to 7 of 1484 to 2325 flops, up to 36.8% from their mean of 1700.0 (limit 5%)

On the new layout every core chain holds 1,700 flops, 1,151 in its slice
and 549 in the top, and the scan shift of ``make dft`` passes through every
chain::

  chain 0: length 1700, not inverting, 1717 bits checked, 0 misses
  chain 8: length 84, not inverting, 3333 bits checked, 0 misses
  scan-engine: PASS in 1 s

The shift of a full load falls from 2,325 to 1,700 cycles, 17 us at the
shift clock of 100 MHz.

4. Hold at the ingress
======================

The first sign-off of the new column failed hold at FF::

  fail hold/func/FF: -0.004888 ns (at least 0), in_data[318] to u_ingress.g_slice[4].data[62]$_DFF_P_/D; 37 of 9642 endpoints miss

The flow reported +6.5 ps for the same layout. Port delays count from a
reference register that ``at_mean_arrival`` picks near the mean clock
arrival. Sign-off picks it with one corner loaded, the flow with both. At
FF the flow's reference (a slot-state register) arrived 230.3 ps early and
264.7 ps late, 11.7 ps after the fast corner's mean of 235.1 ps, while
sign-off's reference (a collector register) arrived at 218.6 ps early. The
flow therefore saw every ``in_`` hold path 11.7 ps better than sign-off.

A hold margin of 12 ps on every path added about 6,000 hold buffers and
still missed by 3.1 ps, so it was taken back. The clock tree stage now reads
``constraints/agg_engine_layout.sdc``, which sources the functional
constraints and asks 25 ps more hold of the ingress inputs. Sign-off reads
the modes' own files, in which the budget is unchanged.

5. Result
=========

The engine gave SIGNOFF PASS in both modes::

  PASS  slack        48 of 48 items passed, 154 s
  PASS  clocks       16 of 16 items passed, 287 s
  PASS  ir           2 of 2 items passed, 438 s
  PASS  drc          3 of 3 items passed, 918 s
  PASS  levels       1 of 1 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS agg_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures before and after are shown in the following table. Slack is
sign-off's, worst over both modes.

=============================  ==================  ==================
Figure                         R08 (0c59720)       R10 (85bbb2d)
=============================  ==================  ==================
Die                            82,544 um2          87,698 um2
Channels between slices        10.83 um            10.80 um
Setup slack, SS                +100.0 ps           +135.1 ps
Hold slack, FF                 +7.3 ps             +8.9 ps
Clock skew                     30.7 ps             42.1 ps
Port skew                      14.1 ps             16.3 ps
Placed cells, the top's own    20,913              22,398
Scan chains 0 to 7             1,484 to 2,325      1,700 each
Static IR drop                 2.47%               2.31%
Power at TT (estimate)         455.5 mW            456.0 mW
Global-route overflow          0                   12 gcell edges
Router violations, DRC         0, 0                0, 0
=============================  ==================  ==================

Global routing ended with 12 gcell edges over by one to three tracks, at
the mouth of the middle channel on the west edge of the slices, where the
wires of the slot state and dispatch turn east. The detailed router cleared
them with no violation and DRC passed. No change was tried, and the
overflow is listed as a weakness. The engine is shown routed in the
following picture.

.. image:: ../doc/images/agg_engine_routed.png
   :height: 600px

6. Not checked
==============

The flow's own hold report still reads the ingress paths against its own
reference register, so its figure is not sign-off's. The hand-off SDC is
written with both corners loaded and carries the flow's kind of reference
register (section 9 of the Mapocho-AGG Integration Notes).
