# Mapocho-AGG

Mapocho-AGG is the in-network reduction engine of one quadrant of a collective
switch ASIC. It takes BF16 contributions as a stream of 512-bit flits, adds
the contributions of each group in FP32 slot by slot, and sends the BF16 sum
on when the last member of the group has contributed, at one flit per cycle
(461 Gb/s) at 900 MHz. It is built in ASAP7 as eight identical hardened slices
(`agg_slice`, eight 1R1W register-file macros each) in one column under the
top `agg_engine`, which keeps the slot state, the group masks and the node of
the configuration ring.

The same RTL also builds a derivative with 48 slots in flight in place of
32, for chips that run more reductions at once: `agg_engine48` with eight
`agg_slice48` slices of twelve macros each, at the same 900 MHz grade. Its
slices grow east in the product's column, so its engine is 210.6 by
533.52 um against the product's 164.376 by 533.52 um, with every product
pin at its product height (specification section 13, integration notes
section 11).

<img src="doc/images/agg_engine_small.png" alt="agg_engine placed, cells by unit" height="400"> <img src="doc/images/agg_engine48_small.png" alt="agg_engine48 placed, cells by unit" height="400">

Release 2.2, commit 80179ae, adds the 48-slot derivative, with SIGNOFF PASS
under `--release` at all four levels (run R33). One project target of the
derivative is missed: 6 of its engine's 100 worst setup paths pass an
ingress hold pad, and the item stands in `signoff/pending`. Every RTL change of the derivative is
switched by `NUM_SLOTS`, and the product's synthesized netlists and routed
DEFs equal release 2.1's byte for byte (`make release-21`). The derivative
keeps the product's pipelines, latencies, clocks, modes, port budgets and
targets. Its slice has six banks of two macros and a 6 to 1 read, its slot
state 1,632 flops read through a 48 to 1 multiplexer, and a head with a
slot of 48 to 63 is dropped and counted as out of range alone (runs R31 and
R32).

Release 2.1 is the 900 MHz speed grade of the product, commit 5842316,
signed off at both levels (run R30). It keeps release 2.0's RTL,
constraints, limits, bench and slice layout, and lays out the engine again
with its ingress hold cells on the branches that need them, so that none
of the engine's 100 worst setup paths passes a hold cell (runs R29 and
R30).

Release 2.0 (commit e47c05f, run R28) was the first 900 MHz release, with
the same RTL and slice. Release 1.4 (commit ea06a37) stays the 800 MHz
release, signed off at both levels (run R24).

| Release | Commit | What changed |
|---|---|---|
| 1.0 | 12ca0c6 | Slice outline at 53% of the placed design, balanced scan chains, standalone hand-off views, flat timing with the per-instance report (runs R09 to R13) |
| 1.1 | cb82a4c | Spare cell groups in both levels with their check, shift-mode flat timing of every register, the bench of four engines in CI, pictures by unit, less global route overflow (runs R14 to R17) |
| 1.2 | 6031e33 | Read-and-clear counter view and revision register by a metal-only ECO of release 1.1's routed engine, with 16 spare cells (runs R18 to R20) |
| 1.3 | 97388c2 | Hold margins from correlation, ingress clock gates led, setup then hold repair, revision register on tie cells, spare groups at the register map (runs R21 to R23) |
| 1.4 | ea06a37 | Every output's value in every cycle and after each reset specified and judged by both benches, every mutant of the draws of record caught, layouts unchanged (run R24) |
| 2.0 | e47c05f | 900 MHz grade: core clock 1.111 ns, register-file pin access, engine grid for 900 MHz, hold ECO on the routed engine (layouts of 28811ca), the bench's clock phase from the simulated edges (runs R25 to R28) |
| 2.1 | 5842316 | Engine's ingress hold cells on their own branches and sized on the routed extraction, none on the 100 worst setup paths, setup +121.5 ps; RTL, bench, limits and slice of 2.0 (runs R29 and R30) |
| 2.2 | 80179ae | The 48-slot derivative `agg_slice48` and `agg_engine48` from the same RTL, signed off at its two levels beside the unchanged product, with its slice bench, the slot range bench and hand-off views under its own names; 6 of its engine's 100 worst setup paths pass an ingress pad (runs R31 to R33) |

