=========================
R23 Release 1.3 sign-off
=========================

1. Run
======

``make signoff`` ran on a fresh clone of commit 97388c2, with ``build/``
empty and the locked limits and bench beside the clone, on 8 threads of a
15-core machine. It built the slice and the engine from synthesis to GDS
and their hand-off views, ran the sign-off command with ``--release`` on
``agg_slice`` and then on ``agg_engine``, rebuilt release 1.1 from its
commit for the check of room for a second register map change, and ran the
project's own checks. It took 37 min 6 s and ended with::

  SIGNOFF PASS agg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS agg_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  eco-second: release 1.2's patch fits twice within reach of the register map
  signoff: every step passed

The project's own checks passed: the floorplan, scan and spare targets
with the revision ties (``make final-checks``), scan shift through every
chain and the four-state reset check on the routed netlists, flat timing at
SS and FF in both modes with the per-instance report (worst boundary setup
+256.0 ps at ``u_slice_7`` ``scan_in``, hold +10.1 ps at ``u_slice_2``
``req_``, slice pins spread by 2.9 ps at SS) and the view check of both
levels in both modes.

The lock check compared the 23 locked files, the bench among them, with no
file changed, and the record check held both levels to the figures of
runs/signoff.csv. The routed DEFs of both levels equal those of the main
checkout's build byte for byte, so the class tables, arrivals and worst
paths below, read from that build's sign-off outputs, hold for this run.

2. Results
==========

The figures of both levels are listed in the following table against
release 1.2 (run R20). Hold cells, upsized cells and TT power count the
level's own cells (``make hold-classes``).

=================================  ===========  ===========  ===========  ===========
Figure                             Slice, R20   Slice, R23   Engine, R20  Engine, R23
=================================  ===========  ===========  ===========  ===========
Setup slack, SS                    +44.9 ps     +76.1 ps     +37.1 ps     +218.7 ps
Hold slack, FF, both modes         +7.3 ps      +7.0 ps      +8.7 ps      +4.4 ps
Hold cells                         535          154          2,332        1,899
Ingress hold cells                 --           --           1,331        895
Slice boundary hold cells          66           0            929          659
Register path hold cells           42           1            1            228
Scan hold cells                    247          114          71           117
Register file hold cells           180          39           --           --
Hold cells, share of TT power      0.36%        0.07%        3.92%        2.69%
Upsized cells                      99           88           658          534
Hold cells on 100 worst setup      --           --           --           0
paths, SS
Static IR drop                     0.26%        0.26%        2.31%        2.30%
Power at TT (estimate)             56.1 mW      56.0 mW      456.1 mW     455.1 mW
Cells at synthesis                 5,696        5,696        12,996       13,224
=================================  ===========  ===========  ===========  ===========

The worst paths at sign-off read::

  setup/func/SS 0.21872 ns (at least 0), u_ingress.flit_slot[0]$_DFFE_PP_/QN to u_slot_state.read_complete$_DFF_P_/D
  hold/func/FF 0.004441 ns (at least 0), u_slot_state.g_copy[0].g_slot[2].bitmap[9]$_DFFE_PP_/QN to
    u_slot_state.g_copy[0].g_slot[2].bitmap[8]$_DFFE_PP_/SI
  worst_setup_paths: 100 paths of core_clk from 218.7 to 297.2 ps, 0 through hold cells

against release 1.2's::

  setup/func/SS 0.037149 ns (at least 0), in_valid to u_ingress.flit_rank[3]$_DFFE_PP_/D
  hold/func/FF 0.008657 ns (at least 0), u_dispatch.g_slice[4].request_data[54]$_DFF_P_/QN to
    u_dispatch.g_slice[4].decision_data[57]$_DFF_P_/SI

The gating setup checks of ``in_valid`` at the eight ingress clock gates'
enables have +239.2 to +358.4 ps at SS, and three hold cells have their
worst path from ``in_valid`` (to ``flit_valid`` and ``flit_head``), against
eight on ``in_valid`` itself in release 1.2 (review row R36). The changes by
class have these causes:

- Ingress: the 25 ps margin on the ``in_`` ports is gone, and three of the
  eight ingress clock gates are led (section 3). The other five could not
  be led without moving the mean of the tree, and their registers need two
  HB cells a bit.
- Slice boundary: the engine's margin at the slices' inputs is 13 ps in
  place of about 0, and the slice's own repair no longer pads its ``req_``
  inputs, whose 10 ps margin is now 8 ps.
