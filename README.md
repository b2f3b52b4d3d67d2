# Egress credit scheduler

The egress credit scheduler (`ecs_top`) of a VOQ fabric switch chip turns flow-status messages from ingress virtual output queues into paced credits, each of which lets one of 2,048 flows send 2 KB toward one of 48 egress ports. Each active flow is scheduled on a timing wheel of 1,024 slots at the later of its weighted finish time and its shaper eligible time, and the credits leave through 48 port pacers under `fc_xoff` and `cr_ready` backpressure. The block runs at 850 MHz, holds 20 SRAM macros, and is laid out flat on ASAP7 with a seven-layer stack (M1 to M7).

The requirements estimated about 50,000 cells. The design at `SLOTS` 1,024 synthesises to about 67,000 (67,218 in `make signoff` of `925e97b`), and that is its planned size. A wheel of 768 slots would come nearer the estimate, but with half of the flows at twice the weight of the others it would need at least 4.005 entries a slot against the four that a slot holds. The wheel therefore has 1,024 slots, and the slot map, which keeps the fill count of every slot in flops, is the largest unit (run "Trial synthesis and wheel size").

![Routed design, run "Closing run with the 20 ps hold margin"](doc/layout.png)

## Targets

Figures come from the `make signoff` of `4b5e695` (run "Closing run with the 20 ps hold margin" in [runs/](runs/README.rst)) unless the last column names another run.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with OCV | 1,176 ps, slack >= 0 | +1.3 ps | make signoff, `4b5e695` |
| Hold at SS, TT and FF | slack >= 0 | +19.7, +15.4, +9.7 ps | make signoff, `4b5e695` |
| Slew, capacitance, fanout | Liberty and SDC limits | **one pin over**: 251.5 ps of slew against 250 ps at SS | make signoff, `4b5e695` |
| Clock-pin slew at TT, port skew | <= 60 ps, within 5% | 49 ps; 20 ps | make signoff, `4b5e695` |
| Sustained credits with all flows active | >= 600 per 1,000 cycles | 681 | bench `test=workload`, sign-off goal, `4b5e695` |
| The same, flows activated in order of `flow[2:0]` | >= 600 per 1,000 cycles | 638 (392 at `ca4d495`) | `tests/throughput`, `8c5775d` |
| Open ports with half of the ports under `fc_xoff` | >= 97% of their demand | 101.3% (69.0% at `ca4d495`) | `tests/throughput`, `8c5775d` |
| Activation to slot bit | <= 10 cycles | 8 cycles (worst of 40) | `tests/activation`, `8c5775d` |
| SLVT share | <= 35% of cells | 7.4% after global route | route stage log, `4b5e695` |
| Static IR drop per rail | <= 3% | VSS 2.40% (16.8 mV), VDD 1.32% at 106.6 mW, an estimate on the typical-only SRAM models | sign-off `ir`, `4b5e695` |
| Cells | about 67,000 planned (estimate 50,000); at most 100,000 | 67,218 synthesised; 79,126 after global route | sign-off `size`, route stage log, `4b5e695` |
| Utilisation, outline | 56%, 1.2:1 | 56.4%; core 179.658 x 216.270 um, die 183.978 x 220.590 um (40,584 um2), fixed since RTL freeze | sign-off `placement`, `4b5e695` |
| No shape on M8, M9 or their vias | none | none in the GDS, no pin or obstruction in the abstract | `flow/check_layers.py`, make signoff, `4b5e695` |
| DRC, LVS, routing, power grid, crossings | clean | pass | sign-off, `4b5e695` |
| Mutants caught | 26 of 30 | default draw 27 (make signoff, `4b5e695`); seeds 1, 2, 3: 28, 26, 26 | run "Mutant draws of the testbench", `b2b8bff` |

## Status

The design is **not signed off**. The last complete `make signoff` ran from a clean clone of `4b5e695` and gave **SIGNOFF FAIL** with 27 checks passing and one failing: electrical, because the D pin of one flow-bank row register (`u_pipe.g_bank[3].u_bank.row[4]`) has 251.5 ps of slew against the 250 ps limit at SS. Setup (+1.3 ps at SS) and hold (+9.7 ps at FF) are met at every corner with extracted parasitics, and DRC, LVS, routing, the power grid, IR drop, crossings, equivalence, gate simulation, coverage and mutants pass. Two files of that run's work tree were changed while it ran, neither ahead of the ECO stage, as its record says. The ECO round on the routed design (`flow/eco.tcl`) now repairs slew before timing, and on a copy of that run's routed database it buffered the pin and routed the touched nets with no marker (`1c37824`).

Closed since the run "Routed pass of the RTL after the second review" (`925e97b`):

