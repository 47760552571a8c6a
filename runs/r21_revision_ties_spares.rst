======================================================
R21 Revision ties and spare groups at the register map
======================================================

1. Run
======

The next full-layer release prepares two later metal-only changes of the
register map (Mapocho-AGG Engine Specification, sections 7.3 and 7.4). The
revision register reads tie cells of its own, and the register map has
spare groups of its own. The engine was built with ``make engine-place``
and then ``make engine-route`` on release 1.2's flow (commit d218061) with
the changes of commits d62e6ea to 3929f47 applied, but without the repair
order and margins of commit 8e92b58, 8 threads on a 15-core machine, in
about 2 min to placement and 4 min 21 s from synthesis to GDS.
The slice was rebuilt as well, because ``tools/synth.tcl`` and
``flow/common/spare_cells.tcl`` changed, and its routed DEF has the sha256
of run R17 (``fc32c401...``), so the slice is unchanged. No sign-off of the
layout was run.

2. Revision ties
================

``agg_revision`` gives each of the 16 bits a ``TIEHIx1`` and a ``TIELOx1``
cell. Synthesis kept all 32 under dont_touch and did not fold them into
the read multiplexer, so each bit reads its tie through one or two gate
pins, and the tie that it does not read drives a net of its own with no
load. The floorplan's hooks held them through the flow's dead logic removal
and tie fanout repair::

  [INFO FLW-0944] Revision ties: 16 bits with a high and a low tie each, held dont_touch
  [INFO RSZ-9924] 2 tie(s) keep several loads, up to 2 on net _08072_. -dont_touch_loads parts loads under dont_touch, and those of fixed ties.
  [INFO FLW-0948] Revision ties: 16 pairs held beside the loads of the tie that each bit reads

A first trial held each pair at the global placement of the tie that the
bit reads, which the register map's region kept at its edge, and the loads
then stood 4.6 to 7.0 um from the other tie. The pairs are now taken out of
the region and set beside the loads. The spare check of the placed and the
routed engine reads::

  PASS  revision ties    16 bits with a high and a low tie each, reading 0x0102
  PASS  tie distance     farthest load _17214_ of bit 15 is 0.9 um from the tie that it does not read (limit 5 um, Manhattan)

``make ties-check-bad`` takes the high tie of bit 3 out, and then moves it
10 um away, and the check fails on each (``bit 3 has ties ['low']``, then
``farthest load _16633_ of bit 3 is 10.4 um``).

3. Spare groups
===============

The register map's own site (6 groups) came at the cost of groups in the
strips, and the engine's stray groups are now placed on the legal places
alone. The trials are listed in the following table. The groups are given
as ingress, collector, result, slot state, ring node and register map.

=======================  ============  ======  ======  ==========  ====================================
Groups by site           Stray pass    Margin  Total   Distance    Outcome
=======================  ============  ======  ======  ==========  ====================================
10 14 1 6 1 5            global        0       50      --          stray budget of 12 spent (FLW-0934)
10 14 2 6 1 5            global        0       53      --          a cell 58.9 um from every group
10 14 2 6 1 5            legal         0       48      26.2 um     later repair moved cells 1.2 um
10 14 2 6 1 4            legal         2 um    48      23.3 um     patch fits once, not twice
10 12 2 6 1 7            legal         1.5 um  50      --          collector strays over the budget
9 14 2 5 1 6             legal         1.5 um  49      23.5 um     fits twice
=======================  ============  ======  ======  ==========  ====================================

Global placement leaves cells over the slices, and the first stray pass set
groups beside them that legalizing made useless. With strays on the legal
places, and placed until every cell is within 23.5 um, the engine keeps 49
groups, as release 1.1 did. The spare check of the routed engine reads::

  PASS  groups           49 groups, 37 planned by unit and up to 14 for stray logic
  PASS  distance         farthest logic cell u_ingress.g_slice[4].data[2]$_DFF_P_ is 23.5 um from its nearest group (plan 25 um, Manhattan)
  INFO  area             58.6 um2 of spares, 1.88% of the other 3122 um2 of standard cells

At placement the other cells are 2,700 um2, so the share there is 2.17%, as
it was for release 1.2's netlist placed by release 1.1's settings (48
groups, 2.13%).