Each release is rebuilt from its own commit with its own limits and bench.
Release 2.2 is rebuilt with `git checkout 80179ae && make signoff`, which
builds and signs off both products, with the lock of the 900 MHz grade and
the derivative beside the clone or none. Release 2.1 is rebuilt with
`git checkout 5842316 && make signoff` and release 2.0 with `git checkout
e47c05f && make signoff`, which build the 32-slot product alone. Their
commits hold no limits of the derivative, so the lock beside the clone must
be the 900 MHz lock without `agg_slice48.limits.toml` and
`agg_engine48.limits.toml`, or none. Release 1.4's limits and bench are
those of its commit (1.25 ns, with the bench that counts five ring edges to
a repeat of both clocks), so it is rebuilt with `git checkout ea06a37 &&
make signoff` and no lock beside the clone, or with a lock made of that
commit's own `signoff/*.limits.toml` and `tb/`: the 900 MHz lock would fail
its lock check. `git checkout 97388c2 && make signoff` rebuilds release 1.3,
`git checkout 6031e33 && make signoff` release 1.2, and `git checkout
cb82a4c && make signoff` release 1.1. This release still rebuilds release
1.1 with `make base`, because the check of room for a second register map
change reads the nets of release 1.1's engine, on which release 1.2's patch
was made.

## Targets and results

The measured figures of the product come from its release run R30 on a
fresh clone of 5842316, whose layouts release 2.2 keeps, and those of the
48-slot derivative from the release run R33 and the project's checks on its
layouts (runs R32 and R33). Release 2.0's figures are in run R28 and release
1.4's at 800 MHz in run R24. Records are in `runs/`, and the runs table
gives every run with its commit.

| Target | Limit at 900 MHz | Product, release 2.1 (run R30) | 48-slot derivative, release 2.2 (run R33) |
|---|---|---|---|
| Core clock at SS, slice | 1.111 ns (1.25 ns in 1.4), 5% OCV, 40 ps uncertainty | setup +67.0 ps, hold +3.6 ps at FF | setup +38.5 ps, hold +4.1 ps at FF |
| Core clock at SS, engine | 1.111 ns, both modes; setup at least +100 ps from 2.1 | setup +121.5 ps, hold +3.2 ps at FF | setup +115.9 ps, hold +7.9 ps at FF |
| Sign-off verdict under `--release` | SIGNOFF PASS at every level | PASS at both levels | PASS at both levels |
| Engine's worst setup paths | none of the 100 worst at SS through a hold cell | 0 of 100 (+121.5 to +288.8 ps) | 6 of 100 through the pad of `in_last` (+115.9 to +263.7 ps, **missed**) |
| Engine hold cells | ingress at most 530 in the product; reported by class | 1,505 (111.1 um2), 529 at the ingress (47.4 um2) | 1,757 (137.7 um2), 548 at the ingress (48.6 um2) |
| Slice hold cells | reported | 157 | 218 |
| Flat timing, both levels, SS and FF, both modes | every instance's boundary slack non-negative, one constraint set, every register clocked | worst boundary setup +273.7 ps, hold +8.0 ps, 0 untimed registers; whole design +62.6 ps at SS | worst boundary setup +275.2 ps, hold +11.8 ps, 0 untimed registers; whole design +35.1 ps at SS |
| Clock spread between slices | below 15 ps | 4.1 ps at the pins, 4.3 ps between register means (SS) | 1.5 ps and 1.5 ps |
| Throughput | 1.0 flit per cycle | 1.000 (461 Gb/s) | 1.000 (461 Gb/s) |
| Latency, slice port to port | at most 7 cycles | 6 | 6 |
| Latency, engine pin to pin | at most 14 cycles | 11 | 11 |
| Slice outline | product: about 2.5 to 1, 53% utilization, die 6,650 to 7,300 um2; derivative: the product's height, 53%, die 9,000 to 10,400 um2 | 2.49 to 1, 53% placed, 6,911 um2 | 3.42 to 1 at the core, 52.8% routed, 174.204 by 54.0 um, 9,407 um2 |
| Engine outline | -- | 164.376 by 533.52 um | 210.6 by 533.52 um, every product pin at its product height |
| Channels between slices | at most 12 um | 10.8 um | 10.8 um |
| SLVT share | at most 32% | 0% at both levels | 0% at both levels |
| Static IR drop | slice 0.5%, engine 2.5%, 3% in all | slice 0.29%, engine 2.03% (VSS; VDD 1.51%), 2.32% in all | slice 0.48% (VDD; VSS 0.25%), engine 2.12% (VSS; VDD 1.70%), 2.60% in all |
| Power at TT (estimate) | plan: 75 and 610 mW for the derivative | slice 62.8 mW, engine 510.2 mW with its slices | slice 92.0 mW, engine 744.0 mW with its slices |
| Router violations, DRC | none | 0 and 0 at both levels | 0 and 0 at both levels |
| Spare cells | 1 to 2% of the cells, every logic cell within 25 um of a group; room for two changes of release 1.2's size at the register map (product) | 14 groups, 1.73%, 23.3 um (slice); 47 groups, 1.88%, 22.8 um (engine); release 1.2's patch assigned twice | 16 groups, 1.88%, 21.1 um (slice); 53 groups, 1.82%, 22.8 um (engine) |
| Mutants | 26 of 30, and 70% of the control set | 30 of 30 and 20 of 20 at both levels | 30 of 30 and 20 of 20 at both levels |
| Coverage, lines and branches | 90% | 100% at both levels | 100% at both levels |
| Cells, slice / engine's own | product 12,000 / 26,000 settings, derivative 13,000 / 32,000 (x1.5) | 5,732 / 13,237 at synthesis | 5,855 / 15,429 (sign-off's count; 5,867 / 15,753 at the first synthesis, run R31) |

