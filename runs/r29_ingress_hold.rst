========================================================
R29 Ingress hold padding off the setup-critical branches
========================================================

1. Cause
========

Release 2.0's engine is limited at its ingress by hold cells (run R28). Its
branches were read on the sign-off layout and parasitics of that release
(commit e47c05f, routed DEF ``a4eae82e61bb4b17``...) with ``make
ingress-branches``, which times every endpoint of each ``in_`` port in a
session a corner, hold at FF and setup at SS in the functional mode. The
hold slack without padding is the FF slack less the cell delay of the hold
cells on that path, with the wires left as they are. The branches are
listed in the following table, in ps.

=============  ===========================  ===============  =============  ================  =================================================  ============  =============
Port           Branch                       FF hold, padded  FF hold, bare  SS setup          Hold cells                                         FF delay      SS delay
=============  ===========================  ===============  =============  ================  =================================================  ============  =============
in_group[0]    flit_group[0]/D              +32.7            -22.7          +263.1            hold7192, hold9982                                 55.4          141.7
in_group[1]    flit_group[1]/D              +32.4            -26.7          +262.9            hold7190, hold9891, hold10083                      59.1          150.4
in_group[2]    flit_group[2]/D              +28.2            -28.5          +275.6            hold7194, hold9899, hold9900                       56.7          144.2
in_group[3]    flit_group[3]/D              +28.3            -19.3          +269.6            hold7191, hold10077                                47.6          121.8
in_last        flit_last/D                  +43.1            -12.7          +249.9            hold7189, hold9892, hold10126                      55.8          142.5
in_last        hold_count[0]/D              +52.0            +29.0          +167.0            hold9947                                           23.0          51.6
in_last        hold_count[1]/D              +63.8            +40.8          +156.0            hold9947                                           23.0          59.0
in_last        in_ready/D                   +44.9            +24.0          +227.2            hold9947                                           20.9          59.0
in_last        next_index[0]/D              +42.0            -2.9           +198.4            hold7045, hold9874, hold9875                       44.9          122.5
in_last        next_index[1]/D              +40.7            -4.2           +201.3            hold7045, hold9874, hold9875                       44.9          122.5
in_last        next_index[2]/D              +44.7            -0.2           +194.8            hold7045, hold9874, hold9875                       44.9          122.5
in_last        next_index[3]/D              +40.7            -4.2           +201.3            hold7045, hold9874, hold9875                       44.9          122.5
in_parity      flit_parity/D                +34.9            -20.9          +261.4            hold7196, hold9990                                 55.8          142.8
in_rank[0]     flit_rank[0]/D               +31.0            -28.9          +268.7            hold7188, hold9901, hold9902                       59.9          152.2
in_rank[1]     flit_rank[1]/D               +45.2            -20.6          +240.3            hold7185, hold9991                                 65.8          168.1
in_rank[2]     flit_rank[2]/D               +47.1            -20.2          +237.9            hold7184, hold9994                                 67.3          172.0
in_rank[3]     flit_rank[3]/D               +29.9            -27.1          +268.5            hold7197, hold9890, hold10055                      57.0          145.7
in_slot[0]     flit_slot[0]/D               +49.3            -18.5          +237.3            hold7183, hold9978                                 67.8          172.9
in_slot[1]     flit_slot[1]/D               +33.3            -22.0          +262.9            hold7198, hold9996                                 55.3          141.4
in_slot[2]     flit_slot[2]/D               +34.7            -21.6          +259.5            hold7195, hold10003                                56.3          144.0
in_slot[3]     flit_slot[3]/D               +33.4            -21.6          +263.5            hold7193, hold9987                                 55.0          140.7
in_slot[4]     flit_slot[4]/D               +53.9            -15.3          +225.5            hold7182, hold10019                                69.2          176.3
in_valid       flit_group[0]/D              +100.8           +4.8           +87.2             hold7186, hold7187, hold7192, hold9982             96.0          257.9
in_valid       flit_group[1]/D              +105.1           +5.4           +75.2             hold7186, hold7187, hold7190, hold9891, hold10083  99.7          266.7
in_valid       flit_group[2]/D              +101.1           +3.8           +88.1             hold7186, hold7187, hold7194, hold9899, hold9900   97.3          260.5
in_valid       flit_group[3]/D              +96.3            +8.0           +93.0             hold7186, hold7187, hold7191, hold10077            88.3          238.0
in_valid       flit_head/D                  +50.6            -17.7          +239.1            hold7186, hold7187, hold9954                       68.3          149.2
in_valid       flit_index[0]/D              +61.0            +20.4          +176.1            hold7186, hold7187                                 40.6          116.2
in_valid       flit_index[1]/D              +56.3            +15.7          +183.5            hold7186, hold7187                                 40.6          116.2
in_valid       flit_index[2]/D              +55.5            +14.9          +185.2            hold7186, hold7187                                 40.6          116.2
in_valid       flit_index[3]/D              +62.2            +21.6          +174.3            hold7186, hold7187                                 40.6          116.2
in_valid       flit_last/D                  +107.4           +10.9          +57.9             hold7186, hold7187, hold7189, hold9892, hold10126  96.5          258.8
in_valid       flit_parity/D                +102.5           +6.0           +61.2             hold7186, hold7187, hold7196, hold9990             96.5          259.1
in_valid       flit_rank[0]/D               +103.6           +3.0           +82.0             hold7186, hold7187, hold7188, hold9901, hold9902   100.6         268.4
in_valid       flit_rank[1]/D               +117.3           +10.9          +54.2             hold7186, hold7187, hold7185, hold9991             106.4         284.4
in_valid       flit_rank[2]/D               +119.8           +11.9          +50.9             hold7186, hold7187, hold7184, hold9994             107.9         288.2
in_valid       flit_rank[3]/D               +102.6           +5.0           +80.8             hold7186, hold7187, hold7197, hold9890, hold10055  97.6          261.9
in_valid       flit_slot[0]/D               +120.3           +11.9          +54.5             hold7186, hold7187, hold7183, hold9978             108.4         289.2
in_valid       flit_slot[1]/D               +100.7           +4.8           +63.3             hold7186, hold7187, hold7198, hold9996             95.9          257.7
in_valid       flit_slot[2]/D               +102.2           +5.2           +86.3             hold7186, hold7187, hold7195, hold10003            97.0          260.3
in_valid       flit_slot[3]/D               +101.1           +5.5           +89.1             hold7186, hold7187, hold7193, hold9987             95.6          257.0
in_valid       flit_slot[4]/D               +121.4           +11.5          +51.4             hold7186, hold7187, hold7182, hold10019            109.9         292.5
in_valid       flit_valid/D                 +50.8            -18.3          +235.1            hold7186, hold7187, hold9953                       69.1          151.4
in_valid       g_slice[0].u_gate.u_icg/ENA  +184.9           +144.3         +35.8             hold7186, hold7187                                 40.6          116.2
in_valid       g_slice[1].u_gate.u_icg/ENA  +174.5           +133.9         +61.5             hold7186, hold7187                                 40.6          116.2
in_valid       g_slice[2].u_gate.u_icg/ENA  +159.8           +119.2         +90.2             hold7186, hold7187                                 40.6          116.2
in_valid       g_slice[3].u_gate.u_icg/ENA  +123.7           +83.1          +129.2            hold7186, hold7187                                 40.6          116.2
in_valid       g_slice[4].u_gate.u_icg/ENA  +136.1           +95.5          +99.7             hold7186, hold7187                                 40.6          116.2
in_valid       g_slice[5].u_gate.u_icg/ENA  +131.2           +90.6          +122.8            hold7186, hold7187                                 40.6          116.2
in_valid       g_slice[6].u_gate.u_icg/ENA  +145.6           +105.0         +94.5             hold7186, hold7187                                 40.6          116.2
in_valid       g_slice[7].u_gate.u_icg/ENA  +165.3           +124.7         +46.9             hold7186, hold7187                                 40.6          116.2
in_valid       hold_count[0]/D              +70.8            +25.3          +127.9            hold7186, hold7187                                 45.5          116.2
in_valid       hold_count[1]/D              +82.7            +37.2          +116.8            hold7186, hold7187                                 45.5          116.2
in_valid       in_ready/D                   +61.7            +21.1          +187.9            hold7186, hold7187                                 40.6          116.2
in_valid       next_index[0]/D              +69.8            +29.2          +167.8            hold7186, hold7187                                 40.6          116.2
in_valid       next_index[1]/D              +68.5            +27.9          +170.7            hold7186, hold7187                                 40.6          116.2
in_valid       next_index[2]/D              +72.5            +31.9          +164.2            hold7186, hold7187                                 40.6          116.2
in_valid       next_index[3]/D              +68.6            +28.0          +170.6            hold7186, hold7187                                 40.6          116.2
in_data (512)  T0 data registers            +10.3 to +42.8   -33.4 to +8.4  +275.1 to +356.2  689 on 512 paths                                   19.5 to 56.1  40.5 to 141.8
=============  ===========================  ===============  =============  ================  =================================================  ============  =============

