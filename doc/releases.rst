====================
Mapocho-AGG Releases
====================

1. Releases
===========

Mapocho-AGG is released from commits of the main branch, and each release
is signed off by a release run of ``make signoff`` on a fresh clone. A
release keeps the layouts of the one before wherever its change does not
reach them. Release 2.3 (commit 6c20c02, run R35) is the current release.
It signs off the 48-slot derivative ``agg_slice48`` and ``agg_engine48`` of
release 2.2 with every project step passed, beside the 32-slot product
``agg_slice`` and ``agg_engine``, whose netlists and routed DEFs are those
of release 2.1.

The releases are listed in the following table, one row each, with the core
clock of their grade and the runs that made them.

.. list-table::
   :header-rows: 1
   :widths: 8 10 10 14 58

   * - Release
     - Commit
     - Core clock
     - Runs
     - Change
   * - 1.0
     - 12ca0c6
     - 1.25 ns
     - R09 to R13
     - Slice outline at 53% of the placed design, balanced scan chains,
       standalone hand-off views, and flat timing with the per-instance
       report.
   * - 1.1
     - cb82a4c
     - 1.25 ns
     - R14 to R17
     - Spare cell groups in both levels with their check, flat timing of
       every register in shift mode, the bench of four engines in CI,
       pictures by unit, and less global route overflow.
   * - 1.2
     - 6031e33
     - 1.25 ns
     - R18 to R20
     - Read-and-clear counter view and revision register, made by a
       metal-only ECO of release 1.1's routed engine with 16 spare cells.
   * - 1.3
     - 97388c2
     - 1.25 ns
     - R21 to R23
     - Hold margins from correlation, ingress clock gates led, setup repair
       ahead of hold repair, the revision register on tie cells, and spare
       groups at the register map.
   * - 1.4
     - ea06a37
     - 1.25 ns
     - R24
     - The value of every output in every cycle and after each reset
       specified and judged by both benches, and every mutant of the draws
       of record caught. The layouts are unchanged.
   * - 2.0
     - e47c05f
     - 1.111 ns
     - R25 to R28
     - The 900 MHz grade, with register-file pin access, the engine grid for
       900 MHz, and a hold ECO on the routed engine (layouts of 28811ca).
       The bench takes its clock phase from the simulated edges.
   * - 2.1
     - 5842316
     - 1.111 ns
     - R29 and R30
     - The engine's ingress hold cells on their own branches and sized on
       the routed extraction, none on the 100 worst setup paths, and engine
       setup +121.5 ps. The RTL, bench, limits and slice are release 2.0's.
   * - 2.2
     - 80179ae
     - 1.111 ns
     - R31 to R33
     - The 48-slot derivative ``agg_slice48`` and ``agg_engine48`` from the
       same RTL, signed off at its two levels beside the unchanged product,
       with its slice bench, the slot range bench and hand-off views under
       its own names. Six of its engine's 100 worst setup paths pass an
       ingress pad.
   * - 2.3
     - 6c20c02
     - 1.111 ns
     - R34 and R35
     - The 48-slot engine's ungated ingress capture registers led on a
       clock buffer of their own, so no hold cell lies on its 100 worst
       setup paths. The register file's rows after a core reset stated
       once, a short README and this document.

2. Release 2.3
==============

2.1 Content
-----------

Release 2.3 gives SIGNOFF PASS under ``--release`` at all four levels, and
every project step of ``make signoff`` passed at both products (run R35).
The 48-slot engine's tree had put the ungated capture registers of the
``in_`` ports one buffer deeper than in the product, 14 ps after the mean at
FF, and the pad that ``in_last`` then needed put 6 of the engine's 100
worst setup paths through a hold cell (run R33). These registers now have a
clock buffer of their own, led 20 ps ahead of the mean at FF (Mapocho-AGG
Engine Specification, section 13.4, and run R34). None of the 100 worst
setup paths passes a hold cell, engine setup rises from +115.9 to
+128.2 ps, and the ingress holds 528 hold cells against 548. The
specification states the register file's rows after a core reset once
(section 3.8), and the derivative's slice bench reads them back.

