============================================
R26 Closure at 1.111 ns: grid, bench and ECO
============================================

1. Runs
=======

The slice of run R25 (commit eb1b49f) was taken to its hand-off views and
signed off. The engine was then built three times on those views, each from
synthesis to GDS on 8 threads, and timed by the sign-off command. A run of
the engine to GDS took about 25 min, and its sign-off about 20 min, most of
it the DRC deck.

=====  =======  ===============================================  =================================
Run    Commit   Engine grid and flow                             Result
=====  =======  ===============================================  =================================
E1     5c1bc6d  Release 1.4's grid                               IR drop VDD 2.58%, over 2.5%
E2     07f068d  VDD strap on the slices' middle line             IR drop VSS 3.31%, over 2.5%
E3     0ab39d7  Core straps repeated over the slices             Hold at FF -0.7 ps on one endpoint
E4     7d56e35  Hold ECO on the routed database                  SIGNOFF OPEN, bench items only
=====  =======  ===============================================  =================================

2. Slice
========

The slice signed off at 1.111 ns with SIGNOFF PASS, and its figures were
recorded in a run of their own::

  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS agg_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup slack is +67.0 ps at SS (+76.1 ps at 1.25 ns in release 1.4), hold
slack +3.6 ps at FF (+7.0 ps), IR drop 0.29% (0.26%), TT power 62.8 mW
(56.0 mW), and both draws of mutants are caught 30 of 30 and 20 of 20. The
port budgets of release 1.4 are kept, because flat timing gives every
boundary of every instance a positive slack at SS and FF in both modes
(section 5).

3. Engine power grid
====================

With release 1.4's grid the 1.111 ns engine (E1) read::

  FAIL  ir           1 of 2 items passed
          fail drop/VDD: 2.5823 % (at most 2.5), 18.1 mV at u_slice_0 (88.182, 39.264)

and VSS read 1.93%. Each worst node is a slice's supply node. Sign-off's
analysis joins that node to the middle of every M6 supply strip of the slice,
and all middles lie on the slices' middle line. Halving one layer's
resistance at a time on release 1.4's layout at 900 MHz power moved the VDD
drop from 2.30% to 1.59% for M6, 2.08% for M8, 2.14% for M9 and 2.15% for
M7, and by under 0.05 points for each via layer, so the drop lay in the
0.288 um M6 strips between the line and the nearest M7 strap. The M7
offsets also placed every strap's centre 0.272 um west of where the script
meant its edge: VDD stood 1.02 um from the line and VSS 0.48 um, which is
why VSS read lower.

E2 put a VDD strap on the line over each slice and a VSS strap 0.75 um west,
in the slice grid, and moved the core straps to their planned places. VDD
fell to 1.51%, but VSS rose to 3.31%: a macro grid takes the core grid's
straps off its instances, so each slice kept one strap of each net. E3
repeats the core pattern in the slice grid, with the VSS straps there moved
0.75 um further east, because pdngen drops a strap that stands 0.206 um from
other straps on both sides. The drops are listed in the following table.

====  ==================  ==================  ======  ======  ======
Rail  Release 1.4, 800    Release 1.4 grid,   E2      E3      E4
      MHz (run R24)       900 MHz (E1)
====  ==================  ==================  ======  ======  ======
VDD   2.30%               2.58%               1.51%   1.51%   1.51%
VSS   1.72%               1.93%               3.31%   2.03%   2.03%
====  ==================  ==================  ======  ======  ======

4. Bench at 1.111 ns
====================

The engine bench's length run fails at 1.111 ns on the RTL and on both
netlists::

  length: read-and-clear at saturation in a packet left 294 length drops, 261 to 295 expected
  length: read-and-clear at saturation left 294 length drops, 293 expected
  MISS at 146827.737 ns: length drops left by a read-and-clear at saturation on the edge of an increment is 294, expected 293

