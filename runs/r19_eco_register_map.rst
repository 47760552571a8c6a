==================================================
R19 Register map change by metal-only ECO
==================================================

1. Run
======

Release 1.2 adds the read-and-clear view of the drop counters and the
revision register (Mapocho-AGG Engine Specification, section 3.9) to the
routed engine of release 1.1 through the metal layers alone. The run was
made with ``make base``, ``make eco-patch`` and ``make eco`` on commit
e456e42, 8 threads on a 15-core machine, and signed off with
``signoff run signoff/agg_engine.toml --record`` after
``signoff run signoff/agg_slice.toml --release``.

2. Base
=======

``make base`` extracts commit cb82a4c (release 1.1) into ``build/base/`` and
runs that tree's own flow to the routed engine. It took 3 min 26 s for both
levels, and both routed DEFs equal those of run R17 byte for byte::

  base: release 1.1 rebuilt from cb82a4c, routed DEFs equal run R17's

====================  ================================================================
Level                 Routed DEF, sha256
====================  ================================================================
``agg_slice``         fc32c401af7f1acb55d7fdd91e001fc9d3b4bfaa44918d554d68cd23ce845d34
``agg_engine``        3ea71c73aa4035e0744409645c37a535c2478f9c3fbef8410ea69412b98f34c4
====================  ================================================================

3. Patch
========

``scripts/eco_patch.py`` compared the routed base netlist (21,767
instances) with the new RTL's synthesized netlist (13,004 instances) by
register name. On 8,192 random patterns and 768 copied near the 24 on which
the two differ, 91 of the 5,791 compare points changed: the 80 counter
registers and 11 bits of the read data register. The search rewired four
base nets::

  round 1: net net3534 (rebuffer3543/Y) takes old and ~new:_08648_, 3 gates, fixes 14 points
  round 2: net _08723_ (_17121_/Y) takes old and base:net1895, 1 gates, fixes 75 points
  round 3: net _08418_ (_16816_/Y) takes sop:sop of 6 nets, 3 gates, fixes 1 points
  round 4: net _07879_ (_16277_/Y) takes old or ~new:_08055_, 3 gates, fixes 1 points
  the rewired base equals the new netlist on 65536 patterns of another seed

``net3534`` is the base's shared "address outside 0x18 to 0x1F" term. ANDed
with the inverse of a read applied at 0x20 to 0x27, it both selects the
counters for the read multiplexer and lets the existing clear decode fire
for a read of the new view. ``_08723_`` (no write applied) then takes
address bit 5 low as well, so that only a write clears in the old view and
only a read in the new. The last two rounds OR the decode of a read of 0x1F
into read data bits 8 and 1, the ones of 0x0102. The first search had
chosen cheaper functions for those two bits that failed on 62 of the check's
65,536 patterns, and the second search, with those patterns and 512 copied
near them, found the functions above. ``_16816_``, the old driver of
``_08418_``, is left unconnected and stays placed; the old drivers of the
other three nets keep a net of their own, read by the patch.

The patch maps onto 16 spare cells. ``scripts/eco_assign.py`` placed each on
the nearest free spare whose pins reach every net that it joins within the
plan's 25 um, three on stand-ins where NAND2 ran out::

  _16_       NAND2x1_ASAP7_75t_R on OAI21x1 spare_g39_oai21_0           10.7   262.2              7.0
  _20_       NAND2x1_ASAP7_75t_R on OAI21x1 spare_g35_oai21_0           12.2   275.9             16.5
  _24_       NOR2x1_ASAP7_75t_R           spare_g36_nor2_0             9.2   297.3             24.0
  _27_       NAND2x1_ASAP7_75t_R on AOI21x1 spare_g39_aoi21_0           10.4   261.6             14.9
  Longest new wire, spare pin to the nearest pin of its net: 24.0 um (reach 25 um)

The job is sized in the following table, with the spares left in each
group that it touched.

==========  ====  ====  =====  =====  ====  =====  =====  ====  ===========
Type        INV   BUF   NAND2  NOR2   AOI21 OAI21  XOR2   AO22  DFF
==========  ====  ====  =====  =====  ====  =====  =====  ====  ===========
Used        3     0     3      4      3     3      0      0     0
Left        95    49    46     45     46    46     49     49    49
==========  ====  ====  =====  =====  ====  =====  =====  ====  ===========

