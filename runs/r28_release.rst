==================================================
R28 Release 2.0 signed off: clock phase in benches
==================================================

1. Cause
========

Release 2.0 ran its engine bench at the 1.111 ns core clock for the first
time, and two runs failed on their own assumptions about the phase of
``ring_clk`` against ``core_clk`` (runs R26 and R27). The RTL and the layouts
were not the cause.

The ``length`` run measures how many core edges after a ring edge the core
applies an access, by a read of the length counter in mid-packet, and expects
a read-and-clear 65,535 flits later to be applied as many edges after its own
ring edge. It found a ring edge of the same phase by counting five ring
edges, which is one whole repeat of both clocks only at 1.25 ns. The start
check of the bench of four engines tested its first ring edges against the
nominal core period of 1,111 ps, and since 4,000 and 1,111 share no factor
it refused every ring phase.

The simulator advances in steps of 1 ps and rounds each half period, so a
core period of 1.111 ns is simulated as 1.112 ns (half periods of 556 ps).
Against the 4 ns ring clock the phase then repeats every 139 ring edges
(556 ns), and ring edges fall on a grid of 8 ps against the core edges. Both
the four-state simulator and sign-off's Verilator give the same edges.

2. Bench correction
===================

Only the two files whose runs failed were changed, and only in how they find
the phase of the two clocks::

  $ git diff --stat ea06a37 -- tb/agg_engine_tb_traffic_runs.sv tb/agg_ring_four_tb.sv
   tb/agg_engine_tb_traffic_runs.sv | 143 ++++++++++++++++++++++++++++++++++-----
   tb/agg_ring_four_tb.sv           |  89 +++++++++++++++++++++---
   2 files changed, 205 insertions(+), 27 deletions(-)

No check, expected value or bound was removed or widened. The 27 removed
lines are the five-edge constants, the two tasks that used them, their calls
and the start check's loop over nominal periods. The ``length`` run keeps its
exact count (``left`` against ``exact``), its bounds and every other check,
and the start check keeps its refusal of a ring phase that puts a ring edge
on a core edge.

Both benches now record the time of every rising edge of both clocks and
take each period from the edges as simulated. A change of period between
edges is a bench error. The ``length`` run computes the repeat of the
phase (the core period over the common factor of both periods), and places
its offset read on a ring edge that is a whole number of repeats before the
eighth ring edge after the counter saturates again. It then waits for the
first edge of that phase after saturation, checks the phase from the edge
times, and stops with a bench error if no such edge comes before the long
packet ends. The start check of the bench of four engines tests every ring
edge of one common period of the simulated clocks.

The ``length`` run at both periods gave::

  length: simulated periods 1250 ps (core_clk) and 4000 ps (ring_clk), phase repeats every 5 ring edges
  length: a read sampled at ring edge 20662, 362 ps after a core edge, counts flits up to 1 edges later
  length: read-and-clear sampled at ring edge 41151, 362 ps after a core edge
  length: read-and-clear at saturation left 287 length drops, 287 expected

  length: simulated periods 1112 ps (core_clk) and 4000 ps (ring_clk), phase repeats every 139 ring edges
  length: a read sampled at ring edge 18408, 989 ps after a core edge, counts flits up to 0 edges later
  length: read-and-clear sampled at ring edge 36626, 989 ps after a core edge
  length: read-and-clear at saturation left 269 length drops, 269 expected

The start check of the bench of four engines refused one phase and accepted
the next at each period::

  1.25 ns, 875 ps:  MISS at 32.000 ns: start: bench error: ring phase 875 ps puts ring edge 1 on a core edge
  1.25 ns, 874 ps:  start: over 5 ring edges, the nearest is 1 ps before and 249 ps after a core edge
  1.111 ns, 876 ps: MISS at 32.000 ns: start: bench error: ring phase 876 ps puts ring edge 30 on a core edge
  1.111 ns, 875 ps: start: over 139 ring edges, the nearest is 1 ps before and 7 ps after a core edge

CI runs the bench of four engines again (``make sim-ring-four``), at ring
phases of 537, 875 and 1,125 ps, whose nearest ring edges fall 3 ps before,
1 ps before and 1 ps after a core edge, and sees 876 ps refused (``make
sim-ring-four-refused``). At 1.25 ns the same roles fall to 537, 874 and
876 ps, and 875 ps is refused (``SIM_PERIOD_NS=1.25``).

