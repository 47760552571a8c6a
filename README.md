# Mapocho-AGG

Mapocho-AGG is the in-network reduction engine of one quadrant of a collective
switch ASIC. It takes BF16 contributions as a stream of 512-bit flits, adds
the contributions of each group in FP32 slot by slot, and sends the BF16 sum
on when the last member of the group has contributed, at one flit per cycle
(410 Gb/s) at 800 MHz. It is built in ASAP7 as eight identical hardened slices
(`agg_slice`, eight 1R1W register-file macros each) in one column under the
top `agg_engine`, which keeps the slot state, the group masks and the node of
the configuration ring.

<img src="doc/images/agg_engine_routed.png" alt="agg_engine routed" height="360">

Both levels are routed to GDS from committed scripts, and both gave SIGNOFF
PASS in their whole sign-off (run R08, commit 0c59720), with the project's
own checks (flat timing, scan shift, four-state reset, floorplan targets)
passing on the same layouts. `make signoff` on a fresh clone rebuilt both
levels and repeated both verdicts and every own check in 30 minutes (run
R08, commit 0c59720).

RTL freeze: the RTL is frozen at commit a8a7f85, the last commit that
changed `rtl/`. A later change of the RTL needs a reason from a report, a
review or a failing test.

## Targets and results

Each figure names the run that made it (records in `runs/`) and the commit
of its files.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, slice | 1.25 ns, 5% OCV, 40 ps uncertainty | setup +51.2 ps, hold +8.6 ps at FF | R08, 0c59720 |
| Core clock at SS, engine | 1.25 ns, 5% OCV, 40 ps uncertainty | setup +100.0 ps, hold +7.3 ps at FF | R08, 0c59720 |
| Flat timing, both levels, SS and FF, both modes | every boundary slack positive | worst boundary hold +14.4 ps, setup +338.9 ps; whole-design WNS +40.1 ps | R06, 0c59720 |
| Clock spread between slices | below 15 ps | 3.7 ps at the pins, 3.9 ps between register means (SS) | R06, 0c59720 |
| Throughput | 1.0 flit per cycle | 1.000 | engine bench `+test=workload` |
| Latency, slice port to port | at most 7 cycles | 6 | slice bench `+test=workload` |
| Latency, engine pin to pin | at most 14 cycles | 11 | engine bench `+test=workload` |
| Slice outline | about 2.5 to 1, 53% | 2.51 to 1, 57.7% routed | R08, 0c59720 |
| Global-route overflow | none | 0 gcell edges at both levels | R05, R07, 0c59720 |
| Channels between slices | at most 12 um | 10.83 um | R08, 0c59720 |
| SLVT share | at most 32% | 0% at both levels | R08, 0c59720 |
| Static IR drop | slice 0.5%, engine 2.5%, 3% in all | slice 0.26%, engine 2.47%, 2.73% in all | R08, 0c59720 |
| Power at TT (estimate) | -- | slice 56.1 mW, engine 455.5 mW with its slices | R08, 0c59720 |
| Mutants | 26 of 30 | slice 30 of 30, engine 29 of 30 | CI, 92bc351 |
| Coverage, lines and branches | 90% | 100% at both levels | CI, 92bc351 |
| Cells, slice / engine's own | 46,000 / 34,000 settings (x1.5) | 5,696 / 13,124 at synthesis | R08, 0c59720 |

Power and IR drop rest on the register-file macro's typical-only view, so
both are estimates.

## Status

Closed: the specification, interface specification and review table
(`doc/`), the protocol models (`make model`), the reference model, the RTL of
both levels, both testbenches with mutants and coverage in CI, the
constraints of both modes, synthesis, scan, clock trees, routing and GDS of
both levels, the hand-off views (`make views`), flat timing across both
levels, the scan shift and four-state reset checks on the routed netlists,
and the whole sign-off of both levels (SIGNOFF PASS, run R08).

Open or weak:

- The engine's IR drop of 2.47% is within 0.03 points of its 2.5% share
  (run R08).
- The engine's scan chains are uneven, 1,484 to 2,325 flops, because each
  takes the engine flops nearest its slice.
- Power and IR drop are estimates. Each macro counts at its Liberty power
  plus the 2 mW of the limits, about 6.4 mW, where the requirements assume
  2 mW (run R08).
- The design has 58,641 placed cells against the plan's estimate of
  201,000, from the RTL as written (run R01).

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
| `make slice-place`, `make engine-place` | Synthesis and layout of each level through detailed placement |
| `make views` | Both levels to GDS and their hand-off views (LEF, Liberty a corner, netlist, SPEF, SDC, GDS) in `build/views/` |
| `make signoff` | `make views`, then the sign-off command on the slice and the engine, the floorplan and scan targets on the routed layouts, the scan and reset simulations and flat timing; fails if any of them fails |
| `make flat` | Flat timing of both routed levels at SS and FF in both modes |
| `make sim` | Both benches, and the bench of two engines with their ring nodes in series, in the four-state simulator |
| `make model` | The reference model's test and both protocol models (needs rumur) |
| `make dft` | Scan shift through every chain and the four-state reset check of both levels |

`make test` runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the bench of two engines in series, the slice through placement with the checks of its constraints,
macros, supplies, floorplan and scan and on to its routed views, from which
the engine is built, equivalence of the placed slice and
the synthesized engine with the RTL, `signoff run --early` at both levels,
the engine through placement with its floorplan check, the scan and reset
simulations, and an elaboration of the RTL at 24 and 48 slots.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module a file |
| `tb/` | Testbenches and the project's model of the register-file macro |
| `model/` | Reference model and the Murphi protocol models |
| `doc/` | Specification, interface specification, design review table |
| `constraints/` | SDC of each level and mode |
| `flow/` | Layout settings and hook scripts of each level |
| `scripts/` | The project's own checks and pictures |
| `signoff/` | Sign-off configurations, locked limits and pending items |
| `runs/` | Runs table and records |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
