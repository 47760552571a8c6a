=====================================================
R35 Release 2.3: the 48-slot engine's ingress lead
=====================================================

1. Run
======

``make signoff`` ran on a fresh clone of commit 6c20c02, with ``build/``
empty and the locked limits and bench beside the clone, on 8 threads of a
15-core machine. The CI script ran on another clone during the first 15
minutes. The run took 98 min 56 s and ended::

  SIGNOFF PASS agg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS agg_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  worst_setup_paths: 100 paths of core_clk from 121.5 to 288.8 ps, 0 through hold cells
  signoff: every step of agg_slice and agg_engine passed
  SIGNOFF PASS agg_slice48: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS agg_engine48: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  worst_setup_paths: 100 paths of core_clk from 128.2 to 284.7 ps, 0 through hold cells
  signoff: every step of agg_slice48 and agg_engine48 passed
  signoff: every step passed

The sign-off command passes at all four levels under ``--release``, and
every project step passed at both products, the derivative's check of its
engine's worst setup paths included.

2. Product
==========

``make release-21`` passed, so the product's synthesized netlists and
routed DEFs equal release 2.1's byte for byte (run R30)::

  release-21: build/flow/agg_slice/results/asap7/agg_slice/base/6_final.def equals release 2.1's
  release-21: build/flow_engine/agg_engine/results/asap7/agg_engine/base/6_final.def equals release 2.1's

The lead of section 13.4 of the Mapocho-AGG Engine Specification is set
only in the derivative's layout settings, so the product's figures are
those of run R30.

3. Derivative
=============

The slice is that of release 2.2 (routed DEF ``d7e8772a2b6cfbf5``...). The
engine's routed DEF is ``791adcad7aae9f00``..., the layout of trial t2 of
run R34, which the build of commit 17dcb0c gave as well. The figures are
listed in the following table against release 2.2's.

============================================  =========================  =========================
Figure                                        Release 2.2 (R33)          Release 2.3 (R35)
============================================  =========================  =========================
Engine setup at SS, hold at FF                +115.9 ps, +7.9 ps         +128.2 ps, +7.5 ps
Engine's 100 worst setup paths at SS          +115.9 to +263.7 ps        +128.2 to +284.7 ps
Of these, through hold cells                  6                          0
Engine hold cells, all                        1,757 (137.7 um2)          1,815 (138.7 um2)
Engine hold cells at the ingress              548 (48.6 um2)             528 (46.6 um2)
Port register window at SS (limit 55.6)       50.0 ps                    47.2 ps
Slice setup at SS, hold at FF                 +38.5 ps, +4.1 ps          +38.5 ps, +4.1 ps
IR drop, slice and engine (estimates)         0.48%, 2.12%               0.48%, 2.12%
Power at TT, slice and engine (estimates)     92.0 mW, 744.0 mW          92.0 mW, 744.0 mW
Flat timing, worst boundary setup, hold       +275.2 ps, +11.8 ps        +265.1 ps, +11.9 ps
Flat timing, whole design, SS setup, FF    +  35.1 ps, +9.0 ps           +35.1 ps, +8.7 ps
Clock spread between slices at SS             1.5 ps pins, 1.5 ps means  1.7 ps pins, 1.9 ps means
Spare groups of the engine                    1.82%, within 22.8 um      1.82%, within 23.8 um
Mutants, coverage                             30 of 30, 20 of 20, 100%   30 of 30, 20 of 20, 100%
Engine cell area, wire length                 3,531.8 um2, 166,589 um    3,536.7 um2, 167,676 um
============================================  =========================  =========================

The routed engine is shown in the following picture, with its cells and
wires coloured by unit, the chain heads of the scan included.

.. image:: ../doc/images/agg_engine48_routed.png
   :width: 50%
   :alt: agg_engine48 routed, release 2.3

The worst boundary of flat timing is ``scan_in`` of ``u_slice_7`` in the
functional mode at SS both times, and it fell by 10 ps with the engine's
new layout. Every instance's worst boundary
slack is positive at SS and FF in both modes, so the slice budgets stay as
they are.

4. Hold cells by class
======================

``make SLOTS=48 hold-classes`` ran on sign-off's layout and parasitics of
commit 6c20c02 in the working checkout, whose routed engine equals the
release run's. The engine's hold cells are listed by class in the
following table, against release 2.2's.

====================  =================  =================
Class                 Release 2.2 (R33)  Release 2.3 (R35)
====================  =================  =================
Ingress               548                528
Slice boundary        709                707
Scan                  78                 90
Register to register  422                490
Total                 1,757              1,815
====================  =================  =================

The lead clocks the 29 ungated capture registers about 33 ps earlier at
FF, so the paths that they launch
into other engine registers need that much more hold delay, and the
register to register class grew by 68 cells. These paths have more than
100 ps of setup slack at SS, and none of the 100 worst setup paths passes
a hold cell. The slice's 218 hold cells are unchanged.

5. Not run or not met
=====================

- The picture of the patched product engine (release 1.2's ECO) was not
  drawn again, because its patched layout is not rebuilt here. Its legend
  still has no scan unit.
- The locked product slice bench does not check the row that a request six
  edges ahead of a core reset writes. Only the derivative's slice bench
  reads the rows back after a reset (Mapocho-AGG Engine Specification,
  section 3.8).
- Power and IR drop rest on the register file's typical-only view and are
  estimates.
