==========================================
R22 Hold budget and setup margin recovery
==========================================

1. Runs
=======

Release 1.2's engine carried 2,332 hold cells, 1,331 of them between the
``in_`` pins and their first registers, and +37.1 ps of setup slack (run
R20). The flow changes of release 1.3 were judged on layouts of the main
checkout, each built from the clock tree or from synthesis on 8 threads of a
15-core machine (about 5 min to the hand-off views), and timed by the
sign-off command's ``slack``, ``parasitics``, ``clocks`` and ``power``
checks (about 4.5 min). The trials before run R21's revision ties and spare
groups used release 1.2's netlist, the later ones the netlist of commit
3929f47. The class tables come from ``make hold-classes``, the correlation
from ``make hold-correlation``, the arrivals from ``make register-arrivals``
and the worst setup paths from ``make worst-setup-paths``, each on the
sign-off outputs of the trial.

2. Classes before
=================

The hold cells, upsized cells and repair buffers of release 1.2 are listed
in the following table by path class, from run R20's layouts and sign-off
outputs. TT power is the share of the level's own cells in sign-off's
instance power (7.120 mW at the engine, 40.122 mW at the slice, of which
35.574 mW are the macros).

===============  ====================  =====  =========  =========
Level, kind      Class                 Cells  Area um2   TT power
===============  ====================  =====  =========  =========
Engine, hold     Ingress               1,331  119.2      2.12%
Engine, hold     Slice boundary        929    64.3       1.77%
Engine, hold     Scan                  71     5.1        0.03%
Engine, hold     Register to register  1      0.1        0.00%
Engine, upsized  All classes           658    79.9       0.43%
Engine, repair   All classes           4,556  425.6      2.45%
Slice, hold      Slice boundary        66     4.8        0.04%
Slice, hold      Register file         180    14.8       0.16%
Slice, hold      Scan                  247    19.6       0.14%
Slice, hold      Register to register  42     3.1        0.02%
Slice, upsized   All classes           99     8.6        0.19%
===============  ====================  =====  =========  =========

654 of the engine's 658 upsized cells and 3,985 of its 4,556 repair buffers
lie on paths with more than 100 ps of setup slack at SS. The one ingress
hold cell that the cone of the ``in_`` ports holds beyond the 1,331,
``hold5526``, is classed register to register by its worst path.

3. Margin correlation
=====================

On release 1.2's layout the flow's hold slack at global routing, with both
corners loaded, read at most 1.6 ps above sign-off's over the engine's
endpoints below 15 ps, and 5.3 ps at the slice (Mapocho-AGG Engine
Specification, section 10.7.1). No ingress endpoint lay below 15 ps, because
all were padded to 25 ps. On the first layout of the new flow, with a
margin of 5 ps, the largest optimism below 15 ps was 12.7 ps at
``u_slice_4/req_row[2]``, and sign-off's hold slack was +1.1 ps there::

  slice boundary  u_slice_4/req_row[2]                                     13.8  1.1       12.7
  scan            u_dispatch.g_slice[4].decision_data[44]$_DFF_P_/SI       14.4  4.2       10.2

A second trial with 8 ps more hold uncertainty at the slices' clock pins
missed by 1.4 ps at a scan input, which the flow read 6.9 ps too well::

  hold/func/FF -0.001371 ns (at least 0), u_slot_state.g_copy[0].g_slot[1].bitmap[5]$_DFFE_PP_/QN to
    u_slot_state.g_copy[0].g_slot[1].bitmap[13]$_DFFE_PP_/SI; 1 of 9642 endpoints miss

The largest optimism below 15 ps on that layout was 8.3 ps (scan) and 5.5 ps
at the ingress. The margins are therefore 9 ps at the engine, with 4 ps
more at the slices' clock pins, and 8 ps at the slice. The flow's
constraints take sign-off's reference register of each corner, which the
correlation placed within 0.6 ps of each session's own mean.

4. Port register arrivals
=========================

The trials of the ingress lead are listed in the following table, at the
clock tree stage.

================================================  ===========================================
Trial                                             Outcome
================================================  ===========================================
Gate on a new buffer, fed from any tap up the     The mean moved 33 ps later: long wires on
tree                                              nets near the root
Taps within 40 um, with a new buffer              No tap above the leaf in reach; the groups
                                                  came 15 to 17 ps later
Root buffer of each gate's own tree taken out     3 ps sooner, one gate 26 ps later
Tree builder bounded to 15 ps of skew             Latency 150 ps longer at SS
Tree builder blind to timing                      Latency 40 ps longer, 500 fewer hold cells
Latency on the capture pins as a wish             The gated registers stayed ideal
Gate fed from its leaf's input, pads, two passes  Release 1.2's netlist: latest register at
                                                  -1.5 ps at sign-off, 543 ingress hold cells
Same, with the sideband on a buffer of its own    Release 1.3's netlist: the mean moved 20 ps,
                                                  the sideband launched 49 ps after its capture
                                                  registers at SS, setup +27.3 ps, clocks failed
Same, a stage taken back if the mean moves 4 ps   Three of eight gates led, 895 ingress cells
================================================  ===========================================

The last is the flow of release 1.3. The arrivals at FF on sign-off's
parasitics, from the mean of the engine's registers, are listed in the
following table, in ps (earliest, mean and latest of each group).

======================  =====================  =====================
Registers               Release 1.2, R20       Release 1.3, R23
======================  =====================  =====================
T0, ``in_data``         -8.0, -0.8, +9.8       see run R23
T0, sideband            -1.1, +9.4, +14.2      see run R23
T1 data                 -8.1, -1.1, +10.0      see run R23
T11 collector           -3.6, +10.0, +19.1     see run R23
======================  =====================  =====================

5. Repair order
===============

With a hold margin of 0 ps and padding of ends that met, the first trial
lost its setup slack at global routing (+26.7 ps in the flow) and placed
1,433 hold cells there. Hold repair now pads only ends below the margin,
after setup repair, and the hold cells are held. Setup repair held to the
cells of failing paths left the engine at +35.4 ps on the slot state's
decision path (``u_ingress.flit_slot[0]`` to
``u_slot_state.read_duplicate``), against the margin of 120 ps, after the
revision ties deepened the register map's read path::

  setup/func/SS 0.035405 ns

With the full set of moves at the same margin sign-off read +211.1 ps and
7.033 mW of TT power against 7.028 mW, so the engine keeps the full repair.
At the slice the full repair left 11 shorts that extraction refused
(``RCX-0577``), so the slice keeps the narrow one. In a trial with the
narrow repair five of the engine's 100 worst setup paths, at +284 to
+289 ps, passed ``in_valid`` hold cells; with the full repair none does::

  worst_setup_paths: 100 paths of core_clk from 211.1 to 306.3 ps, 0 through hold cells

6. Failed or unchecked
======================

The ingress target of at most 530 hold cells is missed. Each ingress bit
needs about 25 ps of hold delay at FF with its register at the mean, so one
HB cell for each of the 548 endpoints is the floor unless the registers are
clocked well ahead of the mean. Clocking them 25 ps ahead moves the same
delay to the T0 to T1 data registers (385 hold cells there on release 1.2's
netlist), and on release 1.3's netlist five of the eight gates could not be
led without moving the mean of the whole tree. The correlation of the
final layout was not measured again; sign-off's hold slack stands for it.
The flow's own reports were read, not reproduced.