Power and IR drop rest on the register-file macro's typical-only view, so
both are estimates.

## Status

Closed: the specification, interface specification, integration notes and
review table (`doc/`), the protocol models (`make model`), the reference
model, the RTL of both levels, the value of every output in every cycle and
after each reset with both testbenches judging it in every cycle, the
bench of two engines in series, mutants and coverage in CI, the constraints of both modes, synthesis, scan, clock trees,
routing and GDS of both levels, the hand-off views with a standalone SDC per
level and mode (`make views`, `make views-check`), spare cell groups in both
levels with their check, the revision register on tie cells of its own,
flat timing across both levels in both modes with every register clocked,
the per-instance hand-off report and the port arrival table, the scan shift
and four-state reset checks on the routed netlists, the hold budget with its
review, the class tables, the correlation of the flow's hold timing with
sign-off's and the check of the worst setup paths (`make hold-classes`,
`make hold-correlation`, `make register-arrivals`, `make
worst-setup-paths`), the setup path classes of the trial and of the routed
levels (`make setup-classes`, runs R28 and R30), the ingress branch table
(`make ingress-branches`), the engine's ingress hold cells on their own
branches with none on the 100 worst setup paths (runs R29 and R30), the
bench of four engines at 1.111 ns in CI, and the whole sign-off of both
levels at their release bars at 1.111 ns (run R30).

Closed for the 48-slot derivative (runs R31 to R33): its specification
sections, the RTL switched by `NUM_SLOTS` with the product's netlists and
routed DEFs unchanged, the reference model at 48 slots, the locked engine,
series and four-engine benches at 48 slots, a slice bench of its own, the
slot range bench in RTL and on netlists with its failing copies, the
outline at 53% with 7.63 um pin channels, the full flow and hand-off views
of both levels under their own names, and the whole sign-off of both
levels at their release bars beside the product.

Open or weak:

- The locked slice bench cannot serve 48 slots, because it fixes eight
  macros and a two-bit bank field. The derivative's slice is judged by a
  bench of its own, written from the specification, and the locked engine
  bench covers the slices of the 48-slot engine. The derivative's RTL and
  build netlists keep the module names `agg_slice` and `agg_engine`, which
  the locked benches instantiate; only its hand-off views carry the names
  `agg_slice48` and `agg_engine48`.
- The slot range bench counts toward coverage and mutants of
  `agg_engine48` as an extra bench, which a release run leaves out; the
  locked engine bench sends only one head out of range (slot 48), with no
  aliased state.
- The interface specification (section 8.5) leaves the register file's
  rows undefined after a core reset, while the specification (section 3.8)
  keeps them. The derivative's slice bench follows the specification, and
  the two documents are not yet reconciled.
- The derivative's slice drop reads 0.48% on VDD against its share of
  0.5%, since its M6 straps were doubled for the engine's share (run R32).
- The derivative's engine repairs slews a second time at global routing
  with the case analysis of `scan_en` lifted, because the flow's timer saw
  no slew on the constant scan enable tree that sign-off judges (run R32).
  The product's engine is built without that step, as in release 2.1.

