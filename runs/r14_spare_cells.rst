==============================
R14 Spare cells in both levels
==============================

1. Run
======

Both levels were rebuilt with their spare groups by ``make views`` (8
threads, about 6 minutes from placement to views), then signed off with
``signoff run signoff/agg_slice.toml --record`` and
``signoff run signoff/agg_engine.toml --record``, which wrote the figures
now in ``runs/signoff.csv``. The layouts are those of commit 0471e05, whose
rebuild gave the same routed DEF files as commit bf53d21, byte for byte.
The groups are planned in section 7.3 of the Mapocho-AGG Engine
Specification.

2. Placement of the groups
==========================

The hook after global placement drops each group beside the register nearest
the mean of its share of a unit's registers, then one group beside each
synthesized cell that is still farther than 25 um from every group. Its log
at the slice reads::

  [INFO FLW-0933] Spare group 00 at lane_0: (57.2, 7.9) um, 140 cells in its cluster
  [INFO FLW-0933] Spare group 04 at bank_0: (12.7, 36.6) um, 2 cells in its cluster
  [INFO FLW-0933] Spare group 10 at forwarding: (57.7, 11.6) um, 320 cells in its cluster
  [INFO FLW-0935] Spare group 14 for stray logic at (79.1, 15.7) um, beside _10308_

and at the engine, where the placer spreads single cells of the collector
and dispatch into the channels::

  [INFO FLW-0935] Spare group 41 for stray logic at (90.0, 326.1) um, beside _14096_
  [INFO FLW-0935] Spare group 44 for stray logic at (23.7, 233.4) um, beside u_dispatch.g_slice\[3\].local_reset_n$_DFF_P_

Earlier trials decided the placement rules. With the bank groups in the
middle of the pin channels, detailed routing left 122 violations at the
macro pins. With the groups settled on register clusters in the slice as
well, it left 14, and rerouting made them worse (37, then 72 nets). With
the bank groups below the channel mouths, it left 3 that rerouting did not
clear. The slice therefore takes its groups at the mean of each share, and
the groups of its banks stand beside the upper half of each pin channel,
which routed clean after one reroute (run R15). A first engine plan of 38 groups left 13 stray cells, all buffers
along long wires, which are no place for a fix, so buffers and clock tree
cells are not counted as logic. The engine then needed 41 groups by unit
and 8 for stray logic.

3. Spare check
==============

``make final-checks`` reads the routed layouts. Its spare lines are::

  PASS  groups           15 groups, 14 planned by unit and up to 4 for stray logic
  PASS  mix              each group holds 10 cells of the mix and a tie cell
  PASS  inputs tied      every spare input on a tie net
  PASS  own nets         no spare on a scan chain, clock or design net
  PASS  outputs open     no spare output drives a net
  PASS  distance         farthest logic cell _10099_ is 19.2 um from its nearest group (plan 25 um, Manhattan)
  INFO  area             17.9 um2 of spares, 1.80% of the other 998 um2 of standard cells

  PASS  groups           49 groups, 41 planned by unit and up to 10 for stray logic
  PASS  distance         farthest logic cell u_ring.u_node.ring_out_data[28]$_DFFE_PP_ is 24.6 um from its nearest group (plan 25 um, Manhattan)
  INFO  area             58.6 um2 of spares, 1.89% of the other 3093 um2 of standard cells

``make spares-check-bad`` takes group 3 out of the routed slice and runs the
check on that layout, which fails::

  remove_spare_group: 11 cells of group 3 removed
  FAIL  groups           14 groups, 14 planned by unit and up to 4 for stray logic; group g03 missing

The first version of the check passed on that layout, because 14 groups
still met the count and the distance. The check now also fails on a gap in
the group numbers.

4. Results
==========

The figures of sign-off are compared with those of runs R09 and R10 in the
following table.

====================================  =================  ==============
Figure                                Before (R09, R10)  R14
====================================  =================  ==============
Slice setup, hold                     +49.8, +12.4 ps    +44.9, +7.3 ps
Slice utilization, placed and routed  52.3%, 53.4%       52.6%, 53.6%
Slice IR drop                         0.30%              0.26%
Engine setup, hold                    +135.1, +8.9 ps    +37.1, +8.7 ps
Engine IR drop                        2.31%              2.31%
Engine power (estimate)               456.0 mW           456.1 mW
Spare groups                          none               15 and 49
====================================  =================  ==============

Both levels give SIGNOFF PASS. The slice stays within one point of 53%, so
its outline is unchanged. The scan shift and four-state reset simulations
(``make dft``) pass with the spares in, and the equivalence check of the
placed slice passes with them.

5. Open
=======

The engine's setup slack fell from +135.1 ps to +37.1 ps. Its worst path
runs from ``in_valid`` to ``u_ingress.flit_rank[3]`` and holds eight hold
buffers on ``in_valid`` and four on the register's input, about 440 ps in
all, which the hold repair of the clock tree stage added for the ingress
hold margin of run R10. Run R12 read the same start point at +162.1 ps in
flat timing. The cause of the larger repair was not traced further.

.. image:: ../doc/images/agg_slice_placed.png
   :width: 100%

.. image:: ../doc/images/agg_engine_placed.png
   :width: 60%
