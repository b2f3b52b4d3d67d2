# Egress credit scheduler

The egress credit scheduler (`ecs_top`) of a VOQ fabric switch chip turns flow-status messages from ingress virtual output queues into paced credits, each of which lets one of 2,048 flows send 2 KB toward one of 48 egress ports. Each active flow is scheduled on a timing wheel of 1,024 slots at the later of its weighted finish time and its shaper eligible time, and the credits leave through 48 port pacers under `fc_xoff` and `cr_ready` backpressure. The block runs at 850 MHz, holds 20 SRAM macros, and is laid out flat on ASAP7 with a seven-layer stack (M1 to M7).

![Placed design](doc/layout.png)

## Status

The design is **not signed off**. The RTL, testbench, constraints and flow are complete at full size, and the flow runs from RTL through placement in CI. The table gives the targets of the specification against the latest figures, each with the run and commit that made it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with OCV | 1,176 ps, slack >= 0 | +0.3 ps placed, ideal clocks | second placement, `e065e81` |
| Hold at SS and FF | slack >= 0 | not yet measured after routing | |
| Sustained credits with all flows active | >= 600 per 1,000 cycles | 692 | bench `test=workload`, `e065e81` |
| Activation to slot bit | <= 10 cycles | 8 cycles (worst of 40) | `tests/activation`, `92b29c9` |
| SLVT share | <= 35% of cells | 16.4% after placement | first placement, `16f78c5` |
| Static IR drop per rail | <= 3% | 2.2% VDD, 2.5% VSS (estimate at placement, activity 0.2) | first placement, `16f78c5` |
| Cells | about 50,000; limit 100,000 | 64,538 after synthesis | trial synthesis, `bebe5c5` |
| Utilisation, outline | 56%, 1.2:1 | 52.9% placed; core 179.8 x 216.5 um, die 184.1 x 220.9 um | second placement, `e065e81` |
| No shape on M8, M9 or their vias | none | not yet measured on the final GDS | |

Closed so far: `signoff run signoff/ecs.toml --only lock,design,bench,coverage` passes, the default mutant draw passes, and the early sign-off of the placed database passes (SIGNOFF PARTIAL, its best verdict). The open items stand in [signoff/pending](signoff/pending) with their figures.

## Building

You need the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of the flow. `build/` is a scratch folder and is not committed.

| Command | What it does |
|---|---|
| `make ci` | The landing checks: sign-off's lock, design, bench, coverage and mutants; the own unit tests; the flow through global placement with its gates and the floorplan check; the early sign-off of the placed database. `.ci/run` calls it. |
| `make sim TEST="test=workload"` | One run of the testbench in Verilator |
| `make place` | Synthesis (ORFS) and the own stages through detailed placement |
| `make route`, `make finish`, `make views` | Clock tree, routing, fill, GDS and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make signoff` | Everything from a clean checkout to GDS and views, then `signoff run signoff/ecs.toml` and the own checks |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/` | Testbench, reference model, own checks (slot-map unit test, activation bound, tag rules, four-state reset, scan shift) and their cases |
| `flow/`, `scripts/` | Constraints by mode, ORFS synthesis settings, the own Tcl stages, the seven-layer stack script, the floorplan and SLVT checks |
| `signoff/` | The specification's limits, the sign-off configuration and the open items |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | The table of runs and a record of each |