The first sign-off run of the corrected bench stopped at the new check::

  MISS at 73561.024 ns: bench error: no steady period measured on core_clk and ring_clk

Verilator rounds the time to whole nanoseconds in ``longint'($realtime *
1000.0)``, which gave periods of 1,000 and 2,000 ps. The benches now copy
``$realtime`` into a ``realtime`` variable first, which both simulators
convert exactly.

3. Seen to fail
===============

``make sim-length-late`` runs the ``length`` run on a scratch copy of
``rtl/agg_registers.sv`` in ``build/``, in which the read-and-clear of each
counter takes effect one core edge late through an added register. The run
fails its exact count at both periods::

  MISS at 164991.737 ns: length drops left by a read-and-clear at saturation on the edge of an increment is 286, expected 287
  MISS at 146827.737 ns: length drops left by a read-and-clear at saturation on the edge of an increment is 268, expected 269
  sim-length-late: the length run failed its exact count at 1.25 ns and 1.111 ns

The looser bounds of the same run (235 to 270 at 1.111 ns) pass on that
copy, so only the exact count tells the edge of the clear. A scratch copy of
the bench with 120 ring edges in place of 8 after saturation put the next
edge of the phase past the end of the packet, and the run stopped::

  MISS at 146771.737 ns: bench error: no ring edge of the offset's phase before the end of the long packet
  BENCH FAIL: 1 misses

4. Bench results
================

Every run of both benches, of the bench of two engines and of the bench of
four engines passed at 1.25 ns and at 1.111 ns in the four-state simulator
(``make sim`` with ``SIM_PERIOD_NS`` of 1.25 and 1.111), with release 1.4's
RTL at both. In the release run of section 7, sign-off's engine checks at
1.111 ns read::

  PASS  coverage     3 of 3 items passed, 98 s
  PASS  bench        16 of 16 items passed, 102 s
  PASS  gatesim      24 of 24 items passed, 420 s
  PASS  mutants      2 of 2 items passed, 885 s

Coverage is 100% of lines and branches. Both draws of record, with their
seeds and keep list unchanged, were caught 30 of 30 and 20 of 20, and one
more mutant of the first draw was proved equivalent and replaced. The gate
level runs include the ``length`` run on the synthesized and the final
netlist. The rows of ``tb/pending`` for the bench, the gate-level
``length`` runs, coverage and mutants were removed, and the file with them.

5. Worst setup path and hold cells
==================================

Run R26 names the engine's worst setup path, +35.8 ps from ``in_valid`` to
the enable of slice 0's ingress clock gate, as passing two ingress hold
cells. Run R27 read the check of the worst setup paths as giving +235.1 ps
for the worst path through hold cells. The path report on sign-off's
layout and SS parasitics shows R26 to be right::

  in_valid (in)                        977.8
  hold7186/Y (HB3xp67_ASAP7_75t_R)      76.7   1054.5
  hold7187/Y (BUFx2_ASAP7_75t_R)        39.5   1094.1
  ...
  u_ingress.g_slice[0].u_gate.u_icg/ENA            35.8   slack (MET)

The check lists the paths worst first, and its make target printed only the
last six lines of that listing, which began at +235.1 ps. The target now
prints the five worst paths through hold cells and the summary, and run
R27's record is corrected. The two cells on ``in_valid`` add 116.2 ps at SS
to every path from ``in_valid``. The worst path itself therefore passes
hold cells, and the target of none on the 100 worst stays missed (38 of
100).

6. Routed path classes
======================

``make setup-classes SETUP_VIEW=signoff`` crashed the timer on the slice's
sign-off layout in run R27. It was run again on the sign-off layouts of
commit 28811ca and reduced step by step::

  Signal 11 received
   2# sta::Path::vertex(sta::StaState const*) const
   3# sta::Properties::getProperty(sta::PathEnd*, ...)
  setup-classes: agg_slice did not run

