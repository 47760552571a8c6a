========================
R17 Release 1.1 sign-off
========================

1. Run
======

Release 1.1 is commit cb82a4c. It was cloned afresh into an empty folder,
with no ``build/``, and the locked limits were placed beside the clone,
where the lock check looks for them. ``make signoff`` was run there with 8
threads on a machine of 15 cores. The target rebuilt both levels from
synthesis to GDS and their hand-off views, ran ``signoff run --release`` at
``agg_slice`` and then at ``agg_engine``, and then the project's own checks:
the floorplan and scan targets, bump sources and spare groups
(``make final-checks``), the scan shift and four-state reset simulations
(``make dft``), flat timing in both modes (``make flat``) and the view check
(``make views-check``). The whole run took 32 minutes 7 seconds on that
machine, most of it in the engine's sign-off. It ended with::

  signoff: every step passed

2. Verdicts
===========

Both levels gave SIGNOFF PASS at the release bars, with the lock compared
and the record check within its bounds. The closing lines of each level
were::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  drc          3 of 3 items passed, 145 s
  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS agg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  PASS  lock         2 of 2 items passed, 0 s
  PASS  drc          3 of 3 items passed, 1013 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS agg_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own checks gave::

  PASS  utilization      53.6% placed in a 123.9 x 49.7 um core (target 52% to 54%)
  PASS  chain balance    chains 0 to 7 of 1700 to 1700 flops, up to 0.0% from their mean of 1700.0 (limit 5%)
  bump sources: PASS, VDD 144 pads, VSS 144 pads, as in signoff/agg_engine.toml
  PASS  groups           15 groups, 14 planned by unit and up to 4 for stray logic
  PASS  groups           49 groups, 41 planned by unit and up to 10 for stray logic
  scan-engine: PASS in 1 s
  xcheck-engine netlist: PASS in 0 s
  boundary SS shift: PASS, 0 boundary registers untimed, 0 registers untimed, 0 unconstrained endpoints
  boundary FF shift: PASS, 0 boundary registers untimed, 0 registers untimed, 0 unconstrained endpoints
  views: agg_engine shift result   PASS

3. Difference from the runs before
==================================

The release run built the same layouts as run R14. Every figure of both
sign-off reports equals those of run R14 (``runs/signoff.csv``), and the
flat timing tables equal those of run R16 but for the paths of their
inputs. The figures are shown in the following table.

=============================  ==================  ==================
Figure                         ``agg_slice``       ``agg_engine``
=============================  ==================  ==================
Setup slack, SS                +44.9 ps            +37.1 ps
Hold slack, FF                 +7.3 ps             +8.7 ps
Die area                       6,910.9 um2         87,698 um2
Static IR drop                 0.26%               2.31%
Power at TT (estimate)         56.1 mW             456.1 mW
Spare groups                   15                  49
=============================  ==================  ==================

Flat timing gave a worst boundary slack of +286.9 ps for setup and
+14.7 ps for hold over both corners and both modes, with all 13,753
registers clocked in shift.

4. Not run
==========

The benches of two and four engines, the failure demonstrations (``flat-bad``,
``views-check-bad``, ``spares-check-bad``, ``picture-bad``,
``sim-ring-four-bad``) and the pictures are not part of ``make signoff`` and
were run in the checkout (runs R14 to R16). CI ran ``make test`` on a fresh
clone of the same commit and passed in 4 minutes 40 seconds.

The pictures below were drawn from the layouts of run R14, which the release
run rebuilt to the same DEF files.

.. image:: ../doc/images/agg_slice_placed.png
   :width: 100%

.. image:: ../doc/images/agg_engine_placed.png
   :width: 60%
