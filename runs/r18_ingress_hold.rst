==============================
R18 Hold repair at the ingress
==============================

1. Run
======

The routed engine of release 1.1 (run R17, the layout of run R14) was timed
at FF in the functional mode with OpenROAD 26Q2, in a scratch folder outside
the checkout. Each session read the routed DEF, the kit's RVT and LVT FF
Liberty files, the slice's FF view of run R14 and the parasitics that
sign-off extracted from this layout in run R14, then
``constraints/agg_engine_func.sdc`` or ``constraints/agg_engine_layout.sdc``
with the tree built and the clocks propagated. The sessions agree with
sign-off: worst hold slack +8.7 ps at FF, worst setup slack +37.1 ps at SS
and the same reference register for the port delays. The flow's own SPEF
gave the same ingress figures within 1 ps.

Every hold path from the 528 ``in_`` inputs to their 548 endpoints was read
with its hold buffers (the cells named ``holdN``), and their delay, the wire
into each buffer included, was taken out of the slack. To check the method,
one session removed all 2,332 hold buffers from the netlist and timed it with
placement estimates. The slack moved by 97.3 ps at
``u_ingress.g_slice[0].data[3]`` and by 169.3 ps on ``in_valid`` to
``u_ingress.flit_rank[3]``, against 96.1 and 173.3 ps subtracted on the
extracted layout.

2. Input delay and clock arrival
================================

The ``in_`` ports take a minimum input delay of 0 on ``core_clk`` with
``-reference_pin`` at the register whose clock arrives nearest the mean of
the engine's registers (``at_mean_arrival``), as the locked limits require
(``in_*`` minimum at most 0.0 ns), and a ``BUFx4_ASAP7_75t_R`` driving cell.
At FF the mean arrival is 225.0 ps. A hold check launches at the early
arrival of the reference, so the constraint lets the data at the pin change
at the instant that register is clocked, with no clock to output delay. The
driving cell adds only the part of its delay due to the load (0.6 ps). The
arrivals at FF are listed in the following table, in ps from the edge at the
``core_clk`` pin.

===============================================  =====================  =======  =======
Register                                         Role                   Early    Late
===============================================  =====================  =======  =======
``u_slot_state.g_copy[1].g_slot[21].bitmap[8]``  Sign-off reference     209.1    240.9
``u_dispatch.g_slice[0].request_valid_copy``     Reference of the       208.8    239.6
                                                 flow's ``4_cts.sdc``
``u_ingress.g_slice[0].data[3]``                 Captures ``in_data``   217.5    251.7
``u_ingress.flit_rank[3]``                       Captures ``in_rank``   220.7    255.9
``u_ingress.flit_valid``                         Captures ``in_valid``  221.2    256.6
===============================================  =====================  =======  =======

The ingress data registers sit behind the clock gates
``u_ingress.g_slice[k].u_gate``. Without derate they are clocked at 239.7 ps,
19.6 ps after the reference at 220.1 ps. The two clock paths part after
``clkbuf_0_core_clk``, but the timer gives no common path credit against a
reference pin (0.0 ps), so the 5% derate applies to the whole of both.

3. Hold before repair
=====================