Either search of the script alone read cleanly (3,017 and 128 paths). The
command that crashes is ``get_property $path endpoint`` (or ``points``) on
a path of the every-endpoint search (``find_timing_paths -path_delay max
-group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint
-sort_by_slack``) once any second ``find_timing_paths`` has run, even one of
10 paths. Each search frees the path ends of the one before, and the script
collected both searches before it wrote either. The engine has no second
search, so it would not have crashed, but run R27 stopped at the slice.
``scripts/setup_paths.tcl`` now writes each search's rows as soon as it
returns, with the same queries. On the placement view it gives byte-identical
tables at both levels, and it now also fails on a pin pattern that gives no
path (seen with ``SP_THROUGH='*/SE'``).

The slice's setup paths at SS are listed by class in the following table,
beside the trial of run R25 (commit 8729bb5). The placed and routed columns
come from commit 28811ca. The slice's placement is the trial's, since only
its routing changed. The engine was placed again on the 900 MHz grid and the
1.111 ns slice's views. The "of 100" columns count each class among the 100
worst endpoints.

================================  =========  ==========  =========  ==========  =========  ==========  ===============================================
Class                             Trial,     Trial       Placed,    Placed      Routed,    Routed      Worst routed path, cause
                                  of 100     worst ps    of 100     worst ps    of 100     worst ps
================================  =========  ==========  =========  ==========  =========  ==========  ===============================================
``req_`` ports                    0          +593.7      0          +593.7      0          +575.9      One flop after the pin, none
S0 to macro read                  0          +538.1      0          +538.1      0          +555.0      3 cells, wire 10%, none
Macro read to S2                  0          +563.0      0          +563.0      0          +547.2      Macro clock to output, 3 cells
Forwarding select into S2         0          +265.5      0          +265.5      0          +239.0      Row compare, fan-out 27 to 128 bits
S2 to S3                          46         +63.4       46         +63.4       29         +106.7      Logic depth, 18 cells, clock 30 ps late
S3 to S4                          27         +83.0       27         +83.0       29         +67.0       Logic depth, 29 cells, clock 26 ps late
S4 to R                           27         +114.6      27         +114.6      41         +95.9       Logic depth, 20 cells, fan-out 26, clock 37 ps
R to macro write, W, ``rsp_``     0          +194.9      0          +194.9      0          +178.8      BF16 round, 12 cells
``rsp_`` ports                    0          +348.8      0          +348.8      0          +348.5      One flop before the pin, none
Clock gate enables                0          +333.4      0          +333.4      1          +147.1      Reset into the enables, gate clocked 149 ps early
Scan, reset, other                0          +324.9      0          +324.9      0          +307.0      Reset into ``rsp_valid``, 3 cells, none
================================  =========  ==========  =========  ==========  =========  ==========  ===============================================

The slice's worst routed path is S3 to S4 at +67.0 ps, sign-off's figure.
The 5% OCV on the built tree, with the skew between the gated branches of
the adder stages, costs these paths 26 to 37 ps that the ideal clocks of
placement do not see. The clock gate enables fall to +147.1 ps, because the
``core_rst_n`` input delay is referenced to the mean register clock
(206.5 ps) while the gates are clocked near the root (57.1 ps).

The engine's setup paths are listed by class in the following table.

==============================  =========  ==========  =========  ==========  =========  ==========  ========================================================
Class                           Trial,     Trial       Placed,    Placed      Routed,    Routed      Worst routed path, cause
                                of 100     worst ps    of 100     worst ps    of 100     worst ps
==============================  =========  ==========  =========  ==========  =========  ==========  ========================================================
Ingress, ``in_`` to T0 and T1   4          +231.3      6          +247.3      30         +50.9       Four hold cells, 288.8 ps, capture 63 ps before the mean
Ingress clock gate enables      4          +254.6      4          +262.1      8          +35.8       ``in_valid`` hold cells 116.3 ps, gate clocked 198 ps early
Slot state T1 to T2             29         +129.6      36         +101.6      35         +152.1      Logic depth, 22 cells, fan-out 16
Dispatch T2 to T3               0          +387.2      0          +491.2      0          +401.0      13 cells, wire 4%
T3 to slice ``req_``            0          +704.2      0          +699.4      0          +679.7      4 cells, none
Slice ``rsp_`` to collector     0          +846.1      0          +808.8      0          +698.2      Slice clock to output 393 ps, one buffer
Collector and ``out_``          1          +256.6      0          +315.7      0          +333.7      Port delay 560 ps, 3 cells
Other clock gate enables        1          +236.0      0          +334.4      0          +341.6      Reset stretcher to the gates, 13 cells
Register map                    56         +118.5      48         +112.6      24         +144.6      Logic depth, 17 cells, fan-out 11
Ring crossing                   0          +476.3      0          +479.5      0          +450.4      Bound of one core period
Scan                            5          +220.2      6          +132.6      3          +152.1      22 buffers from ``scan_in[7]`` to ``u_slice_7``
Reset                           0          +488.5      0          +486.8      0          +366.7      Reset stretcher, 11 cells, fan-out 19
==============================  =========  ==========  =========  ==========  =========  ==========  ========================================================

