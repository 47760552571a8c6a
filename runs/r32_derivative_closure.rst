==============================================
R32 48-slot derivative: closure and sign-off
==============================================

1. Runs
=======

The derivative's levels were built with ``make SLOTS=48`` from the layouts
of run R31 and judged by the sign-off command, without ``--release``, on
8 threads. The runs that decided something are listed in the following
table.

====  ================  =====================================================  ==============================================
Run   Level             Failed                                                 Fix
====  ================  =====================================================  ==============================================
1     ``agg_engine48``  placement: logic 24.7 um from every spare group with   up to 18 stray groups (``SPARE_STRAY_GROUPS``)
                        the 14 stray groups spent
2     ``agg_engine48``  ``levels`` (no run of the slice yet) and ``record``    the slice's run, then ``--record``
                        only, setup +150.8 ps and hold +7.3 ps
3     ``agg_slice48``   ``ir``: VSS 0.61% against 0.5%; ``gatesim``: every     core straps up to the macros' south edge;
                        run at its first edge                                  bench checks from the second reset edge
4     ``agg_slice48``   none: SIGNOFF PASS                                     --
5     ``agg_engine48``  ``ir``: VSS 2.98% against 2.5%                         M6 straps of the slice at 2.16 um
6     ``agg_slice48``   none: SIGNOFF PASS, recorded                           --
7     ``agg_engine48``  ``electrical``: 42 SE pins at 350 ps of slew against   slews repaired again at global routing with
                        320 ps; recorded                                       ``scan_en`` free (``ROUTE_SLEW_MARGIN``)
8     ``agg_engine48``  none in ``parasitics``, ``electrical`` and ``slack``   --
                        (setup +116.0 ps, hold +7.9 ps)
====  ================  =====================================================  ==============================================

A first slew fix kept a margin of 20% in the repair before setup repair.
It added 588 buffers and left the same 42 pins over, because the flow's
constraints hold ``scan_en`` at 0 and the timer gives a constant net no
slew: the repair never saw that net. Run 8 ran on the layout of the second
fix. The whole sign-off of the final layouts of both levels is run R33.

2. Spare groups
===============

With the product's two groups at the request registers and two at the
response registers, and one at each of six macro pairs, the slice placed 16
groups and 2 more for stray logic, 2.12% of its standard cell area against
the specification's 1 to 2%. The request and response groups stood 5.5 and
10 um apart, so the derivative keeps one of each (``SPARE_PORT_GROUPS = 1``):
16 groups in all, 1.89% of the area, the farthest logic cell 23.6 um from a
group.

The engine's result controls cross channels that are 46 um longer, and its
placement stopped with logic 24.7 um from every legal group once the
product's 14 stray groups were spent::

  [ERROR FLW-0936] Logic 24.7 um from every legal spare group with the stray budget spent

It may now place 18 (``SPARE_STRAY_GROUPS``), and placed 54 groups, 1.84% of
its standard cell area, the farthest logic cell 23.1 um from a group.

3. IR drop of the slice
=======================

The slice's VSS drop read 0.61% against its share of 0.5%::

  fail drop/VSS: 0.60686 % (at most 0.5), 4.25 mV at clkbuf_leaf_1_core_clk (88.56, 16.2)

The worst nodes lay along the rail at y = 16.2 um, from x = 87.1 to
90.0 um. That rail is the top one under the macro row, and x = 87.1 um is
where the halos of two neighbouring pairs meet. The macro grid's halo of
2 um on every side kept the core's M5 straps 2 um below the macros, so
that rail took its supply along its own length from straps beside the
macro row. No macro pin lies on the south edge, so the derivative's macro
grid has no halo there (``MACRO_GRID_HALO = 2 0 2 2``), and the core
straps reach the rail. The drop read 0.29% on both rails, as in the
product.

4. IR drop of the engine
========================

Once the slice had a passing run of its own, the engine's analysis counted
each slice with that run's power, 92 mW against the product's 62.8 mW::

  fail drop/VSS: 2.9807 % (at most 2.5), 20.9 mV at u_slice_1 (111.294, 105.84)

The analysis ties each slice's supply pin to one node on the slice's middle
line. The eight slice nodes read 16.2 to 20.9 mV, and the engine's own
cells beside them no more than 5.1 mV, so about 15.8 mV lay between the
node and the engine's M7 straps, on the slice's M6 straps that carry the
current to them. The drop there grows with the current of each strap, and
the slice's current grew by 46% where the product's share of that path was
about 10 mV. The derivative's slice therefore has twice the M6 straps
(``SLICE_M6_PITCH = 2.160``), with no change to the engine's mesh or
bumps. The slice still routed with no violation, 3 gcell edges over at
global routing, and the drops read as follows.

================  ==========  ==========  ==========
Level             VDD         VSS         Share
================  ==========  ==========  ==========
``agg_slice48``   0.48%       0.25%       0.5%
``agg_engine48``  1.70%       2.12%       2.5%
================  ==========  ==========  ==========

The slice's VDD drop rose from 0.29% to 0.48% with the denser straps, and
stays within its share. The drops add to 2.60%, against 3% in all.

5. Gate-level bench runs of the slice
=====================================

Every run of the slice bench failed on both netlists, from two of the four
starts::

  fail synth/test=workload: fails from seed1, seed3: BENCH FAIL, 3 misses, after: MISS at edge 1: macro write address 0x03, expected 0x00

The bench judged the macro pins from the first edge of the first reset,
whose write enable the random start state had set. It now judges them from
the second edge of that reset. The RTL runs did not show it, because the
RTL's start state leaves no write enabled.

6. Figures
==========

The final runs (6 and 8) are compared with the product's release 2.1 (run
R30) in the following table.

========================================  =======================  =======================
Figure                                    Product, run R30         Derivative, run R32
========================================  =======================  =======================
Slice setup at SS, hold at FF             +67.0 ps, +3.6 ps        +38.5 ps, +4.1 ps
Engine setup at SS, hold at FF            +121.5 ps, +3.2 ps       +116.0 ps, +7.9 ps
Slice IR drop, VDD and VSS                0.29%, 0.29%             0.48%, 0.25%
Slice power at TT                         62.8 mW                  92.0 mW
========================================  =======================  =======================

Power rests on the register file's typical-only view and is an estimate.
Flat timing, the hold cells by class and the worst setup paths of the
engine are recorded with the release run (R33).