Nine groups stand within 25 um of a register map cell: g31 to g36 of the
new site, g04 of the ingress strip, and g26 and g27 of the slot state.
``make eco-second`` (``tests/cases/eco_register_patch.py``) laid release
1.2's 16 gates on the placed engine. Each of its 16 nets of release 1.1
(rebuilt by ``make base``) was replaced by the net of equal value on 4,096
random patterns, or its complement, 12 of them, or else the net that agrees
most, 4 of them at 0.954 to 0.999. Both assignments fit::

  eco_assign: PASS, 16 gates on spares, 0 revision bits moved between tie nets, longest new wire 21.1 um
  eco_assign: PASS, 16 gates on spares, 0 revision bits moved between tie nets, longest new wire 22.2 um

With the six groups of the register map taken out of the spares
(``make eco-second-bad``), the first assignment fails::

  eco_assign: FAIL, NAND2x1_ASAP7_75t_R runs out within 25 um of gate _27_ at (15.3, 265.2) um: 43 in the layout, 7 assignments tried

4. A new revision value
=======================

A scratch copy of the RTL with ``REVISION`` set to 16'h0103 was
synthesized, and ``make eco-patch`` ran with the base and new netlists
given on the command line (``ECO_BASE_NETLIST``, ``ECO_BASE_DEF``,
``ECO_BASE_SLICE_VIEWS``, ``ECO_NEW_NETLIST`` and ``ECO_DIR``), on the placed
and then on the routed engine. On the routed engine::

  eco_patch: tie bit 0: 1 loads move from the low tie net _07778_ to the high tie net _13207_
  eco_patch: the tie moves alone give the new function, no net takes a new one
  eco_patch: the rewired base equals the new netlist on 65536 patterns of another seed
  eco_assign: PASS, 0 gates on spares, 1 revision bits moved between tie nets, longest new wire 0.4 um

The move is 0.5 um on the placed engine. The same search without the tie
settings found one changed compare point (``u_registers.reg_rdata[0]``) and
rewired the multiplexer's net from an unrelated net of equal value on its
patterns. ``make eco-route`` with ``ECO_BASE_RESULTS``, ``ECO_PATCH`` and
``ECO_WORK`` routed the move on the routed engine with no cell moved::

  [INFO FLW-0972] ECO nets rerouted: _07778_, _13207_
  [INFO FLW-0974] ECO detailed route: 0 violations

and the spare check of the result reads ``reading 0x0103`` with no spare
used.

5. Results
==========

The figures of the engine are compared with those of release 1.1 (run
R17) in the following table. The slack of both columns is the flow's own
report of the routed engine, not sign-off's.

============================  ==================  ===============
Figure                        R17, release 1.1    R21
============================  ==================  ===============
Spare groups                  49                  49
Groups at the register map    3                   9
Largest distance              24.6 um             23.5 um
Spare share, routed           1.89%               1.88%
Setup slack, SS               +36.6 ps            +25.1 ps
Hold slack, FF                +8.8 ps             -0.6 ps
Global route overflow         4 edges             1 edge
Router violations             0                   0
Design area                   58,677 um2          58,707 um2
============================  ==================  ===============

6. Failed or unchecked
======================

- The flow's report of the routed engine has a hold miss of 0.6 ps at FF,
  on the scan hop from ``u_dispatch.g_slice[1].request_valid_copy`` to
  ``request_data[63]``, and setup slack 11.5 ps below release 1.1's. Both
  follow the new placement and were not repaired. Sign-off timing, DRC,
  LVS and IR drop were not run on this layout.
- ``signoff run signoff/agg_engine.toml --only lock,design,bench`` passed,
  and so did coverage. The layout equivalence of the routed netlist was not
  checked, nor the netlist of the routed tie move against the 0x0103 RTL.
  Equivalence of the synthesized engine with the RTL passed, and the 0x0103
  netlist against the 0x0102 RTL was found not equivalent.
- The nets of release 1.2's patch on the new engine were chosen by value on
  random patterns. Four of them have no net of equal value, because
  release 1.2 changed their functions, and the nearest was taken.
- The design review was not repeated for this change, which adds cells but
  changes no function.
