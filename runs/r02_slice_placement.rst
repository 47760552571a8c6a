==========================
R02 Slice placed at 1.25 ns
==========================

1. Run
======

``make slice-place slice-placed-check slice-check`` at commit ``a8d73df``:
synthesis, floorplan, macro and pin placement, power grid, scan swap,
global placement, chain stitching by location and detailed placement, with
8 threads. It takes about 30 s.

2. Floorplan
============

The core is sized from the synthesized area, 2,983 um2, at 53%, which gives
5,630 um2. At 2.5 to 1 that is 119.4 by 47.5 um (2.51 to 1), against the
156 by 62 um that the plan derived from its cell estimate. The eight macros
stand along the north edge in four face-to-face pairs (MY and R0) with a
2 um halo, so each pair shares one pin channel. The logic fills the strip
below them and the channels between pairs.

3. Result
=========

The placed figures are shown in the following table. Timing is at SS with
5% OCV, 40 ps of setup uncertainty and ideal clocks. Hold is at FF before
the clock tree.

======================  ============
Figure                  Value
======================  ============
Worst setup slack       +70.6 ps
Setup TNS               0
Worst hold slack        -1.1 ps
Placed utilization      56.8%
Standard cells placed   6,842
Scan chains             4 (287, 288, 288, 288 flops)
SLVT share              0%
======================  ============

The worst paths all run from adder stage 1 to stage 2 (S3 to S4), one for
each lane, through a ripple carry chain of 33 stages that synthesis chose
because it had slack. A faster adder is available from synthesis settings
alone if the clock tree takes the margin.

The hold miss of 1.1 ps is before the clock tree and hold repair, so it is
not judged here. Nothing after detailed placement was run.
