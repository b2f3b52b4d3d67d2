# Egress credit scheduler

The egress credit scheduler (`ecs_top`) of a VOQ fabric switch chip turns flow-status messages from ingress virtual output queues into paced credits, each of which lets one of 2,048 flows send 2 KB toward one of 48 egress ports. Each active flow is scheduled on a timing wheel of 1,024 slots at the later of its weighted finish time and its shaper eligible time, and the credits leave through 48 port pacers under `fc_xoff` and `cr_ready` backpressure. The block runs at 850 MHz, holds 20 SRAM macros, and is laid out flat on ASAP7 with a seven-layer stack (M1 to M7).

The requirements estimated about 50,000 cells. The design at `SLOTS` 1,024 synthesises to about 67,000 (67,218 in `make signoff` of `925e97b`), and that is its planned size. A wheel of 768 slots would come nearer the estimate, but with half of the flows at twice the weight of the others it would need at least 4.005 entries a slot against the four that a slot holds. The wheel therefore has 1,024 slots, and the slot map, which keeps the fill count of every slot in flops, is the largest unit (run "Trial synthesis and wheel size").

![Routed design of release 1.0.2, the build of design commit 9839e83, run "Repeatable build"](doc/layout.png)

## Status

**Release 1.0.2 is signed off on the layout of design commit `9839e83`: `make signoff THREADS=8 SIGNOFF_ARGS=--record` on its build gave SIGNOFF PASS (29 checks; `record` writes the figures and is not compared) and the own checks passed, `make stages-check` among them; `make release THREADS=8` at `2f6b5b2` on the same build then gave SIGNOFF PASS with `--release` (30 checks, the record compared equal) and the own checks passed (run "Repeatable build").** The views in [views/](views), their stage fingerprints, `runs/signoff.csv` and the layout picture are that build's (`e14fca5`, `2f6b5b2`). A second build of `9839e83` from an empty folder, in another checkout and with 8 CPUs, gave the same views, stage results and GDS. Scan stitching removes the scan outputs' tie cells in the order of their names; taken in the order of their memory addresses, as before `9839e83`, they renumbered later stages' objects in some runs and the routing followed (run "Repeatable build"). For release 1.0.1, `make release THREADS=8` in clean clones of `054e0c7` gave **SIGNOFF PASS** with `signoff run signoff/ecs.toml --release` (30 checks) and the own checks passed (runs "Release 1.0.1" and "Release 1.1 layout ECO"). Release 1.0.1 has the defects that release 1.0.2 mends, and two of its sign-off settings were weaker than the requirements and the specification: its IR analysis fed each rail from a 40 um grid of its own, twice the density of bumps 40 um apart, and its SDCs derated the SRAMs' arcs but not their setup and hold checks.

Release 1.0.2 changes the RTL, the constraints and the power grid (run "Release 1.0.2"). Each mend has a test that failed before it and passes after it:

- Posted writes. A write that the APB side accepts in the two or three `pclk` edges before it learns of a core reset is kept and performed once after initialisation; such writes were all lost. `test=core_reset` sweeps a write over the first five `pclk` edges of a 100 ns core reset.
- Ports 48 to 63. A flow on such a port is refused with the backoff and stays in the wheel, so it is served once its port is corrected; it used to leave the wheel for good. `test=status` moves flows onto such ports and back.
- Retries under `fc_xoff`. Backoff code 7 waits `SLOTS - 256 + (f mod 256)` slots for flow *f*, not `SLOTS - 1` for every flow, so the retries spread over the last 256 slots of the window. With 36 of 48 ports held the open ports get 101.5% of their demand, against 77.2% before (`tests/throughput`, run `test=retries`).
- Feed points. The bumps stand on one 40 um grid with VDD and VSS alternating, 15 of each, and `signoff/ecs.toml` feeds the rails there. The floorplan check holds the sources 36 um apart or more for both rails together.
- Power grid. The straps stay release 1.0.1's. Sign-off reads 2.78% (VDD) and 2.62% (VSS) of static drop from the 15 + 15 feed points, with the workload's activity at 106.6 mW, of which the macros take 90.4 mW (run "Release 1.0.2"). The estimate of `flow/ir.tcl` at a uniform activity of 0.2 had read 4.07% at the die centre; straps of 0.216 um on M5 and 1.088 um on M6 and M7 did not route.
- SRAM checks. Both modes derate the SRAMs' setup and hold checks by 10%, and the placement gate fails on an SDC that does not.