Three faults of the padding show in the table.

The stem. ``in_valid`` drives a single load, its port buffer ``input529``,
which fans out to the eight clock gate enables and the logic of every
capture register. The hold cells ``hold7186`` (HB3xp67) and ``hold7187``
(BUFx2) stand on the port's own net, ahead of that buffer, so every branch
passes them. Only ``flit_head`` and ``flit_valid`` need padding from
``in_valid`` (-17.7 and -18.3 ps bare), and both have a cell of their own
(``hold9954``, ``hold9953``). The clock gate enables, with 83 to 144 ps of
bare hold slack, carry 116.2 ps at SS for none of their own. The repair
pads the worst path at the first driver from its start where the cell
fits, because one cell there serves every endpoint behind it. The port net
has one load, so nothing splits off, and the hold repair of
``flow/common/timing_repair.tcl`` keeps no setup margin, so at the clock
tree it could spend the gates' setup slack down to its estimate's zero. At
the start of global routing the flow read the gate of slice 7 at -92.6 ps
against the setup margin of 120 ps.

The merge. The sideband registers take their port's bit through an
enable multiplexer (AO32) selected by ``in_valid``. Their hold cells stand
on the D net after the multiplexer, so the ``in_valid`` path passes them as
well. ``in_valid`` needs 0 to 6 ps into those registers (bare +3.0 to
+11.9 ps against the margin of 9 ps), and it carries up to 292.5 ps at SS
there: 116.2 ps of the stem and up to 176.3 ps of the data bit's cells.