The worst ingress path before repair runs from ``in_data[3]`` to
``u_ingress.g_slice[0].data[3]``, falling. Its four delay cells take 96.1 ps::

   0.9  209.1 ^ u_slot_state.g_copy[1].g_slot[21].bitmap[8]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   0.0  209.1 v input external delay
   0.6  209.6 v in_data[3] (in)
  13.1  222.7 v input335/Y (BUFx2_ASAP7_75t_R)
  30.1  253.1 v hold6188/Y (HB3xp67_ASAP7_75t_R)
  31.2  284.4 v hold6189/Y (HB3xp67_ASAP7_75t_R)
  20.9  305.3 v hold6190/Y (HB2xp67_ASAP7_75t_R)
  13.4  318.8 v hold6628/Y (HB1xp67_ASAP7_75t_R)
   3.1  251.7 ^ u_ingress.g_slice[0].data[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   8.0  259.7   clock uncertainty
   0.0  259.7   clock reconvergence pessimism
   7.0  266.7   library hold time
        52.1   slack (MET)

Without them the data arrive at 222.8 ps against 266.7 ps, 43.9 ps short.
That is 19.6 ps of skew to the reference, 23.0 ps of derate on the two clock
paths, 8.0 ps of uncertainty and 7.0 ps of hold time, less 13.7 ps of input
buffer and wire. The worst slack before repair under each assumption is
listed in the following table, with the number of the 548 ingress endpoints
that fall short and the sum of their shortfalls. The flow's own hold repair
at the clock tree stage, on its estimates and under the second line, started
from -83.4 ps at ``u_ingress.g_slice[0].data[56]``.

==========================================  =========  ======  ===========  =========  =========
Constraint                                  Min delay  Derate  Worst slack  Short      Shortfall
==========================================  =========  ======  ===========  =========  =========
Sign-off, ``agg_engine_func.sdc``           0 ps       5%      -43.9 ps     540        15.2 ns
Flow, ``agg_engine_layout.sdc``             -25 ps     5%      -68.9 ps     540        28.7 ns
Sign-off without derate                     0 ps       None    -20.2 ps     420        3.1 ns
Chip launch, RVT ``DFFHQNx1`` and BUFx4     45.2 ps    5%      +1.3 ps      0          0
Fastest kit launch, SLVT ``SDFHx4``         36.2 ps    5%      -7.7 ps      110        0.4 ns
Chip launch with the flow's margin          20.2 ps    5%      -23.7 ps     496        4.5 ns
==========================================  =========  ======  ===========  =========  =========

The chip launch is the ingress arbiter's ``core_clk`` register, clocked at
the mean arrival as section 4.3 of the Mapocho-AGG Integration Notes
requires, and the BUFx4 that drives the port. Its clock to output delay and
the BUFx4 at no load take 45.2 ps at FF with the early derate for an RVT
``DFFHQNx1``, and 36.2 ps for the fastest rising-edge flip-flop of the kit,
an SLVT ``SDFHx4``. Both are on an ideal clock edge, and no wire is counted.
After repair every ingress endpoint has +37.3 ps or more at sign-off (median
+46.6 ps), and 1,332 of the 2,332 hold buffers lie between the ``in_`` pins
and the first register.

4. The setup path of run R14
============================

The path from ``in_valid`` to ``u_ingress.flit_rank[3]`` needs no hold delay
of its own. It passes two chains that were built for other endpoints, as
listed in the following table (FF, slack in ps).

==============================================  ===================  ======  ==================  ==================
Path                                            Hold buffers         Slack   Without, sign-off   Without, flow
==============================================  ===================  ======  ==================  ==================
``in_valid`` to ``flit_valid``                  8 on ``in_valid``,   +56.8   -30.5               -55.5
                                                87.4 ps
``in_rank[3]`` to ``flit_rank[3]``              4 on the D input,    +59.2   -30.2               -55.2
                                                89.5 ps
``in_valid`` to ``flit_rank[3]``                Both, 173.3 ps       +174.1  +0.8                -24.2
==============================================  ===================  ======  ==================  ==================

At SS the twelve cells take 212.2 ps and 229.9 ps, 442.1 ps in all, and the
path has +37.1 ps. Each chain was built in two rounds. After the clock tree
stage ``in_valid`` carried ``hold6448`` (HB4xp67) and ``hold6449``
(HB3xp67). The setup repair at global routing, which sizes cells on paths
that met as well, made both of them ``BUFx6f_ASAP7_75t_L``, and the hold
repair after it started from -52.6 ps at ``flit_valid`` and added six BUFx2
on ``in_valid`` and two on the D input of ``flit_rank[3]``. The layout of
run R10 has chains of the same kind, 319.1 ps at SS on this path with
+178.3 ps, while the engine's worst path there had +135.1 ps.

With the hold buffers taken out by subtraction, the ``in_`` paths would have
+237.8 ps or more at SS, and the engine's worst setup path would be the
register path from ``u_ingress.flit_parity`` to
``u_slot_state.read_complete`` at +179.2 ps, which holds no hold buffer.

5. Cause and fix
================

The repair is needed by the constraint as written, and the derate and the
flow's margin add to it. A minimum input delay of 0 at the early arrival of
the reference register stands for a launch with no clock to output delay.
Against ingress registers clocked 20 ps later, with 5% derate on about
220 ps of clock path and no common path credit, it asks 43.9 ps at the worst
bit and repairs 540 of 548 endpoints. The derate makes 23 ps of that, and
the margin of run R10 asks 25 ps more of every ingress path, so the flow
repaired for 68.9 ps, and every ingress endpoint ends with +37.3 ps or more
at sign-off. The margin was set because the flow's reference register
arrived 11.7 ps later than sign-off's in run R10, but with sign-off's
parasitics of this layout the two arrive within 0.3 ps of each other. The
chip's real launch from an RVT ``DFFHQNx1`` needs no hold buffer at the
ingress, and one from the fastest flip-flop of the kit needs at most
7.7 ps.

The fix is a minimum input delay on the ``in_`` ports that stands for that
launch, counted from the mean arrival as now, together with a smaller flow
margin. A minimum of 0.035 ns lies below the launch of every rising-edge
flip-flop of the kit with its BUFx4, and leaves 128 endpoints short by at
most 8.9 ps (0.5 ns in all, against 15.2 ns now). The flow's margin must then shrink to what the flow's
own error needs, since 25 ps on top of that minimum still leaves 539
endpoints short. The minimum is the specification's port timing (Mapocho-AGG
Interface Specification, section 6) and a locked limit, so both must change
before the constraints do. A virtual launch clock with the mean arrival as
its latency would move the launch only from 209.1 to 225.0 ps, leaving
-28.0 ps, and the delay is already counted from a register's clock arrival.
Either change moves hold buffers and so the base layers, so it belongs to
the next full-layer release and not to release 1.1.

6. Not checked
==============

No layout was rebuilt with either change, so the counts of section 5 and the
setup figure of section 4 are estimates by subtraction, not timed layouts.
The removal check ran on placement estimates, which read the ingress hold
slack about 30 ps worse than the extracted layout. The flow's own view at the
clock tree and global route stages, with both corners loaded and its own
estimates, was read from its logs and not reproduced. The launch figures come
from the kit's Liberty alone, with no chip wire and no chip clock tree, and
the arbiter's register type is not specified anywhere. The virtual clock
figure is arithmetic and was not timed. The layout of run R10 was timed with
the slice views of run R14, because those of run R09 were not kept. The
ingress paths do not enter the slices. Hold at SS, the shift mode and
sign-off itself were not run.