Release 1.0.2 is laid out and signed off. Earlier layouts of it were replaced: the build of `dddcb6a` failed its first sign-off by -1.7 ps of setup and five slew pins; the release build of `1eb61f3` passed at +0.2 ps on its machine and missed by 5.5 ps on others, because its ECO round routed the whole design again without the clock tree's rules (runs "Release 1.0.2" and "ECO rounds"); the build of `b0de54f` passed at +11.5 ps and did not rebuild on another machine (runs "ECO rounds" and "Repeatable build"). The figures of the build of `9839e83` are in the targets table.

Sign-off's function checks (lock, design, bench, coverage, mutants) and the own unit tests pass on the mended RTL, and the placement gate, the floorplan check and the early sign-off pass on its placed database (`make ci` parts, run "Release 1.0.2"). The mutant draws catch 27, 28, 26 and 26 of 30 at the default draw and seeds 1 to 3 (run "Mutant draws of the testbench"). The interface's figures for the first credit after activation, the slots lost per credit, the credit order after a port change, posted writes and stopped clocks are held by `tests/ports` (74 s).

### Release 1.1

Release 1.1 corrects the shares within a full port with a per-port scale on the weight step (specification, sections "Scheduling rule" and "Port scale"). Its model, RTL, testbench and test changes are patches in `eco/eco1/`, which `make eco1-src` applies to a copy of 1.0's files in `build/eco1/`, so they carry the 1.0.2 mends. A flow on a port 48 to 63 takes the doubling backoff there as well. At a paced port a refused flow at `s` = 1 waits one token interval, doubled on each refusal in a row. The scale leaves 1 at a flow's third refusal in a row, or at the port's 32nd refusal at `s` = 1 since a token last found its queue empty at `s` = 1, which a steady overfill of any size reaches and the bursts of a port paced a little above its flows do not; above `s` = 1, or while the wheel lags `now` by 384 slots or more, a refused flow waits its scaled step and raises the scale at once. A pacer token that finds nothing queued lowers the scale, and above `s` = 2 with the wheel keeping up only if the port also holds a spare token.

| Figure on the patched copy | Limit | Measured | Run |
|---|---|---|---|
| Weights 2:1:1 on port 9 asked 1.25 and 1.4 times its rate, three start times each (`test=pacing`, step `overfill`) | each flow within 15% of 500, 250, 250 per mille | 492 to 498, 249 to 252, 254 to 256; 500, 250, 250 (on the patches of `c12f265`: 400, 300, 300 and 333 each on four of the six) | `make ci-eco1` at `6567fff` |
| One flow on each port in turn, asking five times its rate (the same step) | <= 0.5 refusals per credit once the scale has settled, and >= 32 refusals before | at most 0.07 per credit, at least 50 before (0.63 per credit on the patches of `c12f265`) | the same |
| Worked example, 48 ports at interval 78 | >= 594 per 1,000 cycles (99% of demand) | 599; 596 to 599 with `+delay=0` to `50` (26 start times) | `make eco1-throughput` at `0c0b73b`, and the start times by hand |
| The same with each port's flows numbered consecutively, random activation | >= 594 per 1,000 cycles | 598; 596 to 602 over `+seed=1` to `50` | the same, and the seeds by hand |
| One port of the worked example, 43 flows, after 20,000 cycles | >= 990 per mille of 1,250 credits | 1,247 (997); 996 to 999 per mille with `+delay=0` to `50` | the same |
| Flows below one slot beside the blocked case | >= 97% of the open ports' demand | 98.9% | `make eco1-throughput` at `0c0b73b` |
| Blocked case, half the ports under `fc_xoff` | >= 97% of demand | 105.4% | the same |
| Retries case, 36 of 48 ports held | >= 97% of demand | 101.5% | the same |
| Workload activated in bank order, 4,096 cycles from 5,000 after the last activation | >= 640 per 1,000 cycles | 670; 651 to 684 with `+delay=0` to `50` | the same, and the start times by hand |
| Function checks | lock, design, bench, coverage, mutants | pass; mutants 27 of 30, control 18 of 20 | `make ci-eco1` at `6567fff` |

