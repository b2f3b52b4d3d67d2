# Egress credit scheduler

The egress credit scheduler (`ecs_top`) of a VOQ fabric switch chip turns flow-status messages from ingress virtual output queues into paced credits, each of which lets one of 2,048 flows send 2 KB toward one of 48 egress ports. Each active flow is scheduled on a timing wheel of 1,024 slots at the later of its weighted finish time and its shaper eligible time, and the credits leave through 48 port pacers under `fc_xoff` and `cr_ready` backpressure. The block runs at 850 MHz, holds 20 SRAM macros, and is laid out flat on ASAP7 with a seven-layer stack (M1 to M7).

![Routed design, run "one make signoff from a clean checkout"](doc/layout.png)

## Status

The design is **not signed off**. One `make signoff` has gone from a clean checkout of `ca4d495` to a GDS, the hand-off views and a whole `signoff run signoff/ecs.toml`: **SIGNOFF FAIL**, with 25 checks passing, slack, electrical and record open, and clocks failing only on a pending row that had nothing left to cover (run "One make signoff from a clean checkout" in [runs/](runs/README.rst)). The RTL was frozen at `e065e81` and changed after the freeze at `8c5775d`, for the faults that a second review of the plan found and for the slot map's search depth (see below). The routed figures in the table are from the frozen RTL; those of the current RTL come from the bench and the own checks. The misses stand in [signoff/pending](signoff/pending), and the own checks are listed in [doc/checks.rst](doc/checks.rst) with the bad input that fails each.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with OCV | 1,176 ps, slack >= 0 | **-119.1 ps** (3,331 endpoints) | make signoff, `ca4d495` |
| Hold at SS and FF | slack >= 0 | **-28.0 ps** SS, **-47.8 ps** FF | make signoff, `ca4d495` |
| Slew at SS | <= 250 ps | **59 pins over**, worst 309.8 ps | make signoff, `ca4d495` |
| Clock-pin slew at TT, port skew | <= 60 ps, within 5% | 44 ps; 19 ps | make signoff, `ca4d495` |
| Sustained credits with all flows active | >= 600 per 1,000 cycles | 681 (692 at `ca4d495`) | bench `test=workload`, `8c5775d` |
| The same, flows activated in order of `flow[2:0]` | >= 600 per 1,000 cycles | 638 (392 at `ca4d495`) | `tests/throughput`, `8c5775d` |
| Open ports with half of the ports under `fc_xoff` | >= 97% of their demand | 101.3% (69.0% at `ca4d495`) | `tests/throughput`, `8c5775d` |
| Activation to slot bit | <= 10 cycles | 8 cycles (worst of 40) | `tests/activation`, `8c5775d` |
| SLVT share | <= 35% of cells | 11.5% of the routed netlist | `scripts/check_vt_share.py`, make signoff, `ca4d495` |
| Static IR drop per rail | <= 3% | 2.35% (16.5 mV) at 105.0 mW, an estimate on the typical-only SRAM models | sign-off `ir`, `ca4d495` |
| Cells | about 50,000; limit 100,000 | 65,566 synthesised (`8c5775d`); 71,323 placed (`ca4d495`) | synthesis, sign-off `placement` |
| Utilisation, outline | 56%, 1.2:1 | 54.7%; core 179.658 x 216.270 um, die 183.978 x 220.590 um (40,584 um2), fixed since RTL freeze | sign-off `placement`, `ca4d495` |
| No shape on M8, M9 or their vias | none | none in the GDS, no pin or obstruction in the abstract | `flow/check_layers.py`, make signoff, `ca4d495` |
| DRC, LVS, routing, power grid | clean | pass | sign-off, `ca4d495` |

Passing in that run: lock, design, bench, coverage, mutants (default draw), crossings, gatesim, size, structure, equiv, rtl, placement, macros, grid, routing, drc, lvs, power, ir, corners, parasitics, sdc, constrained, exceptions and goals. On `8c5775d` and later, lock, design, bench (twelve runs), coverage and mutants (26 of 30) pass, and every own unit test passes.

Changed after the RTL freeze, each for a failing test (*Design review*, findings R1 to R6):

- A status message now adds its request count to the balance, and an idle message clears it, so a credit still in flight is never granted twice (R3).
- After doubling to 256 slots, the refusal backoff goes to `SLOTS - 1` slots, so flows on blocked ports no longer take the pipeline from open ports (R4).
- The flow bank is the XOR of the flow number's 3-bit fields, so flows that share `flow[2:0]` no longer fall due in one bank together (R5).
- Rule 2 also holds a flow whose finish time is ahead of `sp`, so the second spill pass can no longer give an early credit (R6).
- The APB bridge clears its two sides through a four-phase handshake, and the intake's ready flop is reset, after one-cycle reset pulses showed a replayed write (with late synchronisers), a lost write and `fs_ready` high during initialisation (R2).
- The slot map's find-first searches are prefix ORs of logarithmic depth, proven equivalent to the old ones. Synthesis (ABC) rebuilt ripple chains from them in a flat run, so the routed gain is not shown yet.

Open:

- Setup (-119.1 ps): the worst paths are the slot map's spill search and the bank read data into P3. Clock insertion delay of up to 416 ps costs the derate on long paths; SLVT clock buffers cut it to 361 ps on the same placement. A routed pass of the current RTL with these clock buffers and repair on global-route parasitics was started and has not reached sign-off at this commit.
- Hold (-47.8 ps at FF) and 59 slew misses at SS: hold was repaired only on placement parasitics, and no ECO round has run on a routed database.
- Mutants: the default draw catches 26 of 30 and passes; survivors are being given better tests. Shares within an oversubscribed port are uneven (41, 131 and 128 of 300 for weights 2:1:1, no flow starved), and weights erode under overload (613 per mille against 667).
- A set of flows that all map to one bank and fall due together is served at 0.5 credits a cycle at most, a limit stated in the specification.
- `fs_ready`, `cr_valid` and `apb_pready` are each ANDed with the inverse of their domain's synchronised reset, so that no port accepts a transfer in reset. That gate is the only logic between an output flop and its pin.
- `runs/signoff.csv` has no row yet, so the record check stays open.

The layout picture is the routed design of the make signoff run (`ca4d495`), written by `make picture PICTURE_DB=build/ecs/6_final.odb` (`scripts/layout_picture.tcl` in OpenROAD's GUI, then reduced with ImageMagick). Supply nets are hidden.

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
| `tb/`, `model/`, `tests/` | Testbench, reference model, own checks (slot-map unit test, activation bound, tag rules, four-state reset, throughput, resets with late synchronisers, scan shift) and their cases |
| `flow/`, `scripts/` | Constraints by mode, ORFS synthesis settings, the own Tcl stages, the seven-layer stack script, the floorplan and SLVT checks |
| `signoff/` | The specification's limits, the sign-off configuration and the open items |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | The table of runs and a record of each |
