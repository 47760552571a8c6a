# Mapocho-AGG

Mapocho-AGG is the in-network reduction engine of one quadrant of a collective
switch ASIC. It takes BF16 contributions as a stream of 512-bit flits, adds
the contributions of each group in FP32 slot by slot, and sends the BF16 sum
on when the last member of the group has contributed, at one flit per cycle
(410 Gb/s) at 800 MHz. It is built in ASAP7 as eight identical hardened slices
(`agg_slice`, eight 1R1W register-file macros each) in one column under the
top `agg_engine`, which keeps the slot state, the group masks and the node of
the configuration ring.

<img src="doc/images/agg_engine_placed.png" alt="agg_engine placed" height="360">

The design is **not signed off**. `agg_slice` has passed its whole sign-off
(SIGNOFF PASS, run R04). `agg_engine` is placed at 1.25 ns from committed
scripts; its clock tree, routing, GDS and whole sign-off are still open, and
its mutant score stands in `signoff/pending`.

## Targets and results

Each figure names the run that made it (records in `runs/`) and the commit
of its files.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, placed, slice | 1.25 ns, WNS no worse than -62 ps | +70.6 ps | R02, a8d73df |
| Core clock at SS, placed, engine | 1.25 ns, WNS no worse than -62 ps | +178.2 ps | R03, 1484b3e |
| Throughput | 1.0 flit per cycle | 1.000 | engine bench `+test=workload`, 99a8b6a |
| Latency, slice port to port | at most 7 cycles | 6 | slice bench `+test=workload` |
| Latency, engine pin to pin | at most 14 cycles | 11 | engine bench `+test=workload`, 99a8b6a |
| Slice outline | about 2.5 to 1, 53% | 2.51 to 1, 53.4% at floorplan, 56.8% placed | R02, a8d73df |
| Channels between slices | at most 12 um | 8.67 um | R03, 1484b3e |
| SLVT share | at most 32% | 0% at both levels | R02, R03 |
| Cells, slice / engine's own | 46,000 / 34,000 settings (x1.5) | 5,704 / 12,936 | R01, a8a7f85 |
| Slice sign-off (timing, routing, DRC, LVS, IR) | every limit | SIGNOFF PASS, setup +54.2 ps, hold +10.3 ps, IR 0.30% | R04, 47ffc60 |
| Engine routing, IR drop, DRC, LVS | limits of the specification | not landed yet | |

## Status

Closed: the specification, interface specification and review table
(`doc/`), the protocol models (`make model`), the reference model, the RTL of
both levels, both testbenches, the constraints of both modes, synthesis and
placement of both levels with scan chains and clock gates, equivalence of the
placed slice and the synthesized engine with the RTL.

Also closed: the slice's clock tree, routing, GDS and whole sign-off.

Open: the engine's clock tree, routing, GDS and whole sign-off, the hand-off
views, flat timing across both levels, the engine's mutant score (25 of 30,
in `signoff/pending`), RTL freeze.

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
| `make sim` | Both benches in the four-state simulator |
| `make model` | The reference model's test and both protocol models (needs rumur) |
| `make dft` | Scan shift through every chain and the four-state reset check of both levels |

`make test` runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the slice through placement with the checks of its constraints,
macros, supplies, floorplan and scan, equivalence of the placed slice and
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