The product's netlists and routed DEFs stay those of release 2.1 (``make
release-21``), and release 2.2's content is given in section 3.1.

2.2 Figures
-----------

The targets and the main results of both products stand in the project's
README. The following table gives the further figures of each product in
the release, one column per product and release. The product's figures come from its
release run R30 on a fresh clone of 5842316, whose layouts release 2.3
keeps. The derivative's come from the release runs R33 and R35 and the
project's checks on their layouts (runs R32 to R35). Figures that release
2.3 does not change are given once. Power and IR drop rest on the
register-file macro's typical-only view, so both are estimates.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - Product, release 2.1 layouts (run R30)
     - Derivative, release 2.3 (run R35), with release 2.2's (run R33) where it differs
   * - Engine's 100 worst setup paths at SS
     - +121.5 to +288.8 ps
     - +128.2 to +284.7 ps, none through a hold cell (2.2: +115.9 to +263.7 ps,
       6 through a hold cell)
   * - Engine hold cells, all and at the ingress
     - 1,505 (111.1 um2), 529 (47.4 um2)
     - 1,815 (138.7 um2), 528 (46.6 um2) (2.2: 1,757 and 548)
   * - Slice hold cells
     - 157
     - 218
   * - Flat timing of the whole design at SS
     - +62.6 ps
     - +35.1 ps
   * - Clock spread between slices at SS, at the pins and between register
       means
     - 4.1 ps and 4.3 ps
     - 1.7 ps and 1.9 ps (2.2: 1.5 ps and 1.5 ps)
   * - Slice die, limit
     - 6,650 to 7,300 um2
     - 9,000 to 10,400 um2, at the product's height
   * - Slice outline
     - 2.49 to 1, 53% placed, 6,911 um2
     - 174.204 by 54.0 um, 3.42 to 1 at the core, 52.8% routed, 9,407 um2
   * - Engine outline
     - 164.376 by 533.52 um
     - 210.6 by 533.52 um, every product pin at its product height
   * - Static IR drop, slice (estimate)
     - 0.29%
     - 0.48% on VDD, 0.25% on VSS
   * - Static IR drop, engine (estimate)
     - 2.03% on VSS, 1.51% on VDD
     - 2.12% on VSS, 1.70% on VDD
   * - Spare groups, slice
     - 14 groups, 1.73%, farthest logic cell 23.3 um
     - 16 groups, 1.88%, farthest logic cell 21.1 um
   * - Spare groups, engine
     - 47 groups, 1.88%, farthest logic cell 22.8 um
     - 53 groups, 1.82%, farthest logic cell 23.8 um (2.2: 22.8 um)
   * - Room for two changes of release 1.2's size at the register map
     - Release 1.2's patch assigned twice
     - Not checked for the derivative
   * - Cells, slice and engine's own
     - 5,732 and 13,237 at synthesis
     - 5,855 and 15,429 in sign-off's count, 5,867 and 15,753 at the first
       synthesis (run R31)

3. Earlier releases
===================

3.1 Release 2.2
---------------

Release 2.2 (commit 80179ae, run R33) added the 48-slot derivative and
gave SIGNOFF PASS under ``--release`` at all four levels. One project
target of the derivative was missed, because 6 of its engine's 100 worst
setup paths passed an ingress hold pad, so ``make signoff`` failed at 48
slots in that check alone.

Every RTL change of the derivative is switched by ``NUM_SLOTS``, and the
product's synthesized netlists and routed DEFs equal release 2.1's byte for
byte (``make release-21``). The derivative keeps the product's pipelines,
latencies, clocks, modes, port budgets and targets. Its slice has six banks
of two macros and a 6 to 1 read, and its slot state has 1,632 flops read
through a 48 to 1 multiplexer. A head with a slot of 48 to 63 is dropped and
counted as out of range alone (runs R31 and R32). The derivative's engine is
210.6 by 533.52 um against the product's 164.376 by 533.52 um, with every
product pin at its product height (Mapocho-AGG Engine Specification,
section 13, and Mapocho-AGG Integration Notes, section 11).

