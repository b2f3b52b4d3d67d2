# Egress credit scheduler

The egress credit scheduler (`ecs_top`) of a VOQ fabric switch chip turns flow-status messages from ingress virtual output queues into paced credits, each of which lets one of 2,048 flows send 2 KB toward one of 48 egress ports. Each active flow is scheduled on a timing wheel of 1,024 slots at the later of its weighted finish time and its shaper eligible time, and the credits leave through 48 port pacers under `fc_xoff` and `cr_ready` backpressure. The block runs at 850 MHz, holds 20 SRAM macros, and is laid out flat on ASAP7 with a seven-layer stack (M1 to M7).

The requirements estimated about 50,000 cells. The design at `SLOTS` 1,024 synthesises to about 67,000 (67,218 in `make signoff` of `925e97b`), and that is its planned size. A wheel of 768 slots would come nearer the estimate, but with half of the flows at twice the weight of the others it would need at least 4.005 entries a slot against the four that a slot holds. The wheel therefore has 1,024 slots, and the slot map, which keeps the fill count of every slot in flops, is the largest unit (run "Trial synthesis and wheel size").

![Routed design, run "Release 1.0.1"](doc/layout.png)

## Targets

Sign-off figures come from the release builds of release 1.0.1: `make release` in two clones of `054e0c7`, each giving SIGNOFF PASS with `--release` (run "Release 1.0.1" in [runs/](runs/README.rst)); the two builds are equal net for net, and the last column names any other run. Release 1.0.1 stays buildable at the current design commit `055048d`: `make release RELEASE_CONFIGS=ecs RELEASE_DEPS= RELEASE_CHECKS= THREADS=8` from a clean clone of `2d24406` gave SIGNOFF PASS with `--release` for `ecs` (30 checks; frozen, antenna, levels and faults not applicable) with the same figures: setup +1.257 ps at SS, hold +19.39, +15.37 and +9.73 ps at SS, TT and FF, 79,128 placed cells, 589,168 um of wire, IR drop 2.64% (run "Release 1.1 layout ECO").

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with OCV | 1,176 ps, slack >= 0 | +1.26 ps (release run of `ee482f4`: +1.30) | release 1.0.1, `054e0c7` |
| Hold at SS, TT and FF | slack >= 0 | +19.4, +15.4, +9.7 ps | release 1.0.1, `054e0c7` |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over; worst slew 240.9 ps at SS | release 1.0.1, `054e0c7` |
| Clock-pin slew at TT, port skew | <= 60 ps, within 5% | 49 ps; 20 ps | release 1.0.1, `054e0c7` |
| Sustained credits with all flows active | >= 600 per 1,000 cycles | 681 | bench `test=workload`, sign-off goal, `054e0c7` |
| The same, flows activated in order of `flow[2:0]` | >= 600 per 1,000 cycles | 638 (392 at `ca4d495`) | `tests/throughput`, `8c5775d` |
| Open ports with half of the ports under `fc_xoff` | >= 97% of their demand | 101.3% (69.0% at `ca4d495`) | `tests/throughput`, `8c5775d` |
| Activation to slot bit | <= 10 cycles | 8 cycles (worst of 40) | `tests/activation`, `8c5775d` |
| SLVT share | <= 35% of cells | 7.41% of the final netlist | own check `vt_share`, release 1.0.1, `054e0c7` |
| Static IR drop per rail | <= 3% | VSS 2.64% (18.5 mV), VDD 1.35% (9.5 mV) at 106.6 mW, an estimate on the typical-only SRAM models | sign-off `ir`, release 1.0.1, `054e0c7` |
| Cells | about 67,000 planned (estimate 50,000); at most 100,000 | 67,218 synthesised; 79,128 in the final netlist | sign-off `size`, own check `vt_share`, `054e0c7` |
| Utilisation, outline | 56%, 1.2:1 | 56.4%; core 179.658 x 216.270 um, die 183.978 x 220.590 um (40,584 um2), fixed since RTL freeze | sign-off `placement`, run of `4b5e695` |
| No shape on M8, M9 or their vias | none | none in the GDS, no pin or obstruction in the abstract, every pin on its edge | `flow/check_layers.py`, release 1.0.1, `054e0c7` |
| DRC, LVS, routing, power grid, crossings | clean | pass | release 1.0.1, `054e0c7` |
| Committed views equal the rebuilt ones | LEF and SDC equal, Liberty within 1% | 5 of 5 | sign-off `rebuilt`, release 1.0.1, `054e0c7` |
| Mutants caught | 26 of 30 | default draw 27 (release 1.0.1); seeds 1, 2, 3: 28, 26, 26 | run "Mutant draws of the testbench", `b2b8bff` |

