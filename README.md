# Mapocho-AGG

Mapocho-AGG is the in-network reduction engine of one quadrant of a collective
switch ASIC. It takes BF16 contributions as a stream of 512-bit flits, adds
the contributions of each group in FP32 slot by slot, and sends the BF16 sum
on when the last member of the group has contributed, at one flit per cycle
(410 Gb/s) at 800 MHz. It is built in ASAP7 as eight identical hardened slices
(`agg_slice`, eight 1R1W register-file macros each) in one column under the
top `agg_engine`, which keeps the slot state, the group masks and the node of
the configuration ring.

<img src="doc/images/agg_engine_small.png" alt="agg_engine placed, cells by unit" height="400">

Release 1.1 is commit cb82a4c. `make signoff` on a fresh clone of it, with
`build/` empty and the locked limits beside the clone, rebuilt both levels
to GDS and their hand-off views, gave SIGNOFF PASS under `--release` at
`agg_slice` and then at `agg_engine`, in both modes and with the lock
compared, and passed every check of the project's own (run R17). The RTL is
frozen at commit a8a7f85.

| Release | Commit | What changed |
|---|---|---|
| 1.0 | 12ca0c6 | Slice outline at 53% of the placed design, balanced scan chains, standalone hand-off views, flat timing with the per-instance report (runs R09 to R13) |
| 1.1 | cb82a4c | Spare cell groups in both levels with their check, shift-mode flat timing of every register, the bench of four engines in CI, pictures by unit, less global route overflow (runs R14 to R17) |

## Targets and results

The measured figures are those of the release run R17 on commit cb82a4c,
which built the layouts of runs R14 to R16 again with the same figures.
Records are in `runs/`, and the runs table gives every run with its
commit.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, slice | 1.25 ns, 5% OCV, 40 ps uncertainty | setup +44.9 ps, hold +7.3 ps at FF | R17, cb82a4c |
| Core clock at SS, engine | 1.25 ns, 5% OCV, 40 ps uncertainty | setup +37.1 ps, hold +8.7 ps at FF | R17, cb82a4c |
| Flat timing, both levels, SS and FF, both modes | every instance's boundary slack non-negative, one constraint set, every register clocked | worst boundary setup +286.9 ps, hold +14.7 ps, 0 untimed registers | R17, cb82a4c |
| Clock spread between slices | below 15 ps | 3.7 ps at the pins, 3.9 ps between register means (SS) | R17, cb82a4c |
| Throughput | 1.0 flit per cycle | 1.000 | R17, cb82a4c (engine bench `+test=workload`) |
| Latency, slice port to port | at most 7 cycles | 6 | R17, cb82a4c (slice bench) |
| Latency, engine pin to pin | at most 14 cycles | 11 | R17, cb82a4c (engine bench) |
| Slice outline | about 2.5 to 1, 53% utilization, die 6,650 to 6,950 um2 | 2.49 to 1, 52.6% placed and 53.6% routed, 6,911 um2 | R17, cb82a4c |
| Channels between slices | at most 12 um | 10.8 um | R17, cb82a4c |
| Scan chains 0 to 7 of the engine | within 5% of their mean | 1,700 flops each | R17, cb82a4c |
| SLVT share | at most 32% | 0% at both levels | R17, cb82a4c |
| Static IR drop | slice 0.5%, engine 2.5%, 3% in all | slice 0.26%, engine 2.31%, 2.57% in all | R17, cb82a4c |
| Power at TT (estimate) | -- | slice 56.1 mW, engine 456.1 mW with its slices | R17, cb82a4c |
| Router violations, DRC | none | 0 and 0 at both levels | R17, cb82a4c |
| Spare cells | 1 to 2% of the cells, every logic cell within 25 um of a group | 15 groups, 1.8%, 19.2 um (slice); 49 groups, 1.9%, 24.6 um (engine) | R17, cb82a4c |
| Mutants | 26 of 30, and 70% of the control set | slice 30 of 30 and 15 of 20, engine 29 of 30 and 20 of 20 | R17, cb82a4c |
| Coverage, lines and branches | 90% | 100% at both levels | R17, cb82a4c |
| Cells, slice / engine's own | 12,000 / 26,000 settings (x1.5) | 5,696 / 12,920 at synthesis | R17, cb82a4c |

Power and IR drop rest on the register-file macro's typical-only view, so
both are estimates.