Release 1.1 has no layout, sign-off or views. Its layout ECO in `eco/eco1/layout/` was written for the routed database of release 1.0.1 and missed setup by 122 to 509 ps in the P2 scaled step (run "Release 1.1 layout ECO"). Those scripts and their make file (`eco/eco1/layout/layout.mk`) stay in the tree outside the build and CI; they ran at commit `dcf7662`, where make builds that database. A 1.1 layout needs the ECO written again for the 1.0.2 database from the mended patches, with that path split.

## Targets

Release 1.0.1's figures are from its release builds of `054e0c7` (run "Release 1.0.1"); its IR figure rests on twice the feed-point density that the requirements give, and its SRAM setup and hold checks are the typical view's. Release 1.0.2's are from `make signoff THREADS=8 SIGNOFF_ARGS=--record` on the build of design commit `9839e83`, whose views and record `e14fca5` and `2f6b5b2` commit (run "Repeatable build"); `make release THREADS=8` at `2f6b5b2` on the same build then gave SIGNOFF PASS with `--release` (30 checks, the record compared equal) and the own checks passed.

| Target | Limit | Release 1.0.1, `054e0c7` | Release 1.0.2 |
|---|---|---|---|
| Core clock, setup at SS with OCV | 1,176 ps, slack >= 0 | +1.26 ps | +10.7 ps |
| Hold at SS, TT and FF | slack >= 0 | +19.4, +15.4, +9.7 ps | +13.2, +11.8, +7.3 ps |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over; worst slew 240.9 ps at SS | no pin over; worst slew 224.8 ps at SS |
| Clock-pin slew at TT, port skew | <= 60 ps, within 5% | 49 ps; 20 ps | 57.7 ps; 23.9 ps |
| Sustained credits with all flows active | >= 600 per 1,000 cycles | 681 (bench `test=workload`) | 681, sign-off `bench` at `c89c240` |
| The same, flows activated in order of `flow[2:0]` | >= 600 per 1,000 cycles | 638 (`tests/throughput`, `8c5775d`) | 638, `tests/throughput` at `c5a553f` |
| Open ports with half of the ports under `fc_xoff` | >= 97% of their demand | 101.3% (`tests/throughput`, `8c5775d`) | 105.5% (318 per 1,000 cycles for 301), `tests/throughput` at `c5a553f` |
| Open ports with 36 of 48 ports under `fc_xoff` | >= 97% of their demand | 77.2% (`test=retries` on `dcf7662`) | 101.5%, `tests/throughput` at `c5a553f` |
| Activation to slot bit | <= 10 cycles | 8 cycles (worst of 40, `tests/activation`) | passes, `tests/activation` at `c5a553f` |
| SLVT share | <= 35% of cells | 7.41% of the final netlist | 9.01% of 79,276 cells of the final netlist, the build's own checks |
| Static IR drop per rail | <= 3% | VSS 2.64%, VDD 1.35% at 106.6 mW, from 50 feed points | VDD 2.78%, VSS 2.62% at 106.6 mW, from 30 feed points on one 40 um bump grid |
| Cells | about 67,000 planned; at most 100,000 | 67,218 synthesised; 79,128 in the final netlist | 67,241 synthesised; 79,276 in the final netlist |
| Utilisation, outline | 56%, 1.2:1 | 56.4%; die 183.978 x 220.590 um | 56.7%; the same outline |
| No shape on M8, M9 or their vias | none | none | none in the GDS and the LEF abstract (`flow/check_layers.py` in the build), no net above M7 (sign-off `routing`) |
| DRC, LVS, routing, power grid, crossings | clean | pass | pass |
| Committed views equal the rebuilt ones | LEF and SDC equal, Liberty within 1% | 5 of 5 | 5 of 5 on the build that made them; a second build of `9839e83` (8 CPUs, another checkout) wrote the same files; not rebuilt on another machine. The views of `b0de54f` rebuilt on another machine failed: Liberty differed at 269 (SS) and 215 (FF) entries |
| Mutants caught | 26 of 30 | default draw 27; seeds 1, 2, 3: 28, 26, 26 | 27 of 30 and control 20 of 20; seeds 1, 2, 3: 28, 26, 26 (run "Mutant draws of the testbench") |

