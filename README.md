# Egress credit scheduler

The egress credit scheduler (`ecs_top`) of a VOQ fabric switch chip turns flow-status messages from ingress virtual output queues into paced credits, each of which lets one of 2,048 flows send 2 KB toward one of 48 egress ports. Each active flow is scheduled on a timing wheel of 1,024 slots at the later of its weighted finish time and its shaper eligible time, and the credits leave through 48 port pacers under `fc_xoff` and `cr_ready` backpressure. The block runs at 850 MHz, holds 20 SRAM macros, and is laid out flat on ASAP7 with a seven-layer stack (M1 to M7).

![Placed design, run "second placement"](doc/layout.png)

## Status

The design is **not signed off**. The RTL is frozen at commit `e065e81`, and the RTL, testbench, constraints and flow are complete at full size. CI runs the function checks, the own unit tests and the flow through global placement, and passes from a clean clone. The back end has reached global routing with no overflow; detailed routing, GDS and a whole sign-off run are the open work. The table gives the targets of the specification against the latest figures, each with the run (see [runs/](runs/README.rst)) and commit that made it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with OCV | 1,176 ps, slack >= 0 | +0.3 ps placed (ideal clocks); -24.8 ps after the clock tree and repair; -188.7 ps (TNS -411 ns) at global route before repair | second placement, first global route, `e065e81` |
| Hold at SS and FF | slack >= 0 | +8.9 ps SS, -1.1 ps FF after the hold stage (placement parasitics); -9.0 ps at global route | first global route, `e065e81` |
| Sustained credits with all flows active | >= 600 per 1,000 cycles | 692 | bench `test=workload`, `e065e81` |
| Activation to slot bit | <= 10 cycles | 8 cycles (worst of 40) | `tests/activation`, `e065e81` |
| SLVT share | <= 35% of cells | 11.5% after the clock tree and hold repair | first global route, `e065e81` |
| Static IR drop per rail | <= 3% | 2.2% VDD, 2.5% VSS (OpenROAD estimate at placement, activity 0.2) | first placement, `16f78c5` |
| Cells | about 50,000; limit 100,000 | 64,364 after synthesis | RTL freeze, `e065e81` |
| Utilisation, outline | 56%, 1.2:1 | 52.9% placed; core 179.658 x 216.270 um, die 183.978 x 220.590 um (40,584 um2) | RTL freeze, `e065e81` |
| No shape on M8, M9 or their vias | none | not measured: no GDS yet | |

Passing now: `signoff run signoff/ecs.toml --only lock,design,bench,coverage,mutants` (default mutant draw) and the early sign-off of the placed database (SIGNOFF PARTIAL, the best an early run gives). The project's own checks are listed in [doc/checks.rst](doc/checks.rst) with the bad input that fails each.

Open:

- Setup at global route: -188.7 ps before repair, -111.5 ps after `repair_design` alone, and the setup repair on the routed parasitics did not finish a pass in 16 minutes (run "First global route"). The worst path is the slot map's lowest-set-bit search, written as a running OR that synthesis kept as a ripple of 15 AND gates. The bank registers also sit in the centre, not in their channels, and the pipe's P3 and the emitter's round-robin had under 1 ps of margin at placement. The next pass rewrites the searches as prefix ORs, keeps each bank's registers in its channel, gives each SRAM clock pin a buffer of its own, and splits P3 if needed.
- Detailed routing, fill, GDS, the hand-off views and a whole `signoff run`: none has been run on this design yet, so DRC, LVS, antennas, parasitic timing, power and sign-off IR are unmeasured.
- Hold: the SRAM clock pins, hung on register leaves, made those leaves about 135 ps late. 1,686 delay cells on scan-in pins and a hold margin of 0 ps were needed to finish hold repair.
- Three other mutant draws catch 23 to 25 of 30 mutants, below the bar of 26. Shares within an oversubscribed port are uneven (41, 131 and 128 of 300 for weights 2:1:1, no flow starved), and weights erode under overload (613 per mille against 667).
- A rise of `fs_ready`, `cr_valid` or `apb_pready` is gated by its domain's synchronised reset, the one gate between an output flop and its pin.

The layout picture is the placed design of the frozen RTL (run "second placement"), written by `make picture` (`scripts/layout_picture.tcl` in OpenROAD's GUI, then reduced with ImageMagick). The logic crowds the centre and leaves the bank channels and the north-west empty, which lengthens the bank read paths into P3.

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