Over-repair. The data bits of the sideband need 18 to 38 ps with the
margin, and carry 47.6 to 69.2 ps at FF (+28 to +54 ps left). Each got a
cell at the clock tree on placement estimates and another at global
routing (hold71xx, then hold98xx to hold101xx). Of the 689 cells on the
512 ``in_data`` paths, 607 came at the clock tree and 82 at global routing.
351 bits have one cell, 145 two and 16 three, although no bit needs more
than 42.4 ps with the margin and one HB4xp67 gives 41.1 ps at FF. Their
padded slack at FF is +10.3 to +42.8 ps, up to 33.8 ps over the margin.

Cell choice. On the single-cell paths the HB cells take 2.49 to 2.54 ps at
SS for each ps at FF (HB2xp67 22.9 and 57.1 ps, HB3xp67 30.7 and 76.9 ps,
HB4xp67 41.1 and 103.0 ps), so no choice among them lowers the SS cost of
a given FF delay. The margin of run R22 (9 ps at FF) costs about 23 ps at
SS a pad. The routed hold ECO padded 14 scan inputs and no ingress branch.

The target. In this layout 250 of the 600 worst setup paths pass hold
cells, all at the ingress, and the 100th worst path that passes none is at
+285.8 ps. A padded ingress branch therefore stays out of the 100 worst
only with about 290 ps of setup slack left at SS. The bare setup slack of
the ``in_data`` bits is at least +377.1 ps, and one cell sized for each
bit's need at 2.5 ps of SS a ps would leave at least +340 ps. ``in_valid``
into the sideband registers has +317 to +345 ps bare: it can pay for its
own few ps, and not for the data bits' cells.

2. Attempts
===========

Each attempt was built from the clock tree to GDS on release 2.0's
placement, which stays byte for byte the same, on 8 threads, and timed by
the sign-off command's ``parasitics``, ``slack``, ``clocks`` and
``electrical`` checks. The router took under a minute and the flow from
the clock tree about 5 min, so each idea was judged on its routed layout
with sign-off's extraction rather than at global routing. The worst setup
paths come from ``make worst-setup-paths`` and the ingress counts from
``make ingress-branches`` on each trial's sign-off outputs. Trial t1 ran on
commit 49eac29 and t5 on the flow of commit 276925c. t2 to t4 ran on states
of the same scripts between those commits, and each step is described
below. The figures are listed in the following table.

=========  ==========  =======  ==================  ==========  ==========
Trial      Setup, SS   Hold,    Of the 100 worst    Hold cells  Ingress
                       FF       setup paths, with   of the      hold
                                hold cells          engine      cells
=========  ==========  =======  ==================  ==========  ==========
R28 (2.0)  +35.8 ps    +5.1 ps  38                  1,699       732
t1         +135.5 ps   +7.0 ps  5                   1,584       597
t2         +131.1 ps   +3.7 ps  3                   1,556       611
t3         +133.0 ps   +3.7 ps  2                   1,552       606
t4         +121.5 ps   +3.2 ps  0                   1,560       584
t5         +121.5 ps   +3.2 ps  0                   1,505       529
=========  ==========  =======  ==================  ==========  ==========

The engine's hold cells are counted by name in the routed DEF, and the
ingress ones on the FF hold paths of the ``in_`` ports.

2.1 Pads on the branches (t1)
-----------------------------

Cause: the stem and the merge of section 1. Change: ahead of the general
hold repair, at the clock tree and again at global routing, every path
from an ``in_`` port that misses the margin is padded in front of one input
pin of that path (``flow/common/branch_hold.tcl``). Of the path's pins
whose setup slack lies within 10 ps of the best pin's, the one nearest the
port is taken, and the pad grows one HB size a round. ``in_valid``'s port
net then carries no cell, and the data bits of the sideband are padded
ahead of their multiplexer, on the port side of the port buffer::

  in_rank[2] -> hold_branch4678/A (HB4xp67) -> input522/A -> _21351_/A2 (AO32)