## Open

- The layout has been shown to repeat only on this machine: two builds of `9839e83` from empty folders (15 CPUs, and 8 CPUs in another checkout) gave the same stage results, views and GDS (run "Repeatable build"). No build of `9839e83` ran on another machine. The build of `b0de54f` did not repeat on a machine with 8 CPUs of an AMD EPYC (sign-off `rebuilt` failed); the cause found, the order of the scan ties' removal, is mended, but that it was that build's only cause is not shown. `make stages-check`, one of the own checks, names the first stage at which a build leaves the committed one; a release on a machine where it fails needs `make handoff` and `make record` on its own build first.
- The rounds' check reads a routed database as sign-off does. On the three databases compared it gave sign-off's setup slack at SS, but read hold at FF 0.7, 1.0 and 1.0 ps above sign-off's (the last on the build of `9839e83`: 8.3 against 7.3 ps); its limit of 2 ps covers that with 1 ps to spare, which rests on those three readings only.
- The drop passes at 2.78% with the workload's activity, but only with 0.2 points to spare on VDD; the estimate of `flow/ir.tcl` at a uniform activity of 0.2 reads 4.07% at one 30 x 30 um spot at the die centre, so a workload with much more logic activity there than the bench's could pass 3%.
- CI took 21 to 38 minutes against an aim of 20 (`.ci/run` from clean clones with an empty HOME, last 2,098 s at `2f6b5b2`, whose design inputs are those of `9839e83`); the flow through global placement sets that time. A build from an empty folder to GDS now takes about two hours, since each ECO round routes the whole design again (about half an hour a round).
- The global-route stage writes its database file differently from equal inputs (48 bytes between the two builds of `9839e83`: one list of eight object numbers in another order), with equal DEF and global routes; the two files routed to equal databases, but where that list lies, and whether it can reach the routing on another build, was not found. `make stages-check` prints such a file difference as a note and does not fail on it. Each ECO round routes every net again from its global route, keeping the clock tree's rules. A round pads its new cells, moves them away from a pin that loses its access point (DRT-1231), and routes what a pass leaves with markers again in sessions of its own, up to three times. No scripted case makes the router stop with DRT-1231; with every wire removed before routing, the rounds here met none.
- Review of `9839e83`, not mended, since any change under `scripts/` or `flow/` moves the design commit that the committed views name: `scripts/stage_fingerprints.py` writes a database's DEF through OpenROAD as `scripts/compare_routes.py` already does, in a function of its own; and each ECO round still reads its database twice (`flow/eco_check.tcl`, then `flow/eco.tcl`'s own report), about two minutes a round.
- Shares within a port whose credit queue is full are inverted in release 1.0: weights 2:1:1 on a port asked for twice its rate got 34, 133 and 133 of 300 credits (`test=pacing` at `9fdf188`). Release 1.1 corrects it and is not laid out.
- Weights erode under overload: the class at twice the weight got 610 per mille of the credits against 667 (`test=overload` at `9fdf188`), a limit stated in the specification ("Limits of weighted sharing").
- A set of flows that all map to one bank and fall due together is served at 0.5 credits a cycle at most, a limit stated in the specification.
- No testbench step at the ports shows that the slot map's holds of `sp` during the spill search are needed; the slot map's unit test catches the default draw's survivor there (run "Mutant draws of the testbench").
- The interface bounds the credits that may follow an idle or paused message by the credits in its port's queue and the output register. Credits granted while the message waits in the intake can follow it too; the testbench allows 8. That count was not measured, and the wait of up to 38 cycles that the interface gives was measured with a monitor added to `test=workload` that is not in the repository.
- Release 1.1: the bank-order workload started 2, 22, 30, 34 or 48 cycles later (`+delay`) fails checks of its own run other than the rate: the two classes' shares come to 649 to 659 per mille against the model's 690 and an allowance of 30, and at 34 a flow at 480 slots waits 5,960 cycles between credits where the bench allows 5,750. The patches of `c12f265` fail the same five; the checks are single runs of a transient and were not changed (run "Release 1.1 at a small overfill"). The worked example's floors of 99% of demand hold with 2 credits per 1,000 cycles to spare at the lowest start time and seed measured (596).
- Release 1.1: the blocked case's four short flows spread 13.3% from their mean in the model (15% allowed), and the model's spread of the shares case over six pacer phases (5.9%) is above what the bench's 5% bound allows by the specification's own rule. Two mutants of the control draw survive on the patched copy: the reset of `wheel_lagging` stuck off, which `now - sp` clears a cycle later, and a clear of port 25's count of refusals to 2 instead of 0, which raises that port's scale at the 30th refusal instead of the 32nd; no test tells them from the design, and neither is proved equivalent.
- `fs_ready`, `cr_valid` and `apb_pready` are each ANDed with the inverse of their domain's synchronised reset, so that no port accepts a transfer in reset. That gate is the only logic between an output flop and its pin.
- [signoff/pending](signoff/pending) is empty: no locked limit was found to misstate the requirements.