3.2 Release 2.1
---------------

Release 2.1 is the 900 MHz speed grade of the product at commit 5842316,
signed off at both levels (run R30). It keeps release 2.0's RTL,
constraints, limits, bench and slice layout, and lays out the engine again
with its ingress hold cells on the branches that need them. None of the
engine's 100 worst setup paths passes a hold cell (runs R29 and R30).

3.3 Release 2.0
---------------

Release 2.0 (commit e47c05f, run R28) was the first 900 MHz release, with
the RTL and slice layout that release 2.1 keeps. Its figures are recorded in
run R28.

3.4 Release 1.4
---------------

Release 1.4 (commit ea06a37) stays the 800 MHz release, at a core clock of
1.25 ns, and it was signed off at both levels (run R24). Its figures at
800 MHz are recorded in run R24, and the changes of releases 1.0 to 1.3 are
given in the release table.

4. Rebuilding a release
=======================

Each release is rebuilt from its own commit with its own limits and bench.
To rebuild it, the release commit is cloned, ``build/`` is left empty (or
linked to a folder of its own), the locked limits are placed beside the
clone if the lock is to be compared, and ``make signoff`` is run. On
8 threads of a 15-core machine release 2.3 took 98 min 56 s for both
products (run R35), with SIGNOFF PASS at all four levels and every step
passed. Release 2.2 took 101 min 6 s (run R33).

The command of each release and the lock that may stand beside its clone
are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 38 52

   * - Release
     - Command
     - Lock beside the clone
   * - 2.3
     - ``git checkout 6c20c02 && make signoff``
     - The lock of the 900 MHz grade and the derivative, or none. The run
       builds and signs off both products.
   * - 2.2
     - ``git checkout 80179ae && make signoff``
     - As for release 2.3. The derivative's check of its engine's worst
       setup paths fails.
   * - 2.1
     - ``git checkout 5842316 && make signoff``
     - The 900 MHz lock without ``agg_slice48.limits.toml`` and
       ``agg_engine48.limits.toml``, or none, because the commit holds no
       limits of the derivative. The run builds the 32-slot product alone.
   * - 2.0
     - ``git checkout e47c05f && make signoff``
     - As for release 2.1.
   * - 1.4
     - ``git checkout ea06a37 && make signoff``
     - None, or a lock made of that commit's own ``signoff/*.limits.toml``
       and ``tb/``. Its limits and bench are those of its commit (1.25 ns,
       with the bench that counts five ring edges to a repeat of both
       clocks), so the 900 MHz lock would fail its lock check.
   * - 1.3
     - ``git checkout 97388c2 && make signoff``
     - As for release 1.4.
   * - 1.2
     - ``git checkout 6031e33 && make signoff``
     - As for release 1.4.
   * - 1.1
     - ``git checkout cb82a4c && make signoff``
     - As for release 1.4.

Note that the current release still rebuilds release 1.1 with ``make
base``, because the check of room for a second register map change reads
the nets of release 1.1's engine, on which release 1.2's patch was made.

5. Commands
===========