The five paths left among the 100 worst were these::

  worst_setup_paths:    207.2 ps u_ingress.flit_slot[1]$_DFFE_PP_/D    hold6603
  worst_setup_paths:    211.2 ps u_ingress.in_ready$_DFF_PN0_/D        hold_branch6586
  worst_setup_paths:    269.7 ps u_ingress.flit_valid$_SDFF_PP0_/D     hold_branch4677
  worst_setup_paths:    271.5 ps u_ingress.flit_head$_SDFF_PP0_/D      hold_branch4683
  worst_setup_paths:    279.9 ps u_ingress.g_slice[3].data[39]$_DFF_P_/D hold_branch8735 hold_branch4596
  worst_setup_paths: 100 paths of core_clk from 135.5 to 283.1 ps, 5 through hold cells

``hold6603`` came from setup repair at global routing, which mends the
hold misses that its sizing makes with a cell in front of the endpoint.
The pads grown at global routing were too large. The flow read
``flit_rank[2]`` at +20.0 ps after its repairs, and sign-off at +40.2 ps on
the same cells, because the global route estimate clocked the register
29.3 ps later and the reference register 9.4 ps later than extraction did::

  flow, global route   ^ u_ingress.flit_rank[2]$_DFFE_PP_/CLK  294.0   slack 20.0
  sign-off, FF         ^ u_ingress.flit_rank[2]$_DFFE_PP_/CLK  264.7   slack 40.2

The sideband kept +30.8 to +41.1 ps at FF, and 62 pads had a second cell
in front.

2.2 Padding order and extracted sizes (t2)
------------------------------------------

Cause: pads grown before setup repair, which then sizes cells on the same
paths, and sizes taken from estimates. Change: before setup repair the
pads only meet hold (0 ps), and after it they meet the margin of 9 ps. The
routed hold ECO then reads the extraction at both corners and makes each
hold cell of the ports' paths one size smaller, round by round, while every
path through it keeps 9 ps, and takes out a smallest cell whose paths keep
3 ps more. Three paths were left::

  worst_setup_paths:    205.8 ps u_ingress.flit_slot[1]$_DFFE_PP_/D    hold7577
  worst_setup_paths:    210.1 ps u_ingress.flit_slot[3]$_DFFE_PP_/D    hold10082
  worst_setup_paths:    218.2 ps u_ingress.hold_count[1]$_DFFE_PP_/D   hold_branch9959

``hold_branch9959`` kept +47.8 ps on its path, but it was left out of the
ECO's list, which took the hold cells of each endpoint's worst path only.
``hold7577`` (HB1xp67, 14.5 ps) is needed by ``in_slot[1]``, whose path kept
+13.1 ps with it, and stands in front of the endpoint.

2.3 Every path into the endpoints (t3, t4)
------------------------------------------

Cause: hold cells of the general repairs in front of the sideband
endpoints. Change: the pads cover the worst hold path into each endpoint of
the ports from any start, so also a capture register's own output through
its enable multiplexer, and the hold cells that setup repair adds in the
stage are taken out before the pads grow. The ECO's list holds every pad
and the hold cells of the worst path from each port. In t3 two cells of
the hold repair were left (``hold7577`` at the clock tree, ``hold10088`` at
global routing, +209.3 and +214.0 ps), since it pads a little past its
margin on estimates and, there too, in front of the endpoint. t4 takes out
the hold repair's cells on these paths as well, after it, and pads again::

  [INFO FLW-0963] Branch hold: 3 hold cells of the repairs taken out     (clock tree)
  [INFO FLW-0963] Branch hold: 14 hold cells of the repairs taken out    (global routing)
  worst_setup_paths: 100 paths of core_clk from 121.5 to 288.8 ps, 0 through hold cells
  worst_setup_paths: PASS

Setup fell from +133.0 to +121.5 ps, on ``in_valid`` to ``hold_count[0]``
through three buffers of setup repair and four gates, with no hold cell.

2.4 Pairs made one (t5)
-----------------------

Cause: 55 pads with a second cell in front, grown where the estimate asked
more than the largest HB cell gives. The bare need of an ``in_data`` bit is
at most 39.8 ps with the margin (t1), and an HB4xp67 gives about 41 ps at
FF. Change: the ECO first makes the cell behind the largest and takes out
the one in front where its paths keep the margin and the guard::

  [INFO FLW-0962] Branch hold on extracted wires: 536 hold cells, 55 pairs made one, 287 made smaller, 7 taken out

Timing is that of t4, and the ingress holds 529 hold cells on 530
branches below the margin without padding.

