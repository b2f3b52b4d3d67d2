# Egress credit scheduler

The egress credit scheduler (`ecs_top`) of a VOQ fabric switch chip turns flow-status messages from ingress virtual output queues into paced credits, each of which lets one of 2,048 flows send 2 KB toward one of 48 egress ports. Each active flow is scheduled on a timing wheel of 1,024 slots at the later of its weighted finish time and its shaper eligible time, and the credits leave through 48 port pacers under `fc_xoff` and `cr_ready` backpressure. The block runs at 850 MHz, holds 20 SRAM macros, and is laid out flat on ASAP7 with a seven-layer stack (M1 to M7).

![Routed design, run "first routed design and sign-off run"](doc/layout.png)

## Status

The design is **not signed off**. The RTL is frozen at commit `e065e81`. The block has been routed to a GDS with no DRC marker and no shape above M7, and one whole `signoff run signoff/ecs.toml` has gone to the end on it: **SIGNOFF FAIL**, with 24 checks passing and slack, clocks, electrical, crossings and record failing; crossings has passed since on the same database after a configuration fix (run "First routed design and sign-off run" in [runs/](runs/README.rst)). The table gives the targets of the specification against the latest figures, each with its run and commit.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with OCV | 1,176 ps, slack >= 0 | **-110.7 ps** (3,245 endpoints) | first routed design and sign-off run, `e065e81` |
| Hold at SS and FF | slack >= 0 | **-5.7 ps** SS, **-16.9 ps** FF | first routed design and sign-off run, `e065e81` |
| Sustained credits with all flows active | >= 600 per 1,000 cycles | 692 | bench `test=workload`, sign-off goal, `e065e81` |
| Activation to slot bit | <= 10 cycles | 8 cycles (worst of 40) | `tests/activation`, `e065e81` |
| SLVT share | <= 35% of cells | 11.5% of the routed netlist | `scripts/check_vt_share.py`, first routed design, `e065e81` |
| Static IR drop per rail | <= 3% | 2.35% (16.4 mV) at 104.9 mW, an estimate on the typical-only SRAM models | sign-off `ir`, `e065e81` |
| Cells | about 50,000; limit 100,000 | 64,344 synthesised; 71,389 placed | sign-off `size`, `placement` |
| Utilisation, outline | 56%, 1.2:1 | 54.7%; core 179.658 x 216.270 um, die 183.978 x 220.590 um (40,584 um2) | sign-off `placement`, `e065e81` |
| No shape on M8, M9 or their vias | none | none in the GDS, no pin or obstruction in the abstract | `flow/check_layers.py`, first routed design |
| DRC, LVS, routing, power grid | clean | pass | sign-off, `e065e81` |

Passing: crossings (after the fix), lock, design, bench, coverage, mutants (default draw), gatesim, size, structure, equiv, rtl, placement, macros, grid, routing, drc, lvs, power, ir, corners, parasitics, sdc, constrained, exceptions and goals. The misses stand in [signoff/pending](signoff/pending). The project's own checks are listed in [doc/checks.rst](doc/checks.rst) with the bad input that fails each.

Open:

- Setup (-110.7 ps): the worst path is the slot map's lowest-set-bit search, written as a running OR that synthesis kept as a ripple of 15 AND gates. The bank registers also sit in the centre, not in their channels, and the pipe's P3 and the emitter's round-robin had under 1 ps of margin at placement. The next pass rewrites the searches as prefix ORs (an RTL change after the freeze, for that reason), keeps each bank's registers in its channel, and splits P3 if needed.
- Hold (-16.9 ps at FF), clock slew (127 ps on 15 row-register clock pins) and 81 slew misses at SS: the SRAM clock pins hung on register leaves made them late and slow. Each SRAM clock pin now gets a buffer of its own (`flow/cts.tcl`, measured on the clock tree only, not yet routed); an ECO round on the routed database follows for what is left.
- The hand-off views (`make views`: GDS, LEF abstract, Liberty and SPEF at SS and FF, netlist, SDC of both modes) were written from this database; they carry its timing misses. The scan shift simulation passes on the routed netlist (all nine chains, no mismatch).
- Three other mutant draws catch 28, 25 and 24 of 30, two of them below the bar of 26. Shares within an oversubscribed port are uneven (41, 131 and 128 of 300 for weights 2:1:1, no flow starved), and weights erode under overload (613 per mille against 667).
- `fs_ready`, `cr_valid` and `apb_pready` are each ANDed with the inverse of their domain's synchronised reset, so that no port accepts a transfer in reset. That gate is the only logic between an output flop and its pin.

The layout picture is the routed design of the frozen RTL (run "first routed design and sign-off run"), written by `make picture PICTURE_DB=build/ecs/6_final.odb` (`scripts/layout_picture.tcl` in OpenROAD's GUI, then reduced with ImageMagick). Supply nets are hidden. The logic crowds the centre and leaves the bank channels and the north-west sparse, which lengthens the bank read paths into P3.

## Building

You need the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of the flow, and ImageMagick for `make picture`. `build/` is a scratch folder and is not committed.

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