- The ingress hold cells are grown at global routing on estimates that
  clock the ingress registers up to 29 ps later than extraction, and the
  routed ECO sizes them again. The flow's own hold correlation at the
  ingress is therefore not measured, and over the other classes its
  largest optimism below 15 ps is 11.3 ps at a scan input, above the 9 ps
  margin, which the routed ECO holds at +3.4 ps (run R30). One `in_data`
  bit keeps two hold cells, and the tightest ingress endpoint reads +7.8 ps
  at FF in sign-off.
- The `in_data` registers of T0 are clocked 30.4 to 2.0 ps before the mean
  of the engine's registers at FF, and the latest register of the T0 to T3
  and T11 groups 12.2 ps after it (run R30).
- The class table counts the ingress pads as hold cells from the commit
  after 5842316; that commit's `make hold-classes` leaves them out.
- Global routing of the engine ends with 1 gcell edge over the share of
  tracks that the flow gives it; the detailed router clears it with no
  violation and DRC passes (run R26).
- The slice's `rsp_` minimum output delay of 0.00 ns does not cover the
  engine's -0.036 ns, and the port arrival table flags the `core_rst_n`
  and scan port bounds, with `scan_out` in shift too. Every flagged
  boundary has positive flat slack, and the budgets keep their single
  revision (runs R07, R12 and R16).
- Flat timing and the view check read the kit's clock gate libraries
  without their arc conditions, because the open timer drops the gate's
  rising arc once `scan_en` is held at 1 (run R16).
- A probe draw of mutants with `--seed 5`, outside the sign-off of record,
  leaves three survivors that no test from the specification can catch
  (run R24): at the slice, bit 3 of the augend's fraction in the NaN test of
  lane 2 (`rtl/agg_fp32_align.sv`), since the only NaN that reaches the
  augend is 0x7FC00000; at the engine, `limit[2]` of the adder's shift
  (`rtl/agg_fp32_add.sv`), which is redundant because a nonzero sum has its
  leading one at bit 2 or above, and the test enable of `u_slice_7`'s S4
  clock gate stuck at 1, whose extra loads never reach R with the engine's
  reset of 17 edges or more (the slice bench catches the same change with
  short resets).
- The patch search of the ECO is a heuristic on random patterns and
  patterns copied near the change; only sign-off's equivalence proves its
  result (run R19). The check of room for a second change lays release
  1.2's patch on nets chosen by value, four of them the nearest rather than
  an equal one (run R21).
- The engine bench infers the handshake phase of each reset from its
  timing. The phases are the levels of the crossing's internal request and
  acknowledge, which reach no port, and the bench may not reach inside the
  design, so it judges each trial's outcome against the phase that the
  reset's offset from the access gives (run R24). The ring master's bookkeeping of lost counts (review rows R27
  to R30) belongs to the chip and is not tested here.
- Power and IR drop are estimates. Each macro counts at its Liberty power
  plus the 2.25 mW of the limits at 900 MHz, where the requirements assume
  2 mW at 800 MHz.
- The design has 58,709 cells in all levels against the first estimate of
  201,000. The planned size is corrected to the trial synthesis.
- The ring of four engines is simulated at three phases of the ring clock
  against the core clock, in the simulator only, and is not timed.
- The core clock of 1.111 ns is simulated at 1.112 ns, since the
  simulator's 1 ps step rounds each half period (run R28).

## Using it

The project needs the installed `signoff` command (the sign-off of record:
only its SIGNOFF PASS signs a level off), OpenROAD-flow-scripts with the
ASAP7 platform, OpenROAD, KLayout, Verilator and Python 3, and the
synthesis, place-and-route, simulation and equivalence tools named in
[`tools/README.rst`](tools/README.rst), which also says which tool runs each
step.

