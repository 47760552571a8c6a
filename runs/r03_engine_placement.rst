===========================
R03 Engine placed at 1.25 ns
===========================

1. Run
======

``make engine-place engine-check`` at commit ``1484b3e``: the slice's LEF
and its SS, FF and TT timing views written from the placed slice of run
R02, one corner a session, then engine synthesis against the SS view,
floorplan, slice and pin placement, the M7 to M9 grid with its bumps, scan
swap, global placement, chain stitching and detailed placement, with
4 threads. It takes about a minute.

2. Floorplan
============

The die is 158.2 by 496.8 um. The eight slices stand in one column, all R0,
with channels of 8.67 um. The west strip is 20.3 um wide and the east strip
10.0 um. The registers, the core side of the ring crossing and the ingress
control are held in a region beside slice 3, near mid-column, and the ring
node's flops in the north channel. A fence of the slot state inside the
west strip was tried and cost 300 to 800 ps of slack, so the slot state is
left to the placer, which puts it beside slices 4 and 5. 52 bumps on M9 in a
40 um checkerboard feed the grid.

3. Result
=========

The placed figures are shown in the following table. Timing is at SS with
5% OCV, 40 ps of setup uncertainty, ideal clocks and the slice's placed
views, so the slices' own insertion delay is not yet in it. Hold is at FF
before the clock tree.

========================  ======================================
Figure                    Value
========================  ======================================
Worst setup slack         +178.2 ps
Setup TNS                 0
Worst hold slack          +6.2 ps
Engine cells placed       16,949 (4,011 of them repair buffers)
Placed utilization        71.4% (the slices counted in full)
Scan chains               9 (332 to 1,095 engine flops before each
                          slice's 1,152; 84 on ``ring_clk``)
SLVT share                0%
========================  ======================================

The worst setup path runs from the register map's held address to its read
data multiplexer over the bitmaps, closed flags, masks and counters, 17
cells. The next is the head's T1 read, from the T0 slot register through the
64 to 1 bitmap select and the compare against the group mask, 18 cells,
at +185 ps.

Five flops with an asynchronous clear (the two reset synchronizers and
``in_ready``) have no scan twin and stay off the chains. Nothing after
detailed placement was run.