## Status

**Release 1.0 is signed off; release 1.0.1 (`054e0c7`) rebuilds it.** `make release THREADS=8` in two clones of `054e0c7` built everything from synthesis to GDS and views and gave **SIGNOFF PASS** with `signoff run signoff/ecs.toml --release` in both (30 checks), with the own checks passing; the two final databases are equal net for net and cell for cell. Setup at SS is +1.26 ps and hold at FF +9.7 ps, no pin is over a slew, capacitance or fanout limit, the committed views in [views/](views) equal the rebuilt ones, and every figure lies within 2% of `runs/signoff.csv`. Those two clones were made at `e915206`, stopped when the views' extraction could not write its file, and were moved to `054e0c7` (the fix and the views renamed for it) and built on from the extraction. Two more clones made at `054e0c7` itself then ran `make release` from scratch and also gave SIGNOFF PASS with `--release`, with the same figures and final databases equal net for net; both also passed the own checks. [signoff/pending](signoff/pending) is empty.

Release 1.0 was signed off on one build: `make signoff` from a clean clone of `ee482f4` and `signoff run signoff/ecs.toml --release` on that build gave **SIGNOFF PASS** (run "Release run"), with the release sign-off run again by hand because sign-off refuses `--release` together with `--record`. A `make signoff` from a clean clone of `9a89abb` (its `rtl/`, `flow/`, `scripts/`, `tb/`, `signoff/` and `design.json` equal to `ee482f4`), on another machine of the same kind with the Makefile's defaults and an empty HOME, then repeated the release run through global route figure for figure but not in detailed routing: 589,225 um of wire and 829,383 vias against 589,211 um and 829,696, and slack before the ECO round of +0.2 ps setup at SS and +19.4 / +6.8 ps hold at SS / FF against +1.3, +19.7 and +9.7. Its ECO round inserted 3 slew buffers, stopped once with DRT-1231 on the SE pin of a flop beside a new buffer, rerouted that pin's net (27 loads) and ended after 64 iterations with 9 routing violations, so it stopped the make after 203 minutes and no sign-off ran.