| Command | What it does |
|---|---|
| `make test` | The test command of CI (below) |
| `make SLOTS=48 TARGET` | Any target below on the 48-slot derivative, `agg_slice48` and `agg_engine48`, in build folders of their own |
| `make slice-place`, `make engine-place` | Synthesis and layout of each level through detailed placement |
| `make views` | Both levels to GDS and their hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF a corner, a standalone SDC a mode) in `build/views/` |
| `make views-check` | Each level's views timed in a fresh OpenROAD session outside the checkout |
| `make signoff` | For each product, `make views` (the slice and the engine), then the sign-off command with `--release` on the slice and then the engine, the check of the engine's 100 worst setup paths, the floorplan, scan and spare targets on the routed layouts, the scan and reset simulations, flat timing and the view check; for the product also the room for a second register map change and `make release-21`, for the derivative the slot range bench on its netlists; fails if any of them fails |
| `make release-21` | The 32-slot product's synthesized netlists and routed DEFs against release 2.1's, byte for byte |
| `make SLOTS=48 handoff` | The derivative's hand-off views under the names `agg_slice48` and `agg_engine48` in `build/handoff/` |
| `make sim48`, `make sim-range48`, `make sim-range48-bad`, `make sim-range48-gates` | The locked engine, series and four-engine benches at 48 slots; the slot range bench in both simulators, on three copies of the slot state whose range check loses its priority (each must fail), and on the derivative's synthesized netlists |
| `make flat` | Flat timing of both routed levels at SS and FF in both modes, with the per-instance hand-off report `build/flat/handoff.txt` |
| `make port-arrivals` | Every slice port's arrival in flat timing beside its first and second budget |
| `make sim` | Both benches, and the benches of two and of four engines with their ring nodes in series, in the four-state simulator at 1.111 ns (`SIM_PERIOD_NS=1.25` for the 800 MHz grade) |
| `make sim-ring-four-refused`, `make sim-length-late` | The start check of the bench of four engines refusing a ring phase on a core edge, and the `length` run failing on a read-and-clear one core edge late |
| `make model` | The reference model's test and both protocol models (needs rumur) |
| `make dft` | Scan shift through every chain and the four-state reset check of both levels |
| `make final-checks` | Floorplan and scan targets, bump sources and spare groups of both routed levels |
| `make slice-picture`, `engine-picture` and their `-routed-picture` twins | Layout pictures with the cells coloured by unit, in `doc/images/` |
| `make base` | Release 1.1 from commit cb82a4c in `build/base/`, checked against run R17's routed DEFs, for `make eco-second` |
| `make eco-patch` | A register map patch from a new netlist and the routed base (this release's engine unless `ECO_BASE_RESULTS` names another), mapped and assigned to spares (`build/eco/assignment.txt`) |
| `make eco-second` | Release 1.2's register map patch laid on the routed engine and assigned to its spares twice, both within reach |
| `make eco` | The metal-only ECO route of the base engine, its GDS and hand-off views in `build/views/agg_engine_eco/` |
| `make eco-paths`, `make engine-patch-picture` | The worst path through each used spare at SS and FF, and a picture of the patch area |
| `make hold-classes`, `make hold-correlation` | Hold, upsized and repair cells by path class with area and TT power, and the flow's hold slack against sign-off's by class, from a sign-off run's outputs (`HOLD_SIGNOFF`) |
| `make setup-classes` | Every endpoint's worst setup path at SS of both levels by path class, on the placed databases (with `SETUP_VIEW=signoff` on sign-off's layouts and parasitics) |
| `make register-arrivals`, `make worst-setup-paths` | Clock arrivals of the port and pipeline registers at FF, and the check that no hold cell lies on the engine's 100 worst setup paths at SS |
| `make ingress-branches` | Every endpoint of each `in_` port with its FF hold, SS setup and the hold cells on its paths, from a sign-off run's outputs |

To rebuild the release, clone it, leave `build/` empty (or link it to a
folder of your own), place the locked limits beside the clone if
the lock is to be compared, and run `make signoff`. On 8 threads of a
15-core machine it took 101 min 6 s for both products (run R33), with
SIGNOFF PASS at all four levels and every step passed except the
derivative's check of its engine's 100 worst setup paths.

`make test` runs `signoff run --only lock,design,bench,coverage,mutants` at the
four levels, the benches of two and of four engines in series, the refused ring
phase and the late read-and-clear, the slice through placement with the checks of its constraints,
macros, supplies, floorplan, scan and spare groups and on to its routed views, from which
the engine is built, equivalence of the placed slice and
the synthesized engine with the RTL, `signoff run --early` at both levels,
the engine through placement with its floorplan and spare checks, the scan and reset
simulations, an elaboration of the RTL at 24 and 48 slots, and for the
derivative the slice through placement with its floorplan, placement and
spare checks, `signoff run --early` at both of its levels, and the slot
range bench with its three failing copies.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module a file |
| `tb/` | Testbenches and the project's model of the register-file macro |
| `model/` | Reference model and the Murphi protocol models |
| `doc/` | Specification, interface specification, integration notes, design review table |
| `constraints/` | SDC of each level and mode |
| `flow/` | Layout settings and hook scripts of each level |
| `scripts/` | The project's own checks and pictures |
| `signoff/` | Sign-off configurations, locked limits and pending items |
| `runs/` | Runs table and records |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
