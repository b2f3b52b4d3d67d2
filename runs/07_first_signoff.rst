First routed design and sign-off run
====================================

The global route without timing repair (run "First global route") was routed in detail,
filled, written out and streamed to GDS with the committed stage scripts, eight threads,
from the clock tree of the frozen RTL (``e065e81``) built before each SRAM clock pin got a
buffer of its own. Then ``signoff run signoff/ecs.toml`` ran on it whole (20 minutes on
eight threads).

Routing and GDS
---------------

::

    [INFO DRT-0199]   Number of violations = 5825.
    [INFO DRT-0199]   Number of violations = 348.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    route: 0 detailed-route violations, 0 antenna violations
    finish: supply VDD passes check_power_grid
    finish: supply VSS passes check_power_grid
    check_layers: build/ecs/6_final.part.gds: top cell ecs_top, metals M1 M2 M3 M4 M5 M6 M7
    check_layers: build/ecs/6_final.part.gds: nothing on M8, M9, Pad, V7, V8, V9

Detailed routing took 45 minutes. The GDS holds no shape above M7. The README's picture is
this routed database (``make picture PICTURE_DB=build/ecs/6_final.odb``).

Verdict
-------

``SIGNOFF FAIL``: 24 checks passed, five failed (crossings, slack, clocks, electrical,
record), and frozen, antenna, rebuilt, levels and faults had nothing to judge.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, gatesim
     - pass (gate simulation of all eleven runs on both netlists, four starts each)
   * - size, structure, equiv, rtl
     - pass (64,344 synthesised cells)
   * - placement, macros, grid, routing, drc, lvs
     - pass (0 router markers, 0 DRC violations outside the rules that stock blocks break)
   * - power, ir
     - pass: 104.9 mW, of which 90.4 mW is macro power; 2.35% (16.4 mV) of static drop
       against the 3% limit
   * - corners, parasitics, sdc, constrained, exceptions, goals
     - pass (``bench_credits_per_kcycle`` 692)
   * - slack
     - fail: setup at SS -110.7 ps (3,245 of 21,893 endpoints, 191.6 ns in all); hold -5.7
       ps at SS, -6.6 ps at TT and -16.9 ps at FF (33 endpoints at FF, 97.8 ps in all)
   * - clocks
     - fail: clock slew 127 ps at TT against 60 ps on 15 of 10,288 clock pins (bank row
       registers); port skew passes (22.8 ps against 58.8 ps)
   * - electrical
     - fail: 81 pins over the 250 ps slew limit at SS (worst 291.5 ps)
   * - crossings
     - fail: the top bit of each FIFO pointer crosses from its binary register, which
       synthesis merged with the Gray register, and a shift-mode reset entry matched
       nothing
   * - record
     - error: ``runs/signoff.csv`` has no row yet

The worst setup path is the slot map's spill search, as at global route
(``pick_first_group[0]`` to ``gen_group[8].gen_slot[1].fill[0]``). The worst hold paths
are scan-in pins in the slot map and write data into a flow-bank SRAM at the fast corner.
The clock-slew misses are the row registers on the leaves that carry the SRAM clock pins.

Fixes that follow
-----------------

- Crossings: the configuration names the merged pointer bits and drops the shift-mode reset
  entry, since sign-off does not search the shift mode. ``signoff run --only crossings`` on
  the same database then passed (5 of 5 items).
- Slack, clocks and electrical: the four changes listed in run "First global route", then
  an ECO round on the routed database for the remaining hold and slew misses.
- Record: run with ``--record`` once a run passes.

The scan shift simulation on the routed netlist (``tests/scan/run.sh build/ecs/6_final.odb``)
passes: all nine chains shift with no mismatch at ``scan_out`` and every flop in its place.
The SLVT share of the routed netlist is 11.46% of 71,389 cells.

The hand-off views were then written from the same database (``make views``, four
threads, about three minutes), each corner's timing model in a session of its own:

::

    views: SS: slow setup WNS -109.1 ps TNS -177488.2 ps, hold WNS -5.7 ps TNS -7.0 ps
    views: FF: fast setup WNS 344.9 ps TNS 0.0 ps, hold WNS -15.6 ps TNS -91.5 ps
    check_layers: build/ecs/views/ecs_top.lef: nothing on M8, M9, Pad, V7, V8, V9

The flow's own extraction agrees with sign-off's within 2 ps of setup and 1.3 ps of hold.

Not run: ``make signoff`` from a clean checkout, since the database was built stage by
stage.
