=====================================================
R34 Ingress clock lead of the 48-slot engine
=====================================================

1. Cause
========

Release 2.2 (run R33) missed one derivative target: 6 of ``agg_engine48``'s
100 worst setup paths at SS passed the ingress pad ``hold_branch5852`` of
``in_last``. ``make SLOTS=48 ingress-branches`` was run on the sign-off
layout and parasitics of run R33 (routed DEF ``129b1636472b599b``...). Only
``in_last`` has a pad on the 100 worst paths. Its endpoints are listed in the
following table, in ps, with the bare hold slack at FF (the slack less the
cell delay of the hold cells on the path) and the delay of those cells.

=================  ===============  =============  ========  ========================================  ========  ========
Endpoint           FF hold, padded  FF hold, bare  SS setup  Hold cells                                FF delay  SS delay
=================  ===============  =============  ========  ========================================  ========  ========
flit_last/D        +15.6            -27.3          +304.1    hold_branch5852, hold_branch5440          42.9      109.9
hold_count[0]/D    +24.3            -5.6           +242.1    hold_branch5852                           29.9      76.7
hold_count[1]/D    +25.5            -16.6          +233.6    hold_branch5852, hold_branch5687 at FF    42.1      59.3
in_ready/D         +16.8            -8.7           +269.8    hold_branch5852                           25.5      76.7
next_index[0]/D    +19.6            -20.7          +233.5    hold_branch5852, hold_branch5627 at FF    40.3      76.7
next_index[1]/D    +18.8            -21.0          +233.8    hold_branch5852, hold_branch5618 at FF    39.8      76.7
next_index[2]/D    +20.1            -19.6          +230.7    hold_branch5852, hold_branch5625 at FF    39.7      76.7
next_index[3]/D    +19.0            -20.7          +230.4    hold_branch5852, hold_branch5613 at FF    39.7      76.7
=================  ===============  =============  ========  ========================================  ========  ========

``hold_branch5852`` (HB3xp67) stands on the port net ahead of the port
buffer ``input518``, so it serves every branch, and it was sized for the
flow control registers ``next_index``, which need 30 ps at FF with the
margin of 9 ps. One cell of 30 ps at FF costs about 77 ps at SS, so those
paths fell from +310 ps bare to +231 ps, inside the 100 worst (the 100th
read +263.7 ps). No pad of the size they need, wherever it stands, leaves
them outside: at about 2.5 ps of SS a ps of FF, a branch with +310 ps bare
stays out of the 100 only with less than 18 ps of pad, so its bare hold
must be -9 ps or better.

The need grew at the clock. ``make SLOTS=48 register-arrivals`` gives the
arrivals at FF from the mean register arrival of each layout, in ps, in the
following table.

=======================================  ================  ================
Registers                                Product (R30)     Derivative (R33)
=======================================  ================  ================
``next_index``                           +1.0              +13.8
``hold_count``                           -0.8              +14.0
``in_ready``                             -0.7              +14.0
T0 sideband and ``in_valid`` (flit_*)    +0.3 to +12.2     +11.5 to +14.0
Slot state                               -12.8 to +13.6    -11.5 to +14.7
=======================================  ================  ================

The ungated capture registers of the ingress stay where the tree builder
puts them. In the derivative they hang one buffer deeper than in the
product, nine buffers from the pin against eight, since the tree over 1,632
slot state flops has one more level. The path reports at FF show it::

  product     clkbuf_3_2__f -> clkbuf_leaf_4 -> clkbuf_5_2__f -> clkbuf_leaf_22     263.1 u_ingress.next_index[0]/CLK
  derivative  clkbuf_3_0__f -> clkbuf_4_0_0 -> clkbuf_5_0_0 -> clkbuf_6_1__f
              -> clkbuf_leaf_81                                                     270.9 u_ingress.next_index[0]/CLK
  product     input external delay, reference pin u_registers.access_address[3]    227.4
  derivative  input external delay, reference pin u_slot_state...bitmap[13]        223.4

Against its reference the capture clock stands 35.7 ps later in the product
and 47.5 ps later in the derivative, OCV derates included. The data path
from the pin is also 16 ps shorter at FF (40.2 against 56.3 ps without the
pads), because its port buffer is a BUFx2 with 1.7 fF of wire where the
product has a BUFx4 with 4.4 fF. Together they take the bare hold of
``next_index`` from -3 ps to -21 ps.

2. Trials
=========

The fix moves the ungated capture registers up the tree. Where
``ENGINE_UNGATED_LEAD`` is set, ``flow/agg_engine/clock_repair.tcl`` gives
the 29 ungated capture registers of the ``in_`` ports (``flit_*``,
``next_index``, ``hold_count``, ``in_ready``) a BUFx16f of their own,
``ingress_control_buffer``, fed from the net in front of the leaf that
clocked most of them, and removes a leaf that is left without loads. The
lead procedure that the gated data groups already use then moves its input
up the tree and pads it back, until the registers are clocked that many ps
ahead of the mean at FF. Earlier clocks at these registers give their
launch paths into the slot state more time. Their capture paths from the
pins lose the lead at SS and no longer need a pad. The product does not set
the variable, and its routed DEFs stay those of release 2.1 (``make
release-21`` passed on commit 17dcb0c).

