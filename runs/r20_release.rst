=========================
R20 Release 1.2 sign-off
=========================

1. Run
======

``make signoff`` ran on a fresh clone of commit 6031e33, with ``build/``
empty and the locked limits beside the clone, on 8 threads of a 15-core
machine. It rebuilt release 1.1 from commit cb82a4c, the slice and the new
RTL's synthesis from the clone, derived, assigned and routed the register
map patch, wrote the hand-off views, and ran the sign-off command with
``--release`` on ``agg_slice`` and then on ``agg_engine``, then the
project's own checks. It took 42 min 48 s and ended with::

  base: release 1.1 rebuilt from cb82a4c, routed DEFs equal run R17's
  eco_patch: the rewired base equals the new netlist on 65536 patterns of another seed
  eco_assign: PASS, 16 gates on spares, longest new wire 24.0 um
  SIGNOFF PASS agg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS agg_engine: 31 passed; not applicable: antenna, rebuilt, faults
  signoff: every step passed

The patch and the routed ECO DEF equal those of run R19, byte for byte.

2. Results
==========

The figures of both levels are listed in the following table, against
those of release 1.1 (run R17).

=========================  ===============  ===============  ===============  ===============
Figure                     Slice, R17       Slice, R20       Engine, R17      Engine, R20
=========================  ===============  ===============  ===============  ===============
Setup slack, SS            +44.9 ps         +44.9 ps         +37.1 ps         +37.1 ps
Hold slack, FF             +7.3 ps          +7.3 ps          +8.7 ps          +8.7 ps
Static IR drop             0.26%            0.26%            2.31%            2.31%
Power at TT (estimate)     56.1 mW          56.1 mW          456.1 mW         456.1 mW
Cells at synthesis         5,696            5,696            12,920           12,996
Frozen check               --               --               --               0 added, 0 moved, 42 nets rerouted
Lock                       2 of 2           2 of 2           2 of 2           2 of 2
=========================  ===============  ===============  ===============  ===============

The project's own checks on the ECO'd layout passed: the floorplan and
scan targets, bump sources and spare groups with 16 spares used and every
other spare tied (``make final-checks``), scan shift through every chain
and the four-state reset check on the ECO'd netlist (``make dft-release``),
flat timing at SS and FF in both modes with the per-instance report
(worst boundary setup +286.8 ps, hold +14.7 ps, every register clocked)
and the view check of both levels in both modes.

3. Failed or unchecked
======================

Nothing failed. Antennas are not judged for the kit, and the power and IR
drop rest on the register file's typical-only view, so both are estimates.
