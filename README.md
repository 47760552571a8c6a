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

Release 1.2 is commit 6031e33. It is release 1.1 (commit cb82a4c) with
one change to the engine's register map, a read-and-clear view of the drop
counters at 0x20 to 0x24 and a revision register at 0x1F that reads 0x0102,
made through the metal layers alone with 16 of the spare cells that release
1.1 placed. Every cell of release 1.1, fill included, keeps its master and
place, and `agg_slice` does not change. `make signoff` on a fresh clone of
commit 6031e33, with `build/` empty and the locked limits beside the clone,
rebuilt release 1.1 from its commit with routed DEFs equal to run R17's, derived
and routed the patch, and gave SIGNOFF PASS under `--release` at `agg_slice`
and then at `agg_engine`, with the lock compared and the frozen check
passing with no cell added or moved, and passed every check of the
project's own (run R20). The RTL of release 1.1 is frozen at commit a8a7f85,
and release 1.2 changes only the register map (commit cefd972). The
commits after 6031e33 change only records and documents.

| Release | Commit | What changed |
|---|---|---|
| 1.0 | 12ca0c6 | Slice outline at 53% of the placed design, balanced scan chains, standalone hand-off views, flat timing with the per-instance report (runs R09 to R13) |
| 1.1 | cb82a4c | Spare cell groups in both levels with their check, shift-mode flat timing of every register, the bench of four engines in CI, pictures by unit, less global route overflow (runs R14 to R17) |
| 1.2 | 6031e33 | Read-and-clear counter view and revision register by a metal-only ECO of release 1.1's routed engine, with 16 spare cells (runs R18 to R20) |

Release 1.1 stays buildable: `make base` extracts commit cb82a4c into
`build/base/` with `git archive` and runs that tree's own flow there, and
`git checkout cb82a4c && make signoff` rebuilds and signs it off alone.

## Targets and results

The measured figures are those of the release run R20 on commit
6031e33, whose layouts are those of run R19: release 1.1's slice and the
ECO'd engine on release 1.1's base layers. Records are in `runs/`, and the
runs table gives every run with its commit.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, slice | 1.25 ns, 5% OCV, 40 ps uncertainty | setup +44.9 ps, hold +7.3 ps at FF | R20, 6031e33 |
| Core clock at SS, engine | 1.25 ns, 5% OCV, 40 ps uncertainty | setup +37.1 ps, hold +8.7 ps at FF; paths through the ECO's spares +167.8 ps and +37.1 ps | R20, 6031e33 |
| Flat timing, both levels, SS and FF, both modes | every instance's boundary slack non-negative, one constraint set, every register clocked | worst boundary setup +286.8 ps, hold +14.7 ps, 0 untimed registers | R20, 6031e33 |
| Clock spread between slices | below 15 ps | 3.7 ps at the pins, 3.9 ps between register means (SS) | R20, 6031e33 |
| Throughput | 1.0 flit per cycle | 1.000 | R20, 6031e33 (engine bench `+test=workload`) |
| Latency, slice port to port | at most 7 cycles | 6 | R20, 6031e33 (slice bench) |
| Latency, engine pin to pin | at most 14 cycles | 11 | R20, 6031e33 (engine bench) |
| Slice outline | about 2.5 to 1, 53% utilization, die 6,650 to 6,950 um2 | 2.49 to 1, 52.6% placed and 53.6% routed, 6,911 um2 | R17, cb82a4c |
| Channels between slices | at most 12 um | 10.8 um | R17, cb82a4c |
| Scan chains 0 to 7 of the engine | within 5% of their mean | 1,700 flops each | R20, 6031e33 |
| SLVT share | at most 32% | 0% at both levels | R20, 6031e33 |
| Static IR drop | slice 0.5%, engine 2.5%, 3% in all | slice 0.26%, engine 2.31%, 2.57% in all | R20, 6031e33 |
| Power at TT (estimate) | -- | slice 56.1 mW, engine 456.1 mW with its slices | R20, 6031e33 |
| Router violations, DRC | none | 0 and 0 at both levels | R20, 6031e33 |
| Metal-only change | no cell of release 1.1 added, removed, resized or moved | 0 of each, 42 nets rerouted on M1 to M7, 16 spares, longest new wire 24.0 um of 25 | R19 and R20 |
| Spare cells | 1 to 2% of the cells, every logic cell within 25 um of a group | 15 groups, 1.8%, 19.2 um (slice); 49 groups, 1.9%, 24.6 um (engine), 16 of its 490 logic spares used | R20, 6031e33 |
| Mutants | 26 of 30, and 70% of the control set | slice 30 of 30 and 16 of 20, engine 29 of 30 and 20 of 20 | R20, 6031e33 |
| Coverage, lines and branches | 90% | 100% at both levels | R20, 6031e33 |
| Cells, slice / engine's own | 12,000 / 26,000 settings (x1.5) | 5,696 / 12,996 at synthesis of the new RTL; the layout keeps release 1.1's 21,759 placed cells | R20, 6031e33 |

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
reset checks on the routed netlists, the release 1.2 register map change
with its review and benches, the rebuild of release 1.1 from its commit, the
scripted metal-only ECO of the engine on it (`make base`, `make eco-patch`,
`make eco`), and the whole sign-off of both levels at its release bars.

Open or weak:

- Global routing ends with 1 gcell edge one track over at the slice, on
  the pin face of `g_macro[1]`, and 4 edges at the engine, at the mouth of
  the channel between `u_slice_3` and `u_slice_4`. The detailed router
  clears them with no violation, after one reroute of the nets around
  three macro pin violations at the slice, and DRC passes (run R15).