The run measures the crossing's offset with a read at one phase of the two
clocks, then issues the read-and-clear 65,535 flits later at the same ring
phase, and expects the same offset. Its comment states the assumption: both
clocks repeat their phase every five ring edges, 20 ns. That holds at
1.25 ns (16 core periods) and not at 1.111 ns, where 18 core periods make
19.998 ns and the simulator's 1 ps step rounds each half period, so the
phase has drifted by many core periods when the read-and-clear is sampled.
An asynchronous crossing moves its result by one core edge when the ring
edge crosses a core edge, so no design passes this check at every drift.
The count lies inside the bounds that the run derives from the access
window (261 to 295).

The bench is locked for the grade, so the run stays as it is and is listed
in ``tb/pending`` as a miss, narrowed from the locked row. The coverage and
mutant checks need every run to pass with no mutant on and stop on it, so
they are listed too. The RTL and the bench are release 1.4's, whose coverage
was 100% and whose draws were caught 30 of 30 and 20 of 20 (run R24). With
these items open the engine reads SIGNOFF OPEN, and under ``--release`` it
fails, since nothing may stay open there.

5. Hold ECO
===========

E3 met setup at SS with +146.5 ps and missed hold at FF by 0.7 ps on one
endpoint::

  fail hold/func/FF: -0.000706 ns (at least 0), u_slot_state.g_copy[1].g_slot[3].bitmap[6]$_DFFE_PP_/QN
    to u_slot_state.g_copy[1].g_slot[0].bitmap[14]$_DFFE_PP_/SI; 1 of 9642 endpoints miss

The flow's hold repair runs on global route estimates with a margin of
9 ps, and this scan path read above that margin there. A scripted ECO now
follows detailed routing of the engine (``flow/agg_engine/route_hold_eco.tcl``):
the routed database is extracted with the kit's rules as sign-off extracts
it, the extraction is read at both corners, and hold repair pads every
endpoint below 4 ps. The nets of new, moved or resized cells lose their
wires, and global and detailed routing take them again.

On E4 the extraction read +0.08 ps at the endpoint that sign-off had read
at -0.7 ps, and the ECO padded 14 endpoints, all scan inputs, with 14 hold
cells, from 28 nets that it routed again with 0 violations::

  [INFO RSZ-0032] Inserted 14 hold buffers.
  [INFO FLW-0970] Hold ECO: 14 cells new or changed
  [INFO FLW-0971] Hold ECO: 28 nets routed again

E4's sign-off, run for the record, then read::

  PASS  slack        48 of 48 items passed
  PASS  ir           2 of 2 items passed
  SIGNOFF OPEN agg_engine (not signed off): 25 passed; open: bench, coverage, mutants, gatesim

The engine's figures before and after are listed in the following table.

==========================  ==============  ==============  ==============
Figure                      E1              E3              E4
==========================  ==============  ==============  ==============
Setup slack at SS           +111.9 ps flow  +51.2 ps flow   +35.8 ps
Hold slack at FF            --              -0.7 ps         +5.1 ps
IR drop VDD, VSS            2.58%, 1.93%    1.51%, 2.03%    1.51%, 2.03%
Power at TT                 510.3 mW        --              510.3 mW
Global route overflow       --              1 edge          1 edge
Router violations           0               0               0
==========================  ==============  ==============  ==============

Setup figures marked flow are the flow's final report, since those runs got
no full sign-off. The setup slack fell from E1 to E3 with the new straps,
which take M7 tracks over the slices. The worst path is ``in_valid`` to the
enable of slice 0's ingress clock gate, whose clock arrives early in the
tree, through two ingress hold cells. It keeps +35.8 ps.

6. Unchecked
============

E2 and E3 got no full sign-off run: E2 stopped at its IR result and E3's
run was stopped in its DRC deck once E3 was replaced. The cause of E3's
loss of setup slack against E1 was read from the worst path only, not
traced strap by strap. The engine's mutants and coverage were not measured
at 1.111 ns (section 4).
