One make signoff from a clean checkout
======================================

``make signoff THREADS=8 FLOW_THREADS=8 BACKEND_THREADS=8`` ran in a fresh clone of
``ca4d495`` with an empty build folder, from synthesis to GDS, the hand-off views and
``signoff run signoff/ecs.toml``, in 2 hours 21 minutes. The RTL is the frozen
``e065e81``. The flow is that of the first routed design, with a buffer per SRAM clock pin
and the global-route repair off.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Stage
     - Time (s)
   * - synthesis
     - 343
     - clock tree
     - 971
   * - floorplan to scan swap
     - 125
     - hold stage
     - 305
   * - global placement
     - 658
     - global route
     - 717
   * - detailed placement
     - 157
     - detailed route
     - 2,968
   * - finish and views
     - 389
     - sign-off
     - 1,473

Verdict
-------

::

    SIGNOFF FAIL ecs (not signed off): 25 passed; failed: clocks; open: slack, electrical, record

Clocks failed only because its pending row no longer had anything to cover. Clock slew
(44 ps at TT against 60 ps) and port skew pass since each SRAM clock pin has a buffer of its
own, and the row was removed. The other misses were already listed.

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed design (stage by stage)
     - This run
   * - setup WNS at SS
     - -110.7 ps, 3,245 endpoints
     - -119.1 ps, 3,331 endpoints, 197.2 ns in all
   * - hold WNS (SS, TT, FF)
     - -5.7, -6.6, -16.9 ps
     - -28.0, -32.3, -47.8 ps (30, 46, 75 endpoints)
   * - clock slew at TT
     - 127 ps on 15 pins
     - 44 ps
   * - slew over 250 ps at SS
     - 81 pins
     - 59 pins, worst 309.8 ps
   * - clock latency, skew
     -
     - 312 ps, 113 ps
   * - cells placed, utilisation
     - 71,389, 54.7%
     - 71,323, 54.7%
   * - power, IR drop
     - 104.9 mW, 2.35%
     - 105.0 mW, 2.35% (16.5 mV)
   * - DRC, router markers, LVS
     - 0, 0, pass
     - 0, 0, pass

The worst setup path is still the slot map's spill search, ``pick_first_group[5]`` to
``gen_group[15].gen_slot[1].fill[1]``. The worst hold paths are a bank's row register into
its read-data register's scan input and a bank's write enable into its state macro at FF.
Hold got worse than in the first routed pass, because the SRAM clock buffers moved the
macros' clocks and only the clock-tree stage repaired hold, on placement parasitics.

Own checks
----------

``make own-checks`` ran afterwards by hand, since the Makefile of ``ca4d495`` stopped at the
failed verdict. The unit tests, activation (8 cycles), tag rules, four-state reset, scan
shift through all nine chains of the routed netlist and SLVT share (11.48% of 71,323
cells) passed. The floorplan check failed on the routed database with "chain 0 does not
reach scan_out[0]": it followed the chains only through buffers, and stopped at the hold
delay cells on SI pins. It now follows delay cells too and passes on the same database.
``make signoff`` now runs the own checks whatever the verdict.

Analysis of this database
-------------------------

The global-route database of this run was read again with the slow corner alone. Of the
3,000 worst violating paths, 2,986 run from the slot map into the slot map; the rest run
from the bank read-data registers into the emitter's port queues (-59.0 ps) and into P4
(-54.5 ps). On the latter the launch clock arrives at 400 ps and the capture clock at
321 ps, so the derated insertion delay costs as much as the logic. A clock tree built with
SLVT buffers on the same placement had 247 to 361 ps of insertion instead of 277 to 416 ps,
and setup before repair of -64.2 ps and -55.5 ns instead of -78.6 ps and -109.6 ns.

Not run: an ECO round and ``--record``, so ``runs/signoff.csv`` still has no row.
