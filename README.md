# Egress credit scheduler

The egress credit scheduler (`ecs_top`) of a VOQ fabric switch chip turns flow-status messages from ingress virtual output queues into paced credits, each of which lets one of 2,048 flows send 2 KB toward one of 48 egress ports. Each active flow is scheduled on a timing wheel of 1,024 slots at the later of its weighted finish time and its shaper eligible time, and the credits leave through 48 port pacers under `fc_xoff` and `cr_ready` backpressure. The block runs at 850 MHz, holds 20 SRAM macros, and is laid out flat on ASAP7 with a seven-layer stack (M1 to M7).

The requirements estimated about 50,000 cells. The design at `SLOTS` 1,024 synthesises to about 67,000 (67,218 in `make signoff` of `925e97b`), and that is its planned size. A wheel of 768 slots would come nearer the estimate, but with half of the flows at twice the weight of the others it would need at least 4.005 entries a slot against the four that a slot holds. The wheel therefore has 1,024 slots, and the slot map, which keeps the fill count of every slot in flops, is the largest unit (run "Trial synthesis and wheel size").

![Routed design, run "Routed pass of the RTL after the second review"](doc/layout.png)

## Targets

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with OCV | 1,176 ps, slack >= 0 | +6.0 ps | make signoff, `925e97b` |
| Hold at SS and FF | slack >= 0 | **-6.7 ps** SS (6 endpoints), **-5.9 ps** FF (18) | make signoff, `925e97b` |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over | make signoff, `925e97b` |
| Clock-pin slew at TT, port skew | <= 60 ps, within 5% | 49 ps; 21 ps | make signoff, `925e97b` |
| Sustained credits with all flows active | >= 600 per 1,000 cycles | 681 | bench `test=workload`, sign-off goal, `925e97b` |
| The same, flows activated in order of `flow[2:0]` | >= 600 per 1,000 cycles | 638 (392 at `ca4d495`) | `tests/throughput`, `8c5775d` |
| Open ports with half of the ports under `fc_xoff` | >= 97% of their demand | 101.3% (69.0% at `ca4d495`) | `tests/throughput`, `8c5775d` |
| Activation to slot bit | <= 10 cycles | 8 cycles (worst of 40) | `tests/activation`, `8c5775d` |
| SLVT share | <= 35% of cells | 8.2% after global route | route stage log, `925e97b` |
| Static IR drop per rail | <= 3% | 2.40% (16.8 mV) at 106.5 mW, an estimate on the typical-only SRAM models | sign-off `ir`, `925e97b` |
| Cells | about 67,000 planned (estimate 50,000); at most 100,000 | 67,218 synthesised; 71,466 placed | sign-off `size`, `placement`, `925e97b` |
| Utilisation, outline | 56%, 1.2:1 | 54.4%; core 179.658 x 216.270 um, die 183.978 x 220.590 um (40,584 um2), fixed since RTL freeze | sign-off `placement`, `925e97b` |
| No shape on M8, M9 or their vias | none | none in the GDS, no pin or obstruction in the abstract | `flow/check_layers.py`, make signoff, `925e97b` |
| DRC, LVS, routing, power grid, crossings | clean | pass | sign-off, `925e97b` |

## Status

The design is **not signed off**. The latest `make signoff` went from a clean checkout of `925e97b` to a GDS, the hand-off views and a whole `signoff run signoff/ecs.toml --record`: **SIGNOFF FAIL**, with 26 checks passing, slack open on hold alone (-6.7 ps on 6 endpoints at SS, -5.9 ps on 18 at FF) and electrical and record failing only on pending rows that no longer had anything to cover; those rows are removed (run "Routed pass of the RTL after the second review" in [runs/](runs/README.rst)). Setup is met at SS (+6.0 ps). The RTL was frozen at `e065e81` and changed after the freeze at `8c5775d`, for the faults that a second review of the plan found and for the slot map's search depth. The open item stands in [signoff/pending](signoff/pending), and the own checks are listed in [doc/checks.rst](doc/checks.rst) with the bad input that fails each.