The main targets of the Makefile are listed in the following table. ``make SLOTS=48`` followed by any of them runs it on the 48-slot
derivative, in build folders of its own.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Command
     - Action
   * - ``make test``
     - The test command of CI.
   * - ``make SLOTS=48 TARGET``
     - Any target below on the 48-slot derivative, ``agg_slice48`` and
       ``agg_engine48``, in build folders of their own.
   * - ``make slice-place``, ``make engine-place``
     - Synthesis and layout of each level through detailed placement.
   * - ``make views``
     - Both levels to GDS and their hand-off views in ``build/views/``.
       The views are GDS, LEF, Liberty at SS, TT and FF, the netlist, a SPEF
       a corner and a standalone SDC a mode.
   * - ``make views-check``
     - Each level's views timed in a fresh OpenROAD session outside the
       checkout.
   * - ``make signoff``
     - For each product, ``make views`` (the slice and the engine), then the
       sign-off command with ``--release`` on the slice and then the engine,
       the check of the engine's 100 worst setup paths, the floorplan, scan
       and spare targets on the routed layouts, the scan and reset
       simulations, flat timing and the view check. For the product it also
       runs the room for a second register map change and ``make
       release-21``, and for the derivative the slot range bench on its
       netlists. It fails if any of them fails.
   * - ``make release-21``
     - The 32-slot product's synthesized netlists and routed DEFs against
       release 2.1's, byte for byte.
   * - ``make SLOTS=48 handoff``
     - The derivative's hand-off views under the names ``agg_slice48`` and
       ``agg_engine48`` in ``build/handoff/``.
   * - ``make sim48``, ``make sim-range48``, ``make sim-range48-bad``,
       ``make sim-range48-gates``
     - The locked engine, series and four-engine benches at 48 slots. The
       slot range bench in both simulators, on three copies of the slot
       state whose range check loses its priority (each must fail), and on
       the derivative's synthesized netlists.
   * - ``make flat``
     - Flat timing of both routed levels at SS and FF in both modes, with
       the per-instance hand-off report ``build/flat/handoff.txt``.
   * - ``make port-arrivals``
     - Every slice port's arrival in flat timing beside its first and
       second budget.
   * - ``make sim``
     - Both benches, and the benches of two and of four engines with their
       ring nodes in series, in the four-state simulator at 1.111 ns
       (``SIM_PERIOD_NS=1.25`` for the 800 MHz grade).
   * - ``make sim-ring-four-refused``, ``make sim-length-late``
     - The start check of the bench of four engines refusing a ring phase
       on a core edge, and the ``length`` run failing on a read-and-clear
       one core edge late.
   * - ``make model``
     - The reference model's test and both protocol models (needs rumur).
   * - ``make dft``
     - Scan shift through every chain and the four-state reset check of
       both levels.
   * - ``make final-checks``
     - Floorplan and scan targets, bump sources and spare groups of both
       routed levels.
   * - ``make slice-picture``, ``make engine-picture`` and their
       ``-routed-picture`` twins
     - Layout pictures with the cells coloured by unit, in
       ``doc/images/``.
   * - ``make base``
     - Release 1.1 from commit cb82a4c in ``build/base/``, checked against
       run R17's routed DEFs, for ``make eco-second``.
   * - ``make eco-patch``
     - A register map patch from a new netlist and the routed base, mapped
       and assigned to spares (``build/eco/assignment.txt``). The base is
       this release's engine unless ``ECO_BASE_RESULTS`` names another.
   * - ``make eco-second``
     - Release 1.2's register map patch laid on the routed engine and
       assigned to its spares twice, both within reach.
   * - ``make eco``
     - The metal-only ECO route of the base engine, its GDS and hand-off
       views in ``build/views/agg_engine_eco/``.
   * - ``make eco-paths``, ``make engine-patch-picture``
     - The worst path through each used spare at SS and FF, and a picture
       of the patch area.
   * - ``make hold-classes``, ``make hold-correlation``
     - Hold, upsized and repair cells by path class with area and TT power,
       and the flow's hold slack against sign-off's by class, from a
       sign-off run's outputs (``HOLD_SIGNOFF``).
   * - ``make setup-classes``
     - Every endpoint's worst setup path at SS of both levels by path
       class, on the placed databases (with ``SETUP_VIEW=signoff`` on
       sign-off's layouts and parasitics).
   * - ``make register-arrivals``, ``make worst-setup-paths``
     - Clock arrivals of the port and pipeline registers at FF, and the
       check that no hold cell lies on the engine's 100 worst setup paths
       at SS.
   * - ``make ingress-branches``
     - Every endpoint of each ``in_`` port with its FF hold, its SS setup
       and the hold cells on its paths, from a sign-off run's outputs.

6. Closed items
===============

6.1 Product
-----------

The following items of the 32-slot product are closed at release 2.1
(run R30), and releases 2.2 and 2.3 keep them:

* The specification, interface specification, integration notes and review
  table, the protocol models (``make model``) and the reference model.
* The RTL of both levels, and the value of every output in every cycle and
  after each reset, which both testbenches judge in every cycle.
* The bench of two engines in series, the bench of four engines at
  1.111 ns in CI, and mutants and coverage in CI.
* The constraints of both modes, synthesis, scan, clock trees, routing and
  GDS of both levels.
* The hand-off views with a standalone SDC per level and mode (``make
  views``, ``make views-check``).
* Spare cell groups in both levels with their check, and the revision
  register on tie cells of its own.
* Flat timing across both levels in both modes with every register clocked,
  the per-instance hand-off report and the port arrival table.
* The scan shift and four-state reset checks on the routed netlists.
* The hold budget with its review, the class tables, the correlation of the
  flow's hold timing with sign-off's and the check of the worst setup paths
  (``make hold-classes``, ``make hold-correlation``, ``make
  register-arrivals``, ``make worst-setup-paths``).
* The setup path classes of the trial and of the routed levels (``make
  setup-classes``, runs R28 and R30) and the ingress branch table (``make
  ingress-branches``).
* The engine's ingress hold cells on their own branches, with none on the
  100 worst setup paths (runs R29 and R30).
* The whole sign-off of both levels at their release bars at 1.111 ns (run
  R30).

6.2 Derivative
--------------

The following items of the 48-slot derivative are closed at releases 2.2
and 2.3 (runs R31 to R35):

* Its sections of the specification.
* The RTL switched by ``NUM_SLOTS``, with the product's netlists and routed
  DEFs unchanged.
* The reference model at 48 slots, and the locked engine, series and
  four-engine benches at 48 slots.
* A slice bench of its own, and the slot range bench in RTL and on
  netlists with its failing copies.
* The outline at 53% with 7.63 um pin channels.
* The full flow and hand-off views of both levels under their own names.
* The whole sign-off of both levels at their release bars beside the
  product.
* No hold cell on the engine's 100 worst setup paths, with the ungated
  ingress capture registers led on a clock buffer of their own (runs R34
  and R35, release 2.3).
* Every project step of ``make signoff`` (run R35, release 2.3).
* The register file's rows after a core reset, stated once in the
  specification and read back by the derivative's slice bench (release
  2.3).

