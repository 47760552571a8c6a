=====================================================
R30 Release 2.1: ingress hold cells on their branches
=====================================================

1. Runs
=======

``make signoff`` ran twice on fresh clones, each with ``build/`` empty and
the locked limits and bench of the 900 MHz grade beside the clone, on
8 threads of a 15-core machine.

========  =======  =========  ==============================================================
Run       Commit   Duration   Result
========  =======  =========  ==============================================================
First     276925c  43 min 47  SIGNOFF PASS at the slice; the engine's ``record`` check and the
                   s          engine's spare distance failed
Second    5842316  38 min 56  SIGNOFF PASS at both levels, every step passed
                   s
========  =======  =========  ==============================================================

The first run failed two items, and every other step passed::

  fail setup_slack_ns: 0.12146, recorded as 0.0358 (within 0.0222)
  SIGNOFF FAIL agg_engine (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
  FAIL  distance         farthest logic cell hold_branch4602 is 31.6 um from its nearest group (plan 25 um, Manhattan)
  signoff: failed in signoff-engine final-checks

``runs/signoff.csv`` still held release 2.0's figures of the engine, and
the run's figures now stand there. The spare check counts every cell that
is not a buffer as logic that a metal fix may need, and it took the ingress
pads for logic: they stand at the port pins, away from the spare groups.
They are hold cells like those of the repair, which the check already
leaves out by name, so ``hold_branch`` joins the buffer names of the engine
(``SPARE_BUFFER_NAMES``). With it the check reads the farthest logic cell at
22.8 um, as in release 2.0. The change comes at placement, where no pad
exists yet. Both runs built the same layouts: the slice's routed DEF equals
release 2.0's (SHA-256 ``e7753d1905ec38f4``...), and the engine's equals
that of trial t5 of run R29 (``c68293d486225b1c``...).

2. Figures
==========

The engine's figures are listed in the following table, beside those of
release 2.0 (run R28). The slice's layout and figures are release 2.0's.

======================================  ===============================  ===============================
Figure                                  Release 2.0, run R28             Release 2.1, run R30
======================================  ===============================  ===============================
Setup slack at SS (sign-off)            +35.8 ps                         +121.5 ps
Hold slack at FF (sign-off)             +5.1 ps                          +3.2 ps
Of the 100 worst setup paths at SS,     38 (+35.8 to +277.1 ps)          0 (+121.5 to +288.8 ps)
with hold cells
Hold cells of the engine                1,699, 124.92 um2                1,505, 111.11 um2
Ingress hold cells                      732, 61.41 um2                   529, 47.37 um2
IR drop, VDD and VSS                    1.51%, 2.03%                     1.51%, 2.03%
Power at TT (estimate)                  510.3 mW                         510.2 mW
Cell area of the engine's own cells     3,067.1 um2                      3,052.0 um2
Wire length                             149,619 um                       151,175 um
Clock spread between slices (SS)        3.8 ps pins, 4.0 ps means        4.1 ps pins, 4.3 ps means
Flat timing, whole design (SS func)     +35.7 ps                         +62.6 ps
Flat timing, worst boundary             setup +153.8 ps, hold +8.5 ps    setup +273.7 ps, hold +8.0 ps
Global route overflow, router           1 edge, 0                        1 edge, 0
violations
======================================  ===============================  ===============================

The worst setup path no longer passes a hold cell. It runs from ``in_valid``
through three buffers of setup repair and four gates into ``hold_count[0]``::

  Startpoint: in_valid (input port clocked by core_clk)
  Endpoint: u_ingress.hold_count[0]$_DFFE_PP_
     1.0084 ^ input529/Y (BUFx6f_ASAP7_75t_L)
     1.1836 ^ _21399_/Y (AND4x1_ASAP7_75t_R)
     1.3333 v u_ingress.hold_count[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                        0.1215   slack (MET)

  worst_setup_paths: 100 paths of core_clk from 121.5 to 288.8 ps, 0 through hold cells
  worst_setup_paths: PASS

The ingress branches of the new layout read, among others (``make
ingress-branches``, ps)::

  in_rank[2]     flit_rank[2]/D               +15.7   -14.2   +314.6   hold_branch4678   29.9   76.6
  in_valid       flit_rank[2]/D               +62.9   +62.9   +175.5   none               0.0    0.0
  in_valid       g_slice[0].u_gate.u_icg/ENA  +140.1  +140.1  +139.5   none               0.0    0.0
  in_data (512)  T0 data registers            +7.8 to +21.6  -32.1 to -1.6  +324.0 to +369.9  513 on 512 paths

``in_valid`` carries no hold cell on any branch, and ``flit_head`` and
``flit_valid`` kept +27 ps and +29 ps without their pads, which the routed
ECO took out. One ``in_data`` bit keeps two cells. The tightest ingress
endpoint reads +7.8 ps at FF in sign-off, where the ECO read 9 ps or more.

3. Hold cells
=============

The engine's hold cells by class (``make hold-classes`` on the second run's
outputs) are listed in the following table beside release 2.0's. TT power
is the share of the cells in sign-off's instance power.

====================  ==================  ==================
Class                 Release 2.0, R28    Release 2.1, R30
====================  ==================  ==================
Ingress               732, 61.41 um2,     529, 47.37 um2,
                      1.57%               1.18%
Slice boundary        411, 26.43 um2      418, 26.52 um2
Scan                  117, 7.70 um2       114, 7.57 um2
Register to register  439, 29.38 um2      444, 29.66 um2
Total                 1,699, 124.92 um2,  1,505, 111.11 um2,
                      2.75%               2.32%
====================  ==================  ==================

The ingress now holds fewer cells than its 530 branches that miss the
margin without padding, since one pad on ``in_last``'s port net serves all
eight of its branches, and meets the target of at most 530. That pad costs
29 to 32 ps at SS on paths of +182 ps or more, and each of those endpoints
has a worse path from ``in_valid`` that passes no hold cell. The slice
keeps release 2.0's 157 hold cells. The class script of commit 5842316
matches hold cells by the repair's names only and counted none at the
ingress, so the pads' name was added to it in the next commit, and this
table comes from that script.

4. Flat timing per instance
===========================

The worst boundary slack of each slice instance, setup at SS and hold at FF,
over its inputs and outputs, is listed in the following table beside that
of release 2.0. The release 2.0 column was timed again here on run R28's
routed engine, kept outside the checkout, with the same slice views, and it
reproduces the figures of that record.

===========  =====  ================  ================  ================  ================
Instance     Mode   Setup, R28        Setup, R30        Hold, R28         Hold, R30
===========  =====  ================  ================  ================  ================
u_slice_0    func   +479.0 ps         +476.9 ps         +11.1 ps          +12.0 ps
u_slice_1    func   +487.2 ps         +484.8 ps         +15.7 ps          +16.7 ps
u_slice_2    func   +503.8 ps         +502.1 ps         +9.5 ps           +8.0 ps
u_slice_3    func   +421.6 ps         +417.8 ps         +11.2 ps          +12.1 ps
u_slice_4    func   +362.3 ps         +294.2 ps         +21.0 ps          +24.1 ps
u_slice_5    func   +286.7 ps         +273.7 ps         +10.5 ps          +8.3 ps
u_slice_6    func   +197.0 ps         +485.0 ps         +8.5 ps           +8.4 ps
u_slice_7    func   +153.8 ps         +430.3 ps         +14.6 ps          +15.0 ps
u_slice_0    shift  +5686.8 ps        +5688.9 ps        +11.1 ps          +12.0 ps
u_slice_1    shift  +5633.7 ps        +5629.1 ps        +15.7 ps          +16.7 ps
u_slice_2    shift  +5527.1 ps        +5529.1 ps        +9.5 ps           +8.0 ps
u_slice_3    shift  +5410.6 ps        +5412.0 ps        +11.2 ps          +12.1 ps
u_slice_4    shift  +5351.3 ps        +5283.2 ps        +21.0 ps          +24.1 ps
u_slice_5    shift  +5275.7 ps        +5262.7 ps        +10.5 ps          +8.3 ps
u_slice_6    shift  +5186.0 ps        +5474.0 ps        +8.5 ps           +8.4 ps
u_slice_7    shift  +5142.8 ps        +5419.3 ps        +14.6 ps          +15.0 ps
===========  =====  ================  ================  ================  ================

Three instances lost 0.1 to 2.2 ps of boundary hold (``u_slice_2`` and
``u_slice_5`` at ``req_``), and every boundary keeps at least +8.0 ps.
Boundary setup keeps +273.7 ps or more, where release 2.0 had +153.8 ps at
``u_slice_7``.

5. Setup classes and correlation
================================

The engine's routed setup paths at SS by class (``make setup-classes
SETUP_VIEW=signoff``) are listed in the following table beside release
2.0's (run R28), as the count among the 100 worst and the worst slack.