Passing in that run: lock, design, bench, coverage (100% of lines and branches), mutants (default draw, 26 of 30), crossings, gatesim, size, structure, equiv, rtl, placement, macros, grid, routing, drc, lvs, power, ir, corners, parasitics, clocks, sdc, constrained, exceptions and goals. The bench has since been given better tests for survivors (default draw 27 of 30 with one proven equivalent, seed 1 28, seed 2 26, seed 3 25, one below the bar of 26).

Changed after the RTL freeze, each for a failing test (*Design review*, findings R1 to R6):

- A status message now adds its request count to the balance, and an idle message clears it, so a credit still in flight is never granted twice (R3).
- After doubling to 256 slots, the refusal backoff goes to `SLOTS - 1` slots, so flows on blocked ports no longer take the pipeline from open ports (R4).
- The flow bank is the XOR of the flow number's 3-bit fields, so flows that share `flow[2:0]` no longer fall due in one bank together (R5).
- Rule 2 also holds a flow whose finish time is ahead of `sp`, so the second spill pass can no longer give an early credit (R6).
- The APB bridge clears its two sides through a four-phase handshake, and the intake's ready flop is reset, after one-cycle reset pulses showed a replayed write (with late synchronisers), a lost write and `fs_ready` high during initialisation (R2).
- The slot map's find-first searches are prefix ORs of logarithmic depth, proven equivalent to the old ones.

What closed setup: ABC's script that maps, buffers and sizes for the period (`ABC_AREA = 1`; the default script ignores the period and rebuilt ripple chains), SLVT clock buffers, and setup and hold repair on global-route parasitics (run "Routed pass of the RTL after the second review").

Open:

- Hold: 6 to 18 scan-in pins of slot-map fill flops miss by up to 6.7 ps. An ECO round after fill (`flow/eco.tcl`) took hold to -3.3 ps on one endpoint by the flow's extraction, but sign-off found 611 nets open in its result (run "ECO round on the routed database"), so the round is not part of `make signoff` and the cause is open.
- Mutants: seed 3 catches 25 of 30, one below the bar; the survivors left are slot-map and spill-search internals that need a nearly full wheel, and mutants judged invisible at the ports (listed in the run records).
- Shares within a port whose credit queue is full are inverted. For weights 2:1:1 on a port asked for twice its rate, the flows got 34, 133 and 133 of 300 credits (bench `test=pacing` at `9fdf188`), against 41, 131 and 128 at the RTL freeze. A refused flow's backoff doubles with each of its own refusals in a row, and the flow with the shortest step, due again soonest after each grant, backs off longest. No flow was starved, but the heaviest is close to the bench's floor of a tenth of the port's credits.
- Weights erode under overload. The class at twice the weight got 610 per mille of the credits against 667 (bench `test=overload` at `9fdf188`, 613 at the RTL freeze), because a flow served late has its finish time moved up to `sp` and loses the slots by which it was late. This and the inversion are stated as limits in the specification, section "Limits of weighted sharing".
- A set of flows that all map to one bank and fall due together is served at 0.5 credits a cycle at most, a limit stated in the specification.
- `fs_ready`, `cr_valid` and `apb_pready` are each ANDed with the inverse of their domain's synchronised reset, so that no port accepts a transfer in reset. That gate is the only logic between an output flop and its pin.

The layout picture is the routed design of `925e97b`, written with `scripts/layout_picture.tcl` in OpenROAD's GUI (`make picture PICTURE_DB=build/ecs/6_final.odb`) and reduced with ImageMagick. Supply nets are hidden.

## Building

You need the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of the flow, and ImageMagick for `make picture`. `build/` is a scratch folder and is not committed.

| Command | What it does |
|---|---|
| `make ci` | The landing checks: sign-off's lock, design, bench, coverage and mutants; the own unit tests; the flow through global placement with its gates and the floorplan check; the early sign-off of the placed database. The first three run side by side on 4, 3 and 8 threads of the CI machine's 15 cores, the early sign-off follows the flow, and each part's log is kept in `build/ci/logs`. `.ci/run` calls it. From a clean clone of `0fc8b66` it took 29 minutes (1,766 s) while other runs kept the machine's load at 12 to 20; the flow sets that time, with global placement alone at 18 minutes. |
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