Each trial was built from placement to GDS on 8 threads (about 7 min) and
timed by the sign-off command's ``parasitics``, ``slack``, ``clocks`` and
``electrical`` checks, with ``make SLOTS=48 worst-setup-paths``,
``ingress-branches`` and ``register-arrivals`` on its outputs. The figures
are listed in the following table.

=========  =====  ======================  =========  =======  ==============  ===============  ===========
Trial      Lead   Ungated arrival at FF   Setup, SS  Hold,    Port skew, SS   Of the 100       Hold cells
           (ps)   from the mean (ps)                 FF       (limit 55.6)    worst, with      on ingress
                                                                              hold cells       FF paths
=========  =====  ======================  =========  =======  ==============  ===============  ===========
R33 (2.2)  --     +11.5 to +14.0          +115.9 ps  +7.9 ps  50.0 ps         6                542
t1         25     -35.6                   +125.5 ps  +5.7 ps  70.1 ps, fail   0                512
t2         20     -21.7 to -19.4          +128.2 ps  +7.5 ps  47.2 ps         0                528
=========  =====  ======================  =========  =======  ==============  ===============  ===========

In t1 the input of the new buffer climbed two stages, to
``clknet_4_0_0_core_clk``, and stopped at -35.0 ps in the flow's estimate,
since one BUFx2 pad would have left it above the 25 ps lead. Sign-off
read -35.6 ps at FF and -70 ps at SS, past the port register window::

  port_skew/func/SS/core_clk fail 0.070122 ns (at most 0.05555), u_ingress.next_index[3]$_DFFE_PP_/CLK at 0.3739, mean 0.444; 29 of 1073 port registers over
  ingress_control_clock: 1 of 25452 loaded nets have no or partial parasitics (unrouted or open?)

The lead doubles from FF to SS here, so the window of 55.6 ps at SS allows
about 27 ps at FF, and ``next_index`` needs at least 16 ps to go without a
pad. t2 sets 20 ps. t1 also named the buffer and its net alike, which the
sign-off command's parasitics check read as a partial net; t2 names the
buffer ``ingress_control_buffer``. In t2 the flow kept one BUFx2 pad and
read -21.1 ps, and sign-off read::

  worst_setup_paths: 100 paths of core_clk from 128.2 to 284.7 ps, 0 through hold cells
  worst_setup_paths: PASS
  port_skew/func/SS/core_clk pass 0.047182 ns (at most 0.05555), u_ingress.g_slice[7].data[19]$_DFF_P_/CLK at 0.3962, mean 0.4433
  setup/func/SS pass 0.12817 ns (at least 0), in_valid to u_ingress.g_slice[2].u_gate.u_icg/ENA
  hold/func/FF pass 0.00753 ns (at least 0), in_data[67] to u_ingress.g_slice[1].data[3]$_DFF_P_/D

The branches of ``in_last`` after the lead are listed in the following
table, in ps.

=================  ===============  =============  ========  =============================
Endpoint           FF hold, padded  FF hold, bare  SS setup  Hold cells
=================  ===============  =============  ========  =============================
flit_last/D        +19.1            +6.0           +329.0    hold_branch7101
hold_count[0]/D    +27.3            +27.3          +261.3    none
hold_count[1]/D    +16.6            +16.6          +267.0    none
in_ready/D         +23.3            +23.3          +302.4    none
next_index[0]/D    +13.8            +13.8          +283.2    none
next_index[1]/D    +27.0            +12.0          +284.3    hold_branch10102 at FF only
next_index[2]/D    +26.4            +11.4          +285.9    hold_branch10103 at FF only
next_index[3]/D    +13.8            +13.8          +282.9    none
=================  ===============  =============  ========  =============================

The worst setup path is now ``in_valid`` into the clock gate enable of a
T0 data group, which the lead does not touch. The ungated registers stand
at -19.4 to -21.7 ps at FF, and the worst port register at SS is still a
T0 data register (-47.2 ps), so the window keeps 8.4 ps.

3. Picture of the 48-slot engine
================================

The wire in the unassigned colour of release 2.2's routed picture is the
head of the engine's scan chains: the buffers that the flow puts between
the ports ``scan_in[0]`` to ``scan_in[7]`` and each slice's ``scan_in[0]``
pin (``input565`` to ``input572`` and the ``rebuffer``, ``max_length`` and
``hold`` cells behind them), and the nets that link each slice's
``scan_out[i]`` to its own ``scan_in[i+1]``. In the RTL these run straight
from the top's ports to the slices, so no unit module holds them, and
their cells reach no named cell. 61 cells and 93 nets of each engine had
no unit. ``scripts/layout_picture.py`` now gives the cells and wires
between ports and block pins named ``scan_`` a unit of their own, scan, so
both engines' pictures show them in its colour and none is unassigned. The
picture check fails when the engine has no such pin.

4. Not run
==========

The trials ran only the four timing checks of the sign-off command and
the project's timing scripts. DRC, LVS, IR drop, flat timing and the hold
cells by class of the new layout come from the release run.