The routed engine is limited at its ingress. Its worst path, +35.8 ps, is
section 5's. The sideband registers pass the same two hold cells and two or
three of their own, and ``flit_rank[2]`` carries 288.8 ps of hold cells at
+50.9 ps. The ingress classes hold 38 of the 100 worst paths, against 10
at placement.

7. Release run
==============

``make signoff`` ran on a fresh clone of commit e47c05f, with ``build/``
empty and the locked limits and bench of the 900 MHz grade beside the clone,
on 8 threads of a 15-core machine. It took 47 min 35 s (2,855 s) and
ended::

  SIGNOFF PASS agg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS agg_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  signoff: every step passed

Both levels pass under ``--release``, with nothing pending. The floorplan,
scan and spare checks of both routed levels, the room for a second register
map change (twice, longest new wires 17.0 and 22.3 um), scan shift and the
four-state reset check, flat timing and the view check passed. Both routed
DEFs equal those of runs R26 and R27 byte for byte (SHA-256 of the slice's
``e7753d1905ec38f4``..., of the engine's ``a4eae82e61bb4b17``...), since
the commits after 28811ca change no RTL, constraint or layout script, and
the record check reproduced every figure of runs/signoff.csv.

The figures of release 2.0 are listed in the following table, beside those
of run R27 on the same layouts with the bench before its correction.

====================================  ==================================  ==================================
Figure                                Run R27                             Run R28
====================================  ==================================  ==================================
Verdict under ``--release``, slice    SIGNOFF PASS                        SIGNOFF PASS
Verdict under ``--release``, engine   SIGNOFF FAIL on the bench items     SIGNOFF PASS
Engine ``length`` run at 1.111 ns     294 left, 293 expected              269 left, 269 expected
Engine coverage                       not measured                        100% lines and branches
Engine mutants                        not measured                        30 of 30, 20 of 20
Engine gate-level runs                ``length`` failed on both           every run passed on both
Bench of four engines at 1.111 ns     every ring phase refused            passes at 537, 875 and 1,125 ps
Setup slack, slice and engine (SS)    +67.0 ps, +35.8 ps                  +67.0 ps, +35.8 ps
Hold slack, slice and engine (FF)     +3.6 ps, +5.1 ps                    +3.6 ps, +5.1 ps
Flat timing, whole design (SS func)   +35.7 ps                            +35.7 ps
Clock spread between slices (SS)      3.8 ps pins, 4.0 ps register means  3.8 ps pins, 4.0 ps register means
IR drop, engine (VSS)                 2.03%                               2.03%
Power at TT, engine (estimate)        510.3 mW                            510.3 mW
Duration of ``make signoff``          44 min 59 s                         47 min 35 s
====================================  ==================================  ==================================


8. Failed or unchecked
======================

``make hold-classes`` on the sign-off layouts of the same DEFs counted
1,699 hold cells at the engine, 732 of them at the ingress, and 157 at the
slice, as in run R27.

The worst setup paths check (``make worst-setup-paths``) is not a step of
``make signoff`` and still fails its own target: 38 of the 100 worst paths
pass hold cells, the worst path among them (section 5). The ingress target
of at most 530 hold cells stays missed at 732. Neither could change here,
since the layouts of 28811ca were kept.

The bench of four engines was run in the four-state simulator only, at
three ring phases a period, and Verilator did not run it. Both benches'
code that records the edge times is repeated in the two files, because
only those two files of the bench could change. The ``length`` run's
phase plan assumes one flit a core edge in the long packet; a stall would
move the window by some edges, and the run then meets its own bench error
rather than a wrong pass. Power and IR drop rest on the register file's
typical-only view and are estimates. The routed path classes were read
only at each class's worst path.
