# Mapocho-AGG

Mapocho-AGG is the in-network reduction engine of one quadrant of a collective
switch ASIC. It takes BF16 contributions as a stream of 512-bit flits, adds
the contributions of each group in FP32 slot by slot, and sends the BF16 sum
on when the last member of the group has contributed, at one flit per cycle
(461 Gb/s) at 900 MHz. It is built in ASAP7 as eight identical hardened slices
(`agg_slice`, eight 1R1W register-file macros each) in one column under the
top `agg_engine`, which keeps the slot state, the group masks and the node of
the configuration ring.

The same RTL, switched by `NUM_SLOTS`, also builds a derivative with 48 slots
in flight for chips that run more reductions at once: `agg_engine48` with
eight `agg_slice48` slices of twelve macros each, at the product's clocks,
latencies and port budgets. Its slices grow east in the product's column, so
its engine is 210.6 by 533.52 um against 164.376 by 533.52 um, with every
product pin at its product height (Mapocho-AGG Engine Specification,
section 13, and Mapocho-AGG Integration Notes, section 11).

<img src="doc/images/agg_engine_small.png" alt="agg_engine placed, cells by unit" height="400">

Release 2.3, commit 6c20c02, signs off both products: SIGNOFF PASS under
`--release` at all four levels, and every project step of `make signoff`
passed (run R35). It completes the derivative of release 2.2, whose
engine now clocks its ingress flow control registers ahead of the mean so
that no hold pad lies on its 100 worst setup paths. Every release, its
rebuild, all commands and the full open list are given in
[Mapocho-AGG Releases](doc/releases.rst).

## Targets and results

The targets at 900 MHz are listed below against each product's release run.
The product's figures come from run R30 on commit 5842316, whose layouts
release 2.3 keeps, and the derivative's from run R35.

| Target | Limit | Product, 2.1 layouts (R30) | Derivative, 2.3 (R35) |
|---|---|---|---|
| Slice setup at SS, hold at FF | 1.111 ns, 5% OCV, 40 ps uncertainty | +67.0 ps, +3.6 ps | +38.5 ps, +4.1 ps |
| Engine setup at SS, hold at FF | 1.111 ns, setup at least +100 ps | +121.5 ps, +3.2 ps | +128.2 ps, +7.5 ps |
| Sign-off under `--release` | SIGNOFF PASS at every level | PASS, both levels | PASS, both levels |
| Engine's 100 worst setup paths at SS | none through a hold cell | 0 | 0 |
| Engine's ingress hold cells | at most 530 (product), 548 (derivative) | 529 of 1,505 | 528 of 1,815 |
| Flat timing, SS and FF, both modes | every boundary non-negative, one constraint set, every register clocked | setup +273.7 ps, hold +8.0 ps, 0 untimed | +265.1 ps, +11.9 ps, 0 untimed |
| Clock spread between slices | below 15 ps | 4.1 ps | 1.7 ps |
| Throughput | 1.0 flit per cycle | 1.000 | 1.000 |
| Latency, slice and engine | at most 7 and 14 cycles | 6 and 11 | 6 and 11 |
| Slice outline | about 2.5 to 1 (derivative: product's height), 53% | 2.49 to 1, 53%, 6,911 um2 | 3.42 to 1, 52.8%, 9,407 um2 |
| Channels between slices | at most 12 um | 10.8 um | 10.8 um |
| SLVT share | at most 32% | 0% | 0% |
| Static IR drop, slice, engine, sum | 0.5%, 2.5%, 3% | 0.29%, 2.03%, 2.32% | 0.48%, 2.12%, 2.60% |
| Power at TT, slice and engine | derivative's plan 75 and 610 mW | 62.8 and 510.2 mW | 92.0 and 744.0 mW |
| Router violations, DRC | none | 0, 0 | 0, 0 |
| Spare cells, slice and engine | 1 to 2%, each logic cell within 25 um | 1.73% and 1.88%, within 23.3 um | 1.88% and 1.82%, within 23.8 um |
| Mutants, coverage | 26 of 30 and 70% of the control set, 90% | 30 of 30, 20 of 20, 100% | 30 of 30, 20 of 20, 100% |
| Cells, slice and engine's own | 12,000 and 26,000 (derivative 13,000 and 32,000) | 5,732 and 13,237 | 5,855 and 15,429 |

Power and IR drop rest on the register-file macro's typical-only view, so
both are estimates.

## Status

The status is that of commit 6c20c02. Its figures come from run R35, and
those of the product's layouts from run R30 on commit 5842316.

Closed:

- the specifications, integration notes, review table, reference model and
  protocol models
- the RTL and benches of both products, with the mutants of record caught
  and 100% coverage
- synthesis, scan, layout, GDS and hand-off views of all four levels
- flat timing across both levels, scan shift and the four-state reset check
- SIGNOFF PASS under `--release` at all four levels, with every project
  step passed (run R35)
- no hold cell on the 100 worst setup paths of either engine (runs R34
  and R35)
- the register file's rows after a core reset, stated once in the
  specification and read back by the derivative's slice bench

Open or weak, each given in full in Mapocho-AGG Releases, section 7:

- the locked slice bench cannot serve 48 slots, so the derivative's slice
  has a bench of its own
- the locked product slice bench does not check the row that a request
  six edges ahead of a core reset writes
- the derivative's slice drop reads 0.48% on VDD against its 0.5% share
  (run R32)
- the flow's hold correlation at the ingress is not measured (run R30)
- the slice's `rsp_` minimum output delay does not cover the engine's
  -0.036 ns (runs R07, R12 and R16)
- a probe draw of mutants leaves three survivors (run R24)
- power and IR drop are estimates, and the ring of four engines is
  simulated but not timed

## Test, sign-off and rebuild

The project needs the installed `signoff` command (the sign-off of record:
only its SIGNOFF PASS signs a level off), OpenROAD-flow-scripts with the
ASAP7 platform, OpenROAD, KLayout, Verilator and Python 3, and the
synthesis, place-and-route, simulation and equivalence tools named in
[`tools/README.rst`](tools/README.rst), which also says which tool runs each
step.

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

`make signoff` builds both products to GDS and hand-off views, runs the
sign-off command with `--release` on each slice and engine, and then the
project's checks of the layouts, flat timing and the views. It fails if any
step fails. `make SLOTS=48 TARGET` runs a target on the derivative.

To rebuild release 2.3, clone commit 6c20c02, leave `build/` empty (or link
it to a folder of your own), place the locked limits beside the clone if
the lock is to be compared, and run `make signoff`. On 8 threads of a
15-core machine it took 98 min 56 s for both products (run R35).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module a file |
| `tb/` | Testbenches and the model of the register-file macro |
| `model/` | Reference model and Murphi protocol models |
| `doc/` | Specifications, integration notes, review table, releases |
| `constraints/` | SDC of each level and mode |
| `flow/` | Layout settings and hook scripts |
| `scripts/` | The project's own checks and pictures |
| `signoff/` | Sign-off configurations and locked limits |
| `runs/` | Runs table and records |
| `tools/` | All that names the synthesis, layout, simulation and equivalence tools |
