========================
R13 Release 1.0 sign-off
========================

1. Run
======

Release 1.0 is commit 12ca0c6. It was cloned afresh into an empty folder,
with no ``build/`` and an empty home folder, and ``make signoff`` was run
there with 8 threads. The target rebuilt both levels from synthesis to GDS
and their hand-off views, ran ``signoff run --release`` at ``agg_slice`` and
then at ``agg_engine``, and then the project's own checks: the floorplan
and scan targets (``make final-checks``), the scan shift and four-state
reset simulations (``make dft``), flat timing (``make flat``) and the view
check (``make views-check``). The whole run took 1,669 s (27.8 minutes), of
which the engine's sign-off took about 16 minutes. It ended with::

  signoff: every step passed

2. Verdicts
===========

Both levels gave SIGNOFF PASS at the release bars. The record check
compared every main figure with ``runs/signoff.csv`` and found each within
its bound. The closing lines of each level were::

  PASS  drc          3 of 3 items passed, 132 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS agg_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

  PASS  drc          3 of 3 items passed, 918 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS agg_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check had nothing to compare in the fresh clone, which has no
locked limits beside it. ``signoff run --only lock`` in the checkout passed
at both levels (2 of 2 items each), so the limits in the release are the
locked ones.

The project's own checks gave::

  PASS  utilization      53.4% placed in a 123.9 x 49.7 um core (target 52% to 54%)
  PASS  chain balance    chains 0 to 7 of 1700 to 1700 flops, up to 0.0% from their mean of 1700.0 (limit 5%)
  bump sources: PASS, VDD 144 pads, VSS 144 pads, as in signoff/agg_engine.toml
  scan-engine: PASS in 1 s
  xcheck-engine netlist: PASS in 0 s
  Boundary check: PASS
  views: agg_engine func  result   PASS
  views: agg_engine shift result   PASS

3. Difference from the closure runs
===================================

The release run built the same layouts as runs R09 and R10. Every figure
of both sign-off reports equals the closure runs' to the last digit
(``runs/signoff.csv``), and the flat timing tables and port arrival table
equal those of run R12. The figures are shown in the following table.

=============================  ==================  ==================
Figure                         ``agg_slice``       ``agg_engine``
=============================  ==================  ==================
Setup slack, SS                +49.8 ps            +135.1 ps
Hold slack, FF                 +12.4 ps            +8.9 ps
Die area                       6,910.9 um2         87,698 um2
Static IR drop                 0.30%               2.31%
Power at TT (estimate)         56.1 mW             456.0 mW
=============================  ==================  ==================

Flat timing gave a worst boundary slack of +292.4 ps for setup and
+17.9 ps for hold, and the slice pins' clock arrivals spread by 4.6 ps at SS.

The closure runs used the checkout's build folder, which held the earlier
layouts, and were started stage by stage. The release run started from an
empty folder and ran every stage in one make.

4. Not checked
==============

The lock check ran in the checkout, not in the clone. The gaps that the
README lists stand for the release, among them the global-route overflow
that detailed routing clears, the ``rsp_`` minimum budget, the shift
registers behind clock gates in flat timing, and the estimates of power and
IR drop.