On this machine detailed routing repeats exactly: the release run's global-route database routed twice at the pinned eight threads, and the release builds' own routing, gave the same routing net for net (589,211 um, 829,696 vias), as `scripts/compare_routes.py` shows (run "Release 1.0.1"). The cause of the other machine's difference was not found, so **the layout repeats only on a machine like this one**, and the ECO round was changed to close on any routing the router gives: it pads its new cells, moves them away from a pin that loses its access point (DRT-1231) before it reroutes any old net, and routes again, up to three times, what a pass leaves with markers, before it fails. A test that cut the first routing pass short left 54 markers, and a second `detailed_route` in the same session kept exactly those 54 through 64 iterations, the signature of the rebuild's failure (shorts of a new buffer's output net along a row), while every first routing pass has converged. Since `801d558` each routing pass of the round runs in an OpenROAD session of its own, which continues from the markers of the pass before it (the new global routes of the marker nets are dropped), and in the same test the second session cleared the 54 markers in one iteration (run "Release 1.0.1"). The release builds ran the round of `054e0c7`; the round of `801d558` has not yet run in a whole `make release`.

Closed since the run "Routed pass of the RTL after the second review" (`925e97b`):

- Hold. The repairs at the clock tree and at global route take a 20 ps margin, derived from the global-route estimate against sign-off's slack, endpoint by endpoint, on the routed design of `925e97b` (run "Hold margin from global-route estimates"). Hold went from -6.7 ps to +9.7 ps. The delay cells on scan-in pins are inserted only below that margin and serve shift-path hold (8,022 of 10,316 pins).
- The ECO stage. The 611 open nets of the earlier round came from a full global route run while the touched nets still had wires, so they got no guides. The round now follows the incremental router path, checks that every touched net has guides and wires, reroutes a net on DRT-1231, takes the clock nets' spacing rule off before its routing, and refuses a second copy in the same build folder (run "ECO stage on the incremental router path"). It runs on the routed database before fill as part of `make signoff`.
- Mutants: every draw now catches at least 26 of 30 (seed 3 was at 25).
- Hand-off views. `make handoff` writes the LEF abstract, the SS and FF models and both modes' constraints into [views/](views), each naming its generator and design commit, and sign-off holds them equal to the views that `make signoff` rebuilds. The models are written from constraints without the boundary drivers (`flow/ecs_drivers.sdc`), one corner per session.

Open:

- CI takes 21 to 38 minutes against an aim of 20: `.ci/run` passed from clean clones of `f58463c`, `088f631`, `4c1dc95` and `12521f5` with an empty HOME in 1,542 s, 1,574 s, 1,242 s and 2,286 s (in the last, the flow set the time: synthesis 316 s and global placement 1,126 s beside the other parts, function 488 s, eco1 556 s, units 673 s and eco1-units 655 s, then early 76 s), with release 1.1's function checks and throughput runs as parts of their own; the first two ran while release builds and ECO rounds shared the machine. The flow through global placement sets that time (global placement alone 16 to 18 minutes).
- The ECO round's routing passes in sessions of their own (`801d558`) were tested on the release run's routed database with a cut first pass, not in a whole `make release`, and not on the rebuild that failed on the other machine, whose database is not here.
- The ECO round's handling of DRT-1231 (moving new cells away, else rerouting the pin's net) acted in both routed runs of release 1.1's patch, on the same pin: the router stopped on the scan-in pin of `u_emitter.g_port[29].timer[5]` beside two new cells, the round moved them by at most 1.7 um with five free sites each, and the next routing session ended with 0 violations (run "Release 1.1 layout ECO"). No scripted case makes the router stop with it (run "Release 1.0.1"); the marker rounds are tested by cutting the first routing pass short.
- Detailed routing repeats on this machine but did not on another machine of the same kind, for a cause not found (run "Release 1.0.1").
- The static drop of VSS is 2.64% against the 3% limit, on macro power that rests on the typical-only SRAM views.
- Shares within a port whose credit queue is full are inverted in release 1.0. For weights 2:1:1 on a port asked for twice its rate, the flows got 34, 133 and 133 of 300 credits (bench `test=pacing` at `9fdf188`). Release 1.1 corrects it with a per-port scale on the weight step (specification, sections "Scheduling rule" and "Port scale"), as patches in `eco/eco1/` that `make eco1-src` applies to a copy: the same case gives 149, 76 and 75 on the patched RTL. Its layout ECO routes but misses setup by 122 to 509 ps in the P2 scaled step, so 1.1 has no sign-off or views and the inversion stays in the delivered 1.0 (see "Release 1.1" below).
- Weights erode under overload. The class at twice the weight got 610 per mille of the credits against 667 (bench `test=overload` at `9fdf188`, 613 at the RTL freeze), because a flow served late has its finish time moved up to `sp` and loses the slots by which it was late. This and the inversion are stated as limits in the specification, section "Limits of weighted sharing".
- A set of flows that all map to one bank and fall due together is served at 0.5 credits a cycle at most, a limit stated in the specification.
- No testbench step shows that the slot map's holds of `sp` during the spill search are needed. Copies of the RTL without them passed the overload run, so their mutants survive (run "Mutant draws of the testbench").
- `fs_ready`, `cr_valid` and `apb_pready` are each ANDed with the inverse of their domain's synchronised reset, so that no port accepts a transfer in reset. That gate is the only logic between an output flop and its pin.

### Release 1.1, in progress (layout ECO not closed)