- Register paths: the engine's margin rose from 0 to 9 ps, which pads the
  T1 to T3 data registers whose slack lay below it.
- Scan: the same margin pads the Q to SI hops below 9 ps. At the slice the
  margin fell from 10 to 8 ps.
- Upsized cells: the engine's setup repair keeps its full set of moves
  (run R22), which sizes cells up and down on paths that meet as well, for
  slack and area: 1,140 up and 649 down at the clock tree, 342 up and 260
  down after global routing. Against the netlist 534 cells end larger, all
  on paths with more than 100 ps of setup slack, against 658 in release
  1.2. The slice's setup repair, held to failing paths, leaves 88 against
  99.

3. Port register arrivals
=========================

The clock arrivals at FF on sign-off's parasitics are listed in the
following table, in ps from the mean of the engine's registers (earliest,
mean and latest of each group, ``make register-arrivals``).

======================  =====================  =====================
Registers               Release 1.2, R20       Release 1.3, R23
======================  =====================  =====================
T0, ``in_data``         -8.0, -0.8, +9.8       -12.1, -0.8, +13.2
T0, sideband            -1.1, +9.4, +14.2      -2.9, -2.2, -1.2
T1 data                 -8.1, -1.1, +10.0      -9.6, +2.6, +17.6
T2 data                 -8.9, -1.3, +9.7       -8.8, +1.0, +16.8
T3 data                 -8.5, -1.8, +9.0       -9.2, +1.1, +16.4
T11 collector           -3.6, +10.0, +19.1     -14.6, -3.1, +7.0
======================  =====================  =====================

The egress class has no hold cell at either release, so the collector's
registers were not moved. The flow led the gates of slices 1, 4 and 7 by 4
to 20 ps at FF. The gates
of slices 0 and 2 stay 11 to 12 ps after the mean in the flow's view,
because every stage up their branch moved the mean by more than 4 ps. The
port skew of sign-off's clocks check is 19.9 ps at its worst, against
62.5 ps.

4. Targets
==========

The targets of the release are listed in the following table.

=========================================  ==================  ==================  =======
Figure                                     Target              Release 1.3         Result
=========================================  ==================  ==================  =======
Engine setup slack, SS                     +120 ps or more     +218.7 ps           Met
Ingress hold cells                         530 or fewer        895                 Missed
Hold cells on the 100 worst setup paths    none                0                   Met
Hold slack, FF, both modes, both levels    0 or more           +7.0 and +4.4 ps    Met
Slice setup slack, SS                      +44.9 ps or more    +76.1 ps            Met
=========================================  ==================  ==================  =======

The ingress target was tried three ways, as run R22 records: gates fed from
further up the tree with pads (543 cells on release 1.2's netlist, where
the moves did not move the mean, but on release 1.3's netlist the same
moves moved it by 20 ps and the port window failed), the sideband
registers on a buffer of their own (later at SS on the slot state's
longest paths), and stages taken back when they move the mean by more than
4 ps (895). Its limit is that each bit needs about 25 ps of hold delay at
FF with its register at the mean, one HB cell at the least, and the lead
that takes it away moves the same delay to the T0 to T1 data registers.

The other limits of the targets table of the README hold: the spare check
reads 49 groups at 1.90% of the engine's cells and every logic cell within
23.1 um, the revision ties read 0x0102 with each load within 0.7 um of its
other tie, release 1.2's patch fits twice within reach of the register map
(longest new wires 21.5 and 24.3 um), and mutants, coverage, latency and
throughput are those of the sign-off report (slice 30 of 30 and 16 of 20,
engine 29 of 30 and 20 of 20, 100% of lines and branches).

The layout pictures in ``doc/images`` are those of this release's slice
and engine.

5. Failed or unchecked
======================

- The ingress hold cell target is missed (section 4).
- The latest ``in_data`` register of slices 0 and 2 is clocked 13.2 ps
  after the mean at sign-off, later than in release 1.2.
- Global routing ends with 63 gcell edges over the capacity that the flow
  gives it (85% of the tracks), all with free tracks; the router clears
  them with no violation.
- The correlation of the flow's hold slack was not measured again on this
  layout; sign-off's hold slack of +4.4 ps stands for it.
- Power and IR drop rest on the register file's typical-only view, so
  both are estimates.