======  ====  ====  ======================================
Group   Used  Left  Place
======  ====  ====  ======================================
g07     6     4     (10.5, 261.9) um, register map
g39     4     6     (10.1, 261.8) um, register map
g35     5     5     (12.1, 275.7) um, register map
g36     1     9     (10.0, 297.1) um, ring node
======  ====  ====  ======================================

The three groups within reach of the register map keep 15 cells: three
inverters, and the buffer, XOR2, AO22 and flop of each group. Every NAND2,
NOR2, AOI21 and OAI21 there is used, so a second change of the register map
has no gate of those types within reach. It would need spares beyond the
25 um of the plan, or the base-layer release that the README lists.

``make eco-assign-bad`` maps the parity of 64 slot-state registers, 63
XOR2 cells, and the assignment fails on it::

  eco_assign: FAIL, XOR2x2_ASAP7_75t_R runs out: the patch needs 63, the layout holds 49

4. ECO route
============

The stage read the router's database of the base with its fill, applied
the patch, and routed the 42 nets whose pins changed incrementally::

  [INFO FLW-0974] ECO detailed route: 0 violations
  [INFO FLW-0978] ECO stage: 5.2 s

``scripts/eco_compare.py`` read the wiring of both final DEFs::

  nets rerouted   27 of 22396, 15 new, 0 gone
  layers changed  M1 (185 shapes, +0.0 um), M2 (650 shapes, +19.5 um), M3 (561 shapes, +13.7 um),
                  M4 (297 shapes, +44.2 um), M5 (239 shapes, +60.6 um), M6 (121 shapes, +67.0 um),
                  M7 (27 shapes, +75.6 um)
  wire added      +280.7 um

Sign-off's frozen check held every kept item of the base::

  PASS  frozen       7 of 7 items passed
  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 42

The patch area is drawn in ``doc/images/agg_engine_eco_patch.png``, with the
used spares and the wires of their nets in red.

5. Timing
=========

The worst path through each spare was read by ``make eco-paths`` at SS for
setup and FF for hold, in both modes. The new paths start at the register
map's address, write and pending registers and end at the counters, the
read data register and, through ``_08723_``, a group mask register::

  SS func  spare_g35_aoi21_0  u_registers.access_address[4]  u_registers.reg_rdata[1]   +167.8 ps
  SS func  spare_g07_oai21_0  u_registers.access_address[4]  u_registers.reg_rdata[8]   +195.8 ps
  FF func  spare_g07_oai21_0  u_slot_state.read_head         u_registers.reg_rdata[8]    +37.1 ps
  FF func  spare_g39_aoi21_0  u_registers.access_write       u_registers.reg_rdata[8]    +48.5 ps

The figures before and after the change are listed in the following table
(sign-off of the engine, runs R17 and R19).

==============================  ===============  ===============
Figure                          R17, base        R19, ECO
==============================  ===============  ===============
Setup slack, SS                 +37.1 ps         +37.1 ps
Hold slack, FF                  +8.7 ps          +8.7 ps
Worst path through a spare      --               +167.8 ps setup, +37.1 ps hold
Nets rerouted                   --               42
Spares used                     --               16 of 490 logic spares
Wire added                      --               280.7 um, M2 to M7
Run time                        3 min 26 s       5 min of patch search, 33 s of route, finish and GDS
==============================  ===============  ===============

The run time of R17's column is that of ``make base``, both levels from
RTL to the routed engine.

6. Failed or unchecked
======================

- The patch search is a heuristic on random and copied patterns. Its
  result was proved only by sign-off's equivalence of the routed netlist
  with the new RTL's netlist and with the RTL.
- The ECO stage's own stops were seen to fail on hand-made patches (a
  dont_touch cell that is not a spare, an unknown net, an empty patch and a
  moved cell); those patches were not kept. ``tests/cases/eco_neutral_patch.tcl``
  routes a change that alters no function.
- The spare check failed on the routed ECO before it learnt the inputs that
  a stand-in leaves on its tie net (``spare_g39_aoi21_0/B is still on the
  tie net spare_g39_tie``).
- Antennas are not judged for the kit.
- CI places the new RTL's engine afresh through detailed placement, which
  is not the layout of release 1.2. On that layout the legalizer moved
  stray spare groups by up to 57 um out of the full north strip, and the
  spare check failed with a ring node register 31.8 um from every group.
  The engine's spare hook now holds each group at the nearest free row
  place within 12 um before legalizing and repeats the stray pass, and the
  check passes at 22.9 um (commit 6031e33). Release 1.1's base, built by
  its own commit, does not use the hook.