Release 1.1 corrects the shares within a full port. Its rule was chosen in the model first, after two other mechanisms had missed the figures (a per-port virtual time with a gate on the finish time, and a virtual time with a power-of-two scale): each port now scales its flows' steps by `(8 + m) x 2^e / 8` until their demand meets its rate, so the wheel serves them in order of `F`, and a flow refused by a paced port waits its scaled step, at most 256 slots (specification, sections "Scheduling rule" and "Port scale"). The model, RTL and testbench changes are patches in `eco/eco1/`; `make eco1-src` applies them to a copy in `build/eco1/`, and `rtl/`, `tb/` and `model/` stay 1.0's. `signoff/ecs_eco1.toml` includes the locked `signoff/ecs_eco1.limits.toml` and points at the copy, and `make ci` runs its function checks (`ci-eco1`) and the copy's throughput runs (`ci-eco1-units`) beside 1.0's.

| Figure on the patched copy | Limit | Measured | Run, commit |
|---|---|---|---|
| `test=pacing`, flows 20, 21, 22 of port 7 (weights 2:1:1) | each within 15% of 150, 75, 75, the heaviest the most | 149, 76, 75 | bench, `bd80d3f` |
| Shares case, ten flows at 4:2:1 with two shapers on port 12 | each within 15% of its weighted share | worst 7.8% | bench, `bd80d3f` |
| Blocked case, open ports with half the ports under `fc_xoff`, port 0 full under four short steps | >= 97% of demand | 101% (303 per 1,000 cycles); port 0 polled 1.67 times per credit | `make ci` part `ci-eco1-units`, `f58463c` |
| Workload activated in bank order | >= 600 per 1,000 cycles | 670 (634 before the 256-slot cap, with two flows starved) | `make ci` part `ci-eco1-units`, `f58463c` |
| Function checks | lock, design, bench, coverage, mutants | pass; mutants 27 of 30, control 20 of 20 | `make ci` part `ci-eco1` in `.ci/run`, `f58463c` |

Layout ECO, not closed (run "Release 1.1 layout ECO" in [runs/](runs/README.rst), commits `e28e4e3` to `421d79e`, on a rebuild of 1.0.1 made this way from `bb31973`): the patch of `eco/eco1/layout/` adds 5,960 cells to the routed 1.0.1 database (5,561 gates and 399 registers, 641 um2 by Yosys, 47 moved D pins, 50 scan insertion points). Spread by global placement around the fixed 1.0 cells, it routes on the round's incremental path to 0 violations (7,674 nets; the round's DRT-1231 handling acted and the second routing pass ended clean), but its setup fails: the routed patch's extraction gives -508.6 ps at SS (TNS -44.7 ns; hold +16.7 ps at SS, +7.3 ps at FF), because the round's repairs had timed the new nets without wires. Timed on placement estimates, the repairs reach -122.4 ps at best (-132.7 ps with both corners loaded); inside the round they stopped with `GRT-0703` from the incremental global route until `421d79e`, which repairs the patch in its hook with that route closed, after which the round ends with all 8,464 touched nets globally routed. Repaired on the routed extraction instead, the patch reached -159.2 ps with 895 cells resized. The worst endpoints are always the P2 scaled step (`u_pipe.p3_step`): one cycle carries the configuration select of the eight banks, the 48-port scale lookup, the product and the shift, between macros and registers up to the die's width apart. So no `ecs_eco1` sign-off, no `[frozen]` or `equiv` figures and no 1.1 views exist yet; closing 1.1 needs that path split in the RTL patch (the model, bench and mutant figures above are for the unsplit RTL), then the round run through routing, its second repair, fill, views and sign-off. The RTL change was untimed before this run, and a probe build of the patched RTL through 1.0's whole flow also missed setup at `u_pipe.p3_step` (-33.9 ps placed, -117.0 ps after the clock tree). Port 10 at interval 3 reaches 304 credits per 1,000 cycles against the bench's floor of 300, and the bench sees port 0 polled 1.67 times per credit where the model predicts 0.92 to 1.06, for a reason not found.