## Building

You need the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of the flow, and ImageMagick for `make picture`. `build/` is a scratch folder and is not committed.

| Command | What it does |
|---|---|
| `make ci` | The landing checks: sign-off's lock, design, bench, coverage and mutants; the own unit tests; the flow through global placement with its gates and the floorplan check; the early sign-off of the placed database; the placed stages held to the committed fingerprints; and the same function checks and throughput runs on the release 1.1 copy. Three parts run at a time, and each part's log is kept in `build/ci/logs`. `.ci/run` calls it. |
| `make sim TEST="test=workload"` | One run of the testbench in Verilator |
| `make place` | Synthesis (ORFS) and the own stages through detailed placement |
| `make ir` | The static drop estimate of `flow/ir.tcl` on the placed design |
| `make route`, `make eco`, `make finish`, `make views` | Clock tree, routing, the ECO rounds on the routed design, fill, GDS and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make handoff` | Copies the LEF abstract, both models and both SDCs into `views/`, which is committed and which sign-off holds equal to the next rebuild, and the build's stage fingerprints (`views/ecs_top_stages.txt`, written by `scripts/stage_fingerprints.py`) |
| `make stages-check` | Holds each stage of the build (netlist, each DEF section, global routes, parasitics) to the committed fingerprints, names the first stage that differs and fails; one of the own checks of `make signoff` and `make release`, and in CI for the stages through scan stitching (`STAGES=...` names a part) |
| `make signoff` | Everything from a clean checkout to GDS and views, then `signoff run signoff/ecs.toml` and the own checks |
| `make record THREADS=8` | `signoff run signoff/ecs.toml --record` on the build, in a run of its own, which rewrites `runs/signoff.csv` for a commit; a release compares its figures with that file, and `signoff` takes the two flags only in separate runs |
| `make release THREADS=8` | The release: everything from a clean checkout to GDS and views, then `signoff run signoff/ecs.toml --release` and the own checks |
| `make eco1-src`, `make eco1-throughput` | The release 1.1 copy: the 1.0 RTL, testbench, model and tests with the patches in `eco/eco1/` applied in `build/eco1/`, the patched model's expected figures, and that copy's throughput runs |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/` | Testbench, reference model, own checks (slot-map unit test, activation bound, port timing and order, tag rules, four-state reset, throughput, resets with late synchronisers, scan shift) and their cases |
| `flow/`, `scripts/` | Constraints by mode, ORFS synthesis settings, the own Tcl stages, the seven-layer stack script, the floorplan and SLVT checks |
| `signoff/` | The specification's limits, the sign-off configurations and the open items |
| `eco/` | Release 1.1 as patches on a copy (`eco/eco1.mk`), and its layout ECO for the release 1.0.1 database (`eco/eco1/layout/`, outside the build) |
| `doc/` | Specification, interface, integration notes, design review and the project's checks |
| `runs/` | The table of runs and a record of each |
