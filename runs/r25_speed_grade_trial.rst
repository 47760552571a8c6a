================================================
R25 Speed grade trial at 1.111 ns and slice route
================================================

1. Runs
=======

The 900 MHz grade moves the core clock of both levels from 1.25 ns to
1.111 ns and keeps every other target. Before any change of RTL or flow, both
levels were synthesized and placed at 1.111 ns with release 1.4's RTL, flow
and settings (commit 8729bb5, which changes only the period, the one-period
crossing bounds and the design files). The engine was placed against
release 1.4's routed slice views, as they came out of run R24. The 1.25 ns
column comes from release 1.4's placed databases of run R24 (commit
ea06a37), timed again with release 1.4's constraints.

Each placed database was timed at SS by ``scripts/setup_paths.tcl``, with the
flow's placement parasitics and ideal clocks, as the flow times it before the
clock tree. The script writes every endpoint's worst setup path and, at the
slice, the worst path of each endpoint behind the register files' read data.
``scripts/setup_classes.py`` sorts them into the classes of the grade and
counts each class among the 100 worst paths. ``make setup-classes`` runs both
on the current build. Each run took under a second a level.

2. Trial paths by class
=======================

The slice's setup paths are listed by class in the following table. The
worst path's make-up is that of the 1.111 ns trial.

================================  =========  ==============  =========  ==============  ===================================
Class                             1.25 ns,   1.25 ns worst   1.111 ns,  1.111 ns worst  Worst path at 1.111 ns, cause
                                  of 100     ps              of 100     ps
================================  =========  ==============  =========  ==============  ===================================
``req_`` ports                    0          +750.7          0          +593.7          One flop after the pin, none
S0 to macro read                  0          +691.6          0          +538.1          3 cells, wire 17%, none
Macro read to S2                  0          +689.6          0          +563.0          Macro clock to output, 3 cells
Forwarding select into S2         0          +316.1          0          +265.5          Row compare, fan-out 27 to 128 bits
S2 to S3                          49         +87.2           46         +63.4           Logic depth, 21 cells, wire 2%
S3 to S4                          32         +65.7           27         +83.0           Logic depth, 30 cells, wire 0%
S4 to R                           19         +133.0          27         +114.6          Logic depth, 21 cells, fan-out 21
R to macro write, W, ``rsp_``     0          +334.4          0          +194.9          BF16 round, 12 cells
``rsp_`` ports                    0          +456.8          0          +348.8          One flop before the pin, none
Clock gate enables                0          +440.5          0          +333.4          Reset into the enables, 3 cells
Scan, reset, other                0          +465.4          0          +324.9          None
================================  =========  ==============  =========  ==============  ===================================

The engine's setup paths are listed by class in the following table.

==============================  =========  ==============  =========  ==============  ====================================
Class                           1.25 ns,   1.25 ns worst   1.111 ns,  1.111 ns worst  Worst path at 1.111 ns, cause
                                of 100     ps              of 100     ps
==============================  =========  ==============  =========  ==============  ====================================
Ingress, ``in_`` to T0 and T1   0          +397.5          4          +231.3          Port delay 500 ps, fan-out 20
Ingress clock gate enables      0          +379.1          4          +254.6          ``in_valid`` to eight gates, wire 13%
Slot state T1 to T2             21         +195.3          29         +129.6          Logic depth, 21 cells, fan-out 17
Dispatch T2 to T3               0          +605.3          0          +387.2          Wire across the column, 11 cells
T3 to slice ``req_``            0          +871.5          0          +704.2          4 cells, none
Slice ``rsp_`` to collector     0          +985.1          0          +846.1          Wire only, none
Collector and ``out_``          0          +481.0          1          +256.6          Port delay 560 ps
Other clock gate enables        0          +486.2          1          +236.0          Reset stretcher to the gates
Register map                    74         +208.3          56         +118.5          Logic depth, 17 cells, fan-out 16
Ring crossing                   0          +483.8          0          +476.3          Bound of one core period
Scan                            4          +230.7          5          +220.2          Chain ends 100 ps outside, wire 14%
Reset                           1          +265.1          0          +488.5          None
==============================  =========  ==============  =========  ==============  ====================================

Synthesis and the placement repairs are driven by the period, so the new
clock moved the worst slack of each level far less than the 139 ps that the
period lost: the slice from +65.7 ps to +63.4 ps, and the engine from
+195.3 ps to +118.5 ps. The slice grew by 4 um2 of cells (3,240 to
3,244 um2). Every class keeps a positive slack at placement, and the paths
nearest the clock are logic depth inside the adder stages and the register
map's read multiplexer, where wire is at most 5% of the delay. No class is
limited by wire, fan-out, a clock gate or the register file's timing.

3. RTL freeze
=============

The placed timing of both levels is positive at 1.111 ns, so it lies within
5% of the period (55.6 ps) and the grade needs no change of RTL. The
grade's RTL is release 1.4's, unchanged, and it is frozen at commit 8729bb5.
What each pipeline stage computes is unchanged, so the design review of the
Mapocho-AGG Engine Specification gets no new rows for the grade.

4. Slice route
==============

The trial slice was taken through the clock tree and global routing with
release 1.4's flow. Timing after the global route repairs was +61.3 ps at
SS. Detailed routing then left 6 violations after 15 rounds, all on M4 at the
``waddr_in[4]`` pins of macros 3 and 5. The flow's reroute rounds, which rip
up the nets within 1 um and then 4 um of each violation, ended at 9 and then
43, and the final report stopped on 6 shorts (RCX-0577)::

  Violations left: 4 Metal Spacing on M4, 2 Lef58SpacingEndOfLine on M4.
    3 at ( 53.54 39.27 ) - ( 53.59 39.38 ): pins or wires hemmed in by ...
    3 at ( 84.64 39.27 ) - ( 84.70 39.38 ): pins or wires hemmed in by ...

Four rounds at 1 um instead gave 9, 3, 13 and 9, so rerouting did not
converge. The register file's M4 obstruction starts 0.1 um inside its pin
edge, its M4 supply stripes start at 0.048 um, and ``waddr_in[4]`` lies
0.024 um below a VDD stripe. The router reached that pin with a V4 via
dropped from M5 into the 0.1 um gap, whose M4 enclosure then ran beside the
stripe. Release 1.4's slice routed clean only because its router never chose
that access. A V4 blockage over the 0.1 um gap at the pin edge of each macro
(``flow/agg_slice/route_layers.tcl``) makes every pin take an M4 stub from
the channel. The slice then routed with 0 violations in the first pass.

The slice's figures before and after are listed in the following table.

==============================  ====================  ====================
Figure                          Trial flow            V4 blockage (eb1b49f)
==============================  ====================  ====================
Detailed route violations       43, 6 shorts          0
Setup slack, flow's final       not reached           +62.6 ps
Sign-off slack at SS            not reached           +67.0 ps
Sign-off hold slack at FF       not reached           +3.6 ps
Static IR drop                  --                    0.29% (0.26% at R24)
==============================  ====================  ====================

5. Unchecked
============

The classes come from placed databases with ideal clocks, not from routed
ones, which the closure runs give. The engine's trial used release 1.4's
slice views and not the 1.111 ns slice's.