Changed after the RTL freeze (`e065e81`), each for a failing test (*Design review*, findings R1 to R6): additive status requests (R3), the refusal backoff to `SLOTS - 1` slots (R4), the XOR flow-bank map (R5), rule 2 for a flow whose finish time is ahead of `sp` (R6), the four-phase clear of the APB bridge and the reset of the intake's ready flop (R2), and the slot map's prefix-OR searches, proven equivalent.

The layout picture is the final design of release build A of `054e0c7`, written with `scripts/layout_picture.tcl` in OpenROAD's GUI (`make picture PICTURE_DB=build/ecs/6_final.odb`) and reduced with ImageMagick. Supply nets are hidden.

## Building

You need the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of the flow, and ImageMagick for `make picture`. `build/` is a scratch folder and is not committed.

| Command | What it does |
|---|---|
| `make ci` | The landing checks: sign-off's lock, design, bench, coverage and mutants; the own unit tests; the flow through global placement with its gates and the floorplan check; the early sign-off of the placed database; and the same function checks and throughput runs on the release 1.1 copy. Three parts run at a time, and each part's log is kept in `build/ci/logs`. `.ci/run` calls it. From clean clones of `4c1dc95` and `12521f5` it took 1,242 s and 2,286 s; the flow sets that time, with global placement alone at 16 to 18 minutes. |
| `make sim TEST="test=workload"` | One run of the testbench in Verilator |
| `make place` | Synthesis (ORFS) and the own stages through detailed placement |
| `make route`, `make eco`, `make finish`, `make views` | Clock tree, routing, the ECO round on the routed design, fill, GDS and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make handoff` | Copies the LEF abstract, both models and both SDCs into `views/`, which is committed and which sign-off holds equal to the next rebuild |
| `make signoff` | Everything from a clean checkout to GDS and views, then `signoff run signoff/ecs.toml` and the own checks |
| `make release THREADS=8` | The release: everything from a clean checkout to GDS and views, then `signoff run --release` on each configuration in `RELEASE_CONFIGS` (`ecs` and `ecs_eco1`) and the own checks. It cannot pass until release 1.1 meets setup (see "Release 1.1"); since `421d79e` its ECO round ends globally routed, and the stages after it have not run on that round |
| `make release RELEASE_CONFIGS=ecs RELEASE_DEPS= RELEASE_CHECKS= THREADS=8` | Release 1.0.1 alone: the same rebuild, `signoff run signoff/ecs.toml --release` and 1.0's own checks |
| `make eco1-layout`, `make eco1-views`, `make eco1-handoff`, `make eco1-report`, `make eco1-picture`, `make eco1-own-checks` | Release 1.1's layout ECO on the routed 1.0 database (`eco/eco1.mk`): the patch's synthesis and edit records, the ECO round with the patch, a second repair round on the routed patch's extraction, fill, GDS, the resynthesised patched RTL for `equiv`, the 1.1 views in `build/eco1/layout/views` and their copy into `views/eco1/`, the patched endpoints' slack at each corner, a layout picture with the ECO's cells marked, and the scan, threshold-share and floorplan checks of the patched layout. None has run past the round's routing at `421d79e` |
| `make eco1-src`, `make eco1-throughput` | The release 1.1 copy: the 1.0 RTL, testbench, model and tests with the patches in `eco/eco1/` applied in `build/eco1/`, the patched model's expected figures, and that copy's throughput runs |
| `make record THREADS=8` | `signoff run signoff/ecs.toml --record` on the build, in a run of its own, which rewrites `runs/signoff.csv` for a commit; a release compares its figures with that file, and `signoff` takes the two flags only in separate runs |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/` | Testbench, reference model, own checks (slot-map unit test, activation bound, tag rules, four-state reset, throughput, resets with late synchronisers, scan shift) and their cases |
| `flow/`, `scripts/` | Constraints by mode, ORFS synthesis settings, the own Tcl stages, the seven-layer stack script, the floorplan and SLVT checks |
| `signoff/` | The specification's limits, the sign-off configuration and the open items |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | The table of runs and a record of each |