- Hold. The repairs at the clock tree and at global route take a 20 ps margin, derived from the global-route estimate against sign-off's slack, endpoint by endpoint, on the routed design of `925e97b` (run "Hold margin from global-route estimates"). Hold went from -6.7 ps to +9.7 ps. The delay cells on scan-in pins are inserted only below that margin and serve shift-path hold (8,022 of 10,316 pins).
- The ECO stage. The 611 open nets of the earlier round came from a full global route run while the touched nets still had wires, so they got no guides. The round now follows the incremental router path, checks that every touched net has guides and wires, reroutes a net on DRT-1231, takes the clock nets' spacing rule off before its routing, and refuses a second copy in the same build folder (run "ECO stage on the incremental router path"). It runs on the routed database before fill as part of `make signoff`.
- Mutants: every draw now catches at least 26 of 30 (seed 3 was at 25).
- Hand-off views. `make handoff` writes the LEF abstract, the SS and FF models and both modes' constraints into [views/](views), each naming its generator and design commit, and sign-off holds them equal to the views that `make signoff` rebuilds. The models are written from constraints without the boundary drivers (`flow/ecs_drivers.sdc`), one corner per session.

Open:

- The slew pin above. The ECO round's repair is in the flow from `1c37824`, and the `make signoff` that would show it at sign-off was started from a clean clone of `ee482f4` and had not ended when this README was written.
- Release 1.0 is not made, since no run has passed.
- CI takes about 29 minutes against an aim of 20 (global placement alone 18 minutes), measured under a load of 12 to 20.
- Shares within a port whose credit queue is full are inverted. For weights 2:1:1 on a port asked for twice its rate, the flows got 34, 133 and 133 of 300 credits (bench `test=pacing` at `9fdf188`), against 41, 131 and 128 at the RTL freeze. A refused flow's backoff doubles with each of its own refusals in a row, and the flow with the shortest step, due again soonest after each grant, backs off longest. No flow was starved, but the heaviest is close to the bench's floor of a tenth of the port's credits. The reference model predicts 500, 500 and 0 per mille for this case, and the bench does not compare per-flow shares with the model.
- Weights erode under overload. The class at twice the weight got 610 per mille of the credits against 667 (bench `test=overload` at `9fdf188`, 613 at the RTL freeze), because a flow served late has its finish time moved up to `sp` and loses the slots by which it was late. This and the inversion are stated as limits in the specification, section "Limits of weighted sharing".
- A set of flows that all map to one bank and fall due together is served at 0.5 credits a cycle at most, a limit stated in the specification.
- No testbench step shows that the slot map's holds of `sp` during the spill search are needed. Copies of the RTL without them passed the overload run, so their mutants survive (run "Mutant draws of the testbench").
- `fs_ready`, `cr_valid` and `apb_pready` are each ANDed with the inverse of their domain's synchronised reset, so that no port accepts a transfer in reset. That gate is the only logic between an output flop and its pin.

Changed after the RTL freeze (`e065e81`), each for a failing test (*Design review*, findings R1 to R6): additive status requests (R3), the refusal backoff to `SLOTS - 1` slots (R4), the XOR flow-bank map (R5), rule 2 for a flow whose finish time is ahead of `sp` (R6), the four-phase clear of the APB bridge and the reset of the intake's ready flop (R2), and the slot map's prefix-OR searches, proven equivalent.

The layout picture is the routed design of `4b5e695`, written with `scripts/layout_picture.tcl` in OpenROAD's GUI (`make picture PICTURE_DB=build/ecs/6_final.odb`) and reduced with ImageMagick. Supply nets are hidden.

## Building

You need the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of the flow, and ImageMagick for `make picture`. `build/` is a scratch folder and is not committed.

| Command | What it does |
|---|---|
| `make ci` | The landing checks: sign-off's lock, design, bench, coverage and mutants; the own unit tests; the flow through global placement with its gates and the floorplan check; the early sign-off of the placed database. The first three run side by side on 4, 3 and 8 threads of the CI machine's 15 cores, the early sign-off follows the flow, and each part's log is kept in `build/ci/logs`. `.ci/run` calls it. From a clean clone of `0fc8b66` it took 29 minutes (1,766 s) while other runs kept the machine's load at 12 to 20; the flow sets that time, with global placement alone at 18 minutes. |
| `make sim TEST="test=workload"` | One run of the testbench in Verilator |
| `make place` | Synthesis (ORFS) and the own stages through detailed placement |
| `make route`, `make eco`, `make finish`, `make views` | Clock tree, routing, the ECO round on the routed design, fill, GDS and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make handoff` | Copies the LEF abstract, both models and both SDCs into `views/`, which is committed and which sign-off holds equal to the next rebuild |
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