7. Open and weak items
======================

7.1 Derivative
--------------

The open and weak items of the 48-slot derivative at release 2.3 are the
following:

* The ingress lead of ``agg_engine48`` moves its hold delay onto the
  paths that the 29 led registers launch, so the engine's register to
  register class holds 490 hold cells against 422 in release 2.2, and 1,815
  in all against 1,757 (run R35). The lead is bounded by the window for
  port registers, 47.2 ps of 55.6 ps at SS.
* The locked slice bench cannot serve 48 slots, because it fixes eight
  macros and a two-bit bank field. The derivative's slice is judged by a
  bench of its own, written from the specification, and the locked engine
  bench covers the slices of the 48-slot engine. The derivative's RTL and
  build netlists keep the module names ``agg_slice`` and ``agg_engine``,
  which the locked benches instantiate. Only its hand-off views carry the
  names ``agg_slice48`` and ``agg_engine48``.
* The slot range bench counts toward coverage and mutants of
  ``agg_engine48`` as an extra bench, which a release run leaves out. The
  locked engine bench sends only one head out of range (slot 48), with no
  aliased state.
* The register file's rows after a core reset are stated once, in the
  Mapocho-AGG Engine Specification (section 3.8), and only the derivative's
  slice bench reads them back against that rule. The locked product slice
  bench marks the row of the request sampled six edges before the reset as
  undefined, so it accepts the stated outcome but does not check that
  row's contents.
* The derivative's slice drop reads 0.48% on VDD against its share of
  0.5%, since its M6 straps were doubled for the engine's share (run R32).