## Status

Closed: the specification, interface specification, integration notes and
review table (`doc/`), the protocol models (`make model`), the reference
model, the RTL of both levels, both testbenches and the benches of two and
of four engines in series with mutants and coverage in CI, the constraints of both
modes, synthesis, scan, clock trees, routing and GDS of both levels, the
hand-off views with a standalone SDC per level and mode (`make views`,
`make views-check`), spare cell groups in both levels with their check,
flat timing across both levels in both modes with every register clocked,
the per-instance hand-off report and the port arrival table, the scan shift and four-state
reset checks on the routed netlists, and the whole sign-off of both levels
at its release bars.

Open or weak:

- Global routing ends with 1 gcell edge one track over at the slice, on
  the pin face of `g_macro[1]`, and 4 edges at the engine, at the mouth of
  the channel between `u_slice_3` and `u_slice_4`. The detailed router
  clears them with no violation, after one reroute of the nets around
  three macro pin violations at the slice, and DRC passes (run R15).
- The engine's setup slack fell from +135.1 ps to +37.1 ps with the
  spares. The worst path runs from `in_valid` through about 440 ps of hold
  buffers, which the layout adds for the ingress hold margin below; the
  cause of the larger repair was not traced (run R14).
- The flow's reference register for port delays differs from sign-off's at
  FF, so the engine's ingress inputs are repaired for hold with 25 ps more
  than their budget in layout (run R10).
- The slice's `rsp_` minimum output delay of 0.00 ns does not cover the
  engine's -0.036 ns, and the port arrival table flags the `core_rst_n`
  and scan port bounds, now with `scan_out` in shift too (39 of 112 rows).
  Every flagged boundary has positive flat slack, and the budgets keep
  their single revision (runs R07, R12 and R16).
- Flat timing and the view check read the kit's clock gate libraries
  without their arc conditions, because the open timer drops the gate's
  rising arc once `scan_en` is held at 1 (run R16).
- Five of the slice's 20 control mutants survive sign-off's bench: the
  reset terms of four clock gate enables and one bank's read enable. They
  change only which data registers and macros are clocked or read, which
  no port shows.
- The spare cells are placed and checked, but no fix with them is
  scripted.
- Power and IR drop are estimates. Each macro counts at its Liberty power
  plus the 2 mW of the limits, about 6.4 mW, where the requirements assume
  2 mW.
- The design has 58,452 cells in all levels against the first estimate of
  201,000. The planned size is corrected to the trial synthesis.
- The ring of four engines was simulated at the functional clocks with one
  phase between them, and not timed.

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
| `make views` | Both levels to GDS and their hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF a corner, a standalone SDC a mode) in `build/views/` |
| `make views-check` | Each level's views timed in a fresh OpenROAD session outside the checkout |
| `make signoff` | `make views`, then the sign-off command with `--release` on the slice and then the engine, the floorplan and scan targets on the routed layouts, the scan and reset simulations, flat timing and the view check; fails if any of them fails |
| `make flat` | Flat timing of both routed levels at SS and FF in both modes, with the per-instance hand-off report `build/flat/handoff.txt` |
| `make port-arrivals` | Every slice port's arrival in flat timing beside its first and second budget |
| `make sim` | Both benches, and the benches of two and of four engines with their ring nodes in series, in the four-state simulator |
| `make model` | The reference model's test and both protocol models (needs rumur) |
| `make dft` | Scan shift through every chain and the four-state reset check of both levels |
| `make final-checks` | Floorplan and scan targets, bump sources and spare groups of both routed levels |
| `make slice-picture`, `engine-picture` and their `-routed-picture` twins | Layout pictures with the cells coloured by unit, in `doc/images/` |

To rebuild the release, clone it, leave `build/` empty (or link it to a
folder of your own), place the locked limits beside the clone if the lock
is to be compared, and run `make signoff`. On 8 threads of a 15-core
machine it took 32 minutes and ended with `signoff: every step passed`
(run R17).

`make test` runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the benches of two and of four engines in series, the slice through placement with the checks of its constraints,
macros, supplies, floorplan, scan and spare groups and on to its routed views, from which
the engine is built, equivalence of the placed slice and
the synthesized engine with the RTL, `signoff run --early` at both levels,
the engine through placement with its floorplan and spare checks, the scan and reset
simulations, and an elaboration of the RTL at 24 and 48 slots.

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