- The engine's setup slack is +37.1 ps, down from +135.1 ps before the
  spares. Its worst path runs through about 440 ps of hold buffers that the
  ingress inputs carry for other endpoints. Run R18 traced them to the
  minimum input delay of 0 at the reference register's early arrival, the
  5% derate on both clock paths and the flow's 25 ps hold margin; the chip's
  real launch needs none of them. The fix moves base layers, so it waits
  for the next full-layer release (below).
- The slice's `rsp_` minimum output delay of 0.00 ns does not cover the
  engine's -0.036 ns, and the port arrival table flags the `core_rst_n`
  and scan port bounds, with `scan_out` in shift too. Every flagged
  boundary has positive flat slack, and the budgets keep their single
  revision (runs R07, R12 and R16).
- Flat timing and the view check read the kit's clock gate libraries
  without their arc conditions, because the open timer drops the gate's
  rising arc once `scan_en` is held at 1 (run R16).
- Four of the slice's 20 control mutants survive sign-off's bench (90, 95,
  99 and 104 of its draw). The bench now checks every macro read against
  the requests, which caught the fifth (bank 3's read enable). The four
  open a data register's clock gate more often or keep a value through
  reset, which changes only `rsp_data` while `rsp_valid` is low and the
  macros' write data while their write enable is low; the specification
  defines neither, so no check built from it can see them.
- The patch search of the ECO is a heuristic on random patterns and
  patterns copied near the change; only sign-off's equivalence proves its
  result. Its first search for the revision bits failed on other patterns
  and needed a second (run R19).
- The ECO used every NAND2, NOR2, AOI21 and OAI21 within 25 um of the
  register map: a second change there has no such spare within the plan's
  reach in release 1.2's layout (run R19). The layout of the next release
  has groups of its own there (below).
- The engine bench checks the same-edge increment of a read-and-clear below
  saturation only, and infers the handshake phase of each ring reset from
  its timing. Its read-and-clear "in the first cycle after a core reset" is
  the first access that the core takes after the reset, since the node
  answers core in reset until the ring side sees the release. The ring master's bookkeeping of lost counts (review rows R27
  to R30) belongs to the chip and is not tested here.
- Power and IR drop are estimates. Each macro counts at its Liberty power
  plus the 2 mW of the limits, about 6.4 mW, where the requirements assume
  2 mW.
- The design has 58,452 cells in all levels against the first estimate of
  201,000. The planned size is corrected to the trial synthesis.
- The ring of four engines is simulated at three phases of the ring clock
  against the core clock, in the simulator only, and not timed.

For the next full-layer release:

- Give the `in_` ports a minimum input delay that stands for the ingress
  arbiter's real launch and cut the flow's 25 ps ingress hold margin to the
  flow's own error, after the interface specification and the locked
  `in_*` limit change (run R18). About 1,300 hold buffers and the setup loss
  above go with it.
- The revision register now reads tie cells of its own, a high and a low
  for each bit held beside the loads, and a new value is found and routed
  as moves of those loads between tie nets, with no spare (run R21).
- The register map now has six spare groups of its own, and release 1.2's
  patch fits twice within reach of it (`make eco-second`), with 49 groups
  in all, 1.88% of the routed engine's cells (run R21).
- The routed engine of run R21 is not signed off. The flow's own report
  gives setup +25.1 ps and a hold miss of 0.6 ps at FF on one scan hop.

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
| `make signoff` | `make views` (the slice, release 1.1's base and the ECO'd engine), then the sign-off command with `--release` on the slice and then the engine, the floorplan and scan targets on the routed layouts, the scan and reset simulations, flat timing and the view check; fails if any of them fails |
| `make flat` | Flat timing of both routed levels at SS and FF in both modes, with the per-instance hand-off report `build/flat/handoff.txt` |
| `make port-arrivals` | Every slice port's arrival in flat timing beside its first and second budget |
| `make sim` | Both benches, and the benches of two and of four engines with their ring nodes in series, in the four-state simulator |
| `make model` | The reference model's test and both protocol models (needs rumur) |
| `make dft` | Scan shift through every chain and the four-state reset check of both levels |
| `make final-checks` | Floorplan and scan targets, bump sources and spare groups of both routed levels |
| `make slice-picture`, `engine-picture` and their `-routed-picture` twins | Layout pictures with the cells coloured by unit, in `doc/images/` |
| `make base` | Release 1.1 from commit cb82a4c in `build/base/`, checked against run R17's routed DEFs |
| `make eco-patch` | The register map patch from the new netlist and the base, mapped and assigned to spares (`build/eco/assignment.txt`) |
| `make eco-second` | Release 1.2's register map patch laid on the placed engine and assigned to its spares twice, both within reach |
| `make eco` | The metal-only ECO route of the base engine, its GDS and hand-off views in `build/views/agg_engine_eco/` |
| `make eco-paths`, `make engine-patch-picture` | The worst path through each used spare at SS and FF, and a picture of the patch area |

To rebuild the release, clone it, leave `build/` empty (or link it to a
folder of your own), place the locked limits beside the clone if the lock
is to be compared, and run `make signoff`. On 8 threads of a 15-core
machine it took 43 minutes, of which about 4 rebuild release 1.1 and 5
search the patch, and ended with `signoff: every step passed` (run R20).

`make test` runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the benches of two and of four engines in series (the latter at three phases of the ring clock), the slice through placement with the checks of its constraints,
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