* The derivative's engine repairs slews a second time at global routing
  with the case analysis of ``scan_en`` lifted, because the flow's timer saw
  no slew on the constant scan enable tree that sign-off judges (run R32).
  The product's engine is built without that step, as in release 2.1.

7.2 Layout and timing
---------------------

The open and weak items of the layout and timing of the product are the
following:

* The ingress hold cells are grown at global routing on estimates that
  clock the ingress registers up to 29 ps later than extraction, and the
  routed ECO sizes them again. The flow's own hold correlation at the
  ingress is therefore not measured. Over the other classes its largest
  optimism below 15 ps is 11.3 ps at a scan input, above the 9 ps margin,
  which the routed ECO holds at +3.4 ps (run R30). One ``in_data`` bit
  keeps two hold cells, and the tightest ingress endpoint reads +7.8 ps at
  FF in sign-off.
* The ``in_data`` registers of T0 are clocked 30.4 to 2.0 ps before the
  mean of the engine's registers at FF, and the latest register of the T0
  to T3 and T11 groups 12.2 ps after it (run R30).
* The class table counts the ingress pads as hold cells from the commit
  after 5842316. That commit's ``make hold-classes`` leaves them out.
* Global routing of the engine ends with 1 gcell edge over the share of
  tracks that the flow gives it. The detailed router clears it with no
  violation, and DRC passes (run R26).
* The slice's ``rsp_`` minimum output delay of 0.00 ns does not cover the
  engine's -0.036 ns, and the port arrival table flags the ``core_rst_n``
  and scan port bounds, with ``scan_out`` in shift too. Every flagged
  boundary has positive flat slack, and the budgets keep their single
  revision (runs R07, R12 and R16).
* Flat timing and the view check read the kit's clock gate libraries
  without their arc conditions, because the open timer drops the gate's
  rising arc once ``scan_en`` is held at 1 (run R16).
* The patch search of the ECO is a heuristic on random patterns and
  patterns copied near the change, and only sign-off's equivalence proves
  its result (run R19). The check of room for a second change lays release
  1.2's patch on nets chosen by value, four of them the nearest rather than
  an equal one (run R21).

7.3 Verification
----------------

The open and weak items of verification are the following:

* A probe draw of mutants with ``--seed 5``, outside the sign-off of
  record, leaves three survivors that no test from the specification can
  catch (run R24). At the slice it is bit 3 of the augend's fraction in the
  NaN test of lane 2 (``rtl/agg_fp32_align.sv``), since the only NaN that
  reaches the augend is 0x7FC00000. At the engine it is ``limit[2]`` of
  the adder's shift (``rtl/agg_fp32_add.sv``), which is redundant because a
  nonzero sum has its leading one at bit 2 or above, and the test enable of
  ``u_slice_7``'s S4 clock gate stuck at 1, whose extra loads never reach R
  with the engine's reset of 17 edges or more. The slice bench catches the
  same change with short resets.
* The engine bench infers the handshake phase of each reset from its
  timing. The phases are the levels of the crossing's internal request and
  acknowledge, which reach no port, and the bench may not reach inside the
  design, so it judges each trial's outcome against the phase that the
  reset's offset from the access gives (run R24).
* The ring master's bookkeeping of lost counts (review rows R27 to R30)
  belongs to the chip and is not tested here.
* The ring of four engines is simulated at three phases of the ring clock
  against the core clock, in the simulator only, and is not timed.
* The core clock of 1.111 ns is simulated at 1.112 ns, since the
  simulator's 1 ps step rounds each half period (run R28).

7.4 Estimates and size
----------------------

The figures that rest on estimates, and the size of the design against the
first estimate, are the following:

* Power and IR drop are estimates, because they rest on the register-file
  macro's typical-only view. Each macro counts at its Liberty power plus
  the 2.25 mW of the limits at 900 MHz, where the Mapocho-AGG Requirements
  assume 2 mW at 800 MHz.
* The design has 58,709 cells in all levels against the first estimate of
  201,000. The planned size is corrected to the trial synthesis.