==============================  ===============  ===============
Class                           Release 2.0      Release 2.1
==============================  ===============  ===============
Ingress, ``in_`` to T0 and T1   30, +50.9 ps     27, +121.5 ps
Ingress clock gate enables      8, +35.8 ps      8, +133.3 ps
Slot state T1 to T2             35, +152.1 ps    46, +166.6 ps
Dispatch T2 to T3               0, +401.0 ps     0, +303.6 ps
T3 to slice ``req_``            0, +679.7 ps     0, +555.5 ps
Slice ``rsp_`` to collector     0, +698.2 ps     0, +699.9 ps
Collector and ``out_``          0, +333.7 ps     1, +274.0 ps
Other clock gate enables        0, +341.6 ps     1, +287.9 ps
Register map                    24, +144.6 ps    16, +170.5 ps
Ring crossing                   0, +450.4 ps     0, +437.9 ps
Scan                            3, +152.1 ps     1, +275.5 ps
Reset                           0, +366.7 ps     0, +362.6 ps
==============================  ===============  ===============

``make hold-correlation`` compares the flow's hold slack at global routing
with sign-off's. Over the endpoints whose flow slack is below 15 ps the
largest optimism is 11.3 ps at the engine, at a scan input
(``u_registers.access_write``, 14.7 ps in the flow, +3.4 ps in sign-off),
against 8.3 ps on that class in run R22. The routed ECO, whose margin is
4 ps on the extraction, holds it. The ingress rows of that comparison read
up to 36.6 ps of optimism, since the ECO resizes the ingress cells after
global routing, so they do not measure the flow's error there.

6. Release run
==============

The second run, on a fresh clone of commit 5842316, ended::

  SIGNOFF PASS agg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS agg_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  signoff: every step passed

Both levels pass under ``--release`` with nothing pending, and the
floorplan, scan and spare checks of both routed levels, the room for a
second register map change, scan shift and the four-state reset check,
flat timing and the view check passed. The engine's sign-off checks read,
among others::

  PASS  bench        16 of 16 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  slack        48 of 48 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  record       17 of 17 items passed

Its routed DEFs equal those of the first run.

7. Failed or unchecked
======================

The ingress pads are sized at global routing on estimates that read the
ingress clocks late, and the routed ECO corrects them; the flow's own
correlation at the ingress is therefore not measured. One ``in_data`` bit
keeps two cells where the estimate at global routing called for more than
the largest HB cell. Power and IR drop rest on the register file's
typical-only view and are estimates. The ring of four engines is simulated
only, not timed. The three probe-draw survivors of run R24 stand.
