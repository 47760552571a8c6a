=====================================================
R33 Release 2.2: the 48-slot derivative beside 2.1
=====================================================

1. Run
======

``make signoff`` ran on a fresh clone of commit 80179ae, with ``build/``
empty and the locked limits and bench beside the clone, on 8 threads of a
15-core machine. It builds and signs off the 32-slot product, then the
48-slot derivative (``SLOTS=48``). It took 101 min 6 s, of which the product took 48 min, and ended::

  SIGNOFF PASS agg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS agg_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  signoff: every step of agg_slice and agg_engine passed
  SIGNOFF PASS agg_slice48: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS agg_engine48: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  worst_setup_paths: 100 paths of core_clk from 115.9 to 263.7 ps, 6 through hold cells
  worst_setup_paths: FAIL, 6 of the worst paths pass hold cells
  signoff: agg_slice48 and agg_engine48 failed in worst-setup-paths
  signoff: failed at 48 slots

The sign-off command passes at all four levels under ``--release``. Of the
project's steps only the derivative's check of its engine's worst setup
paths failed (section 5), and every other step passed at both products.

2. Product
==========

The product's synthesized netlists and routed DEFs equal release 2.1's
byte for byte, which ``make release-21`` checks against the hashes of run
R30::

  release-21: build/flow/agg_slice/synth/agg_slice.v equals release 2.1's
  release-21: build/flow_engine/agg_engine/synth/agg_engine.v equals release 2.1's
  release-21: build/flow/agg_slice/results/asap7/agg_slice/base/6_final.def equals release 2.1's
  release-21: build/flow_engine/agg_engine/results/asap7/agg_engine/base/6_final.def equals release 2.1's

Both levels read SIGNOFF PASS under ``--release``, and every project step
of the product passed, with release 2.1's figures (run R30).

3. Derivative
=============

The derivative's routed DEFs are those of the last runs of R32 (SHA-256
``d7e8772a2b6cfbf5``... for the slice and ``129b1636472b599b``... for the
engine). Its figures are listed in the following table beside the
product's.

========================================  =========================  =========================
Figure                                    Product (R30)              Derivative (R33)
========================================  =========================  =========================
Slice setup at SS, hold at FF             +67.0 ps, +3.6 ps          +38.5 ps, +4.1 ps
Engine setup at SS, hold at FF            +121.5 ps, +3.2 ps         +115.9 ps, +7.9 ps
IR drop, slice (VDD, VSS)                 0.29%, 0.29%               0.48%, 0.25%
IR drop, engine (VDD, VSS)                1.51%, 2.03%               1.70%, 2.12%
Power at TT, slice and engine (estimate)  62.8 mW, 510.2 mW          92.0 mW, 744.0 mW
Flat timing, worst boundary setup, hold   +273.7 ps, +8.0 ps         +275.2 ps, +11.8 ps
Flat timing, whole design at SS (func)    +62.6 ps                   +35.1 ps
Clock spread between slices (SS)          4.1 ps pins, 4.3 ps means  1.5 ps pins, 1.5 ps means
Mutants, coverage                         30 of 30, 20 of 20, 100%   30 of 30, 20 of 20, 100%
Latency, throughput                       6 and 11, 1.000            6 and 11, 1.000
Spare groups (slice, engine)              14 and 47, 1.73%, 1.88%    16 and 53, 1.88%, 1.82%
Engine cell area, own cells               3,052.0 um2                3,552.4 um2
Engine wire length                        151,175 um                 166,843 um
========================================  =========================  =========================

The slice ports keep the product's second budget set: every boundary of
flat timing has positive slack at SS and FF in both modes, so the
derivative's one revision is not used. The scan shift through all chains,
the four-state reset check, the view check on the renamed hand-off views,
the floorplan, scan and spare checks and the slot range bench on the
synthesized netlists passed. The slice is 174.204 by 54.0 um (9,407 um2),
the engine 210.6 by 533.52 um with its channels at 10.8 um.

4. Hold cells by class
======================

``make SLOTS=48 hold-classes`` ran on sign-off's layout and parasitics of
the derivative's final layouts. The hold cells are listed in the following
table beside release 2.1's (run R30). The engine's power shares of the
class table count the engine's own cells alone, so they are left out here.

=======================  ==============  ================  ==============  ===============
Class                    ``agg_engine``  ``agg_engine48``  ``agg_slice``   ``agg_slice48``
=======================  ==============  ================  ==============  ===============
Ingress                  529             548               --              --
Slice boundary           --              709               --              7
Register file            --              --                --              70
Scan                     --              78                --              141
Register to register     --              422               --              0
Total                    1,505           1,757             157             218
Total area, um2          111.11          137.71            --              13.66
Worst hold slack at FF   +3.2 ps         +7.9 ps           +3.6 ps         +10.8 ps
=======================  ==============  ================  ==============  ===============

The product's split by class other than the ingress is in run R30. The
slice's extra hold cells sit mostly on the scan paths of its 1,158 flops,
which now stand across a 170 um core.

5. Not run or not met
=====================

- Six of ``agg_engine48``'s 100 worst setup paths at SS pass the ingress
  pad ``hold_branch5852`` of ``in_last``, at +230.4 to +233.8 ps against a
  worst path of +115.9 ps. The pad serves the branches of ``in_last`` to
  ``next_index``, ``hold_count`` and ``in_ready``, whose bare hold at FF
  reads down to -20.7 ps, and costs 76.7 ps at SS on each of them
  (``make SLOTS=48 ingress-branches``). Bare, those branches read +307 to
  +310 ps, outside the 100. The target is missed and stands in
  ``signoff/pending``; no attempt at it was made.
- The slot range bench counts toward the derivative's coverage and mutants
  outside release runs only.
- Power and IR drop rest on the register file's typical-only view and are
  estimates.
