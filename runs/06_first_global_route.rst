First global route
==================

The clock tree of the frozen RTL (run "Second clock tree and hold repair") went through
the new hold stage and into global routing on M2 to M7, with the stage scripts run one
after another from the saved databases (``flow/cts_hold.tcl``, then ``flow/route.tcl``
with ``ROUTE_STEP=global``), eight threads, and a hold margin of 0 ps.

Hold
----

::

    cts_hold: round 0, 1637 scan-in pins below 5 ps of hold slack
    cts_hold: round 1, 41 scan-in pins below 5 ps of hold slack
    cts_hold: round 2, 8 scan-in pins below 5 ps of hold slack
    cts_hold: 1686 delay cells on scan-in pins
    cts_hold: after repair: slow setup WNS -24.8 ps TNS -3652.4 ps, hold WNS 8.9 ps TNS 0.0 ps
    cts_hold: after repair: fast setup WNS 301.0 ps TNS 0.0 ps, hold WNS -1.1 ps TNS -3.0 ps
    cts_hold: 71313 logic cells, 8179 SLVT (11.5%)
    Design area 21237 um^2 55% utilization.

With a margin of 15 ps the general repair stalled again, at 0.009 ps on an address pin of
a wheel SRAM, where the late SRAM clock leaves no room between setup and hold. A margin of
0 ps ended it.

Global route
------------

::

    route: 0 congested global-route cells
    route: global, before repair: slow setup WNS -188.7 ps TNS -411052.3 ps, hold WNS -5.8 ps TNS -5.8 ps
    route: global, before repair: fast setup WNS 341.1 ps TNS 0.0 ps, hold WNS -9.0 ps TNS -64.3 ps

.. list-table::
   :header-rows: 1

   * -
     - After the clock tree (placement parasitics)
     - Global route, before repair
   * - slow setup WNS
     - -24.8 ps
     - -188.7 ps
   * - slow setup TNS
     - -3.7 ns
     - -411.1 ns
   * - hold WNS, worst corner
     - -1.1 ps
     - -9.0 ps
   * - overflow
     -
     - 0

The grid leaves enough tracks: no cell overflowed. Setup lost about 160 ps to the routed
wire parasitics. Setup repair on the global-route parasitics started at -111.5 ps over
3,383 endpoints and had not finished its first ten passes after 16 minutes, so the
detailed route was not reached in this session.

Measuring pass
--------------

A second global route skipped the timing repair (``ROUTE_REPAIR=0``) so that the design
could be routed and measured in full. After ``repair_design`` and antenna repair alone:

::

    route: global, after repair: slow setup WNS -111.5 ps TNS -183738.4 ps, hold WNS -5.8 ps TNS -5.8 ps
    route: global, after repair: fast setup WNS 341.1 ps TNS 0.0 ps, hold WNS -9.0 ps TNS -73.2 ps
    route: 71389 logic cells, 8182 SLVT (11.5%)

The worst path runs inside the slot map's spill search, from one group's fill counts
through a chain of 15 AND gates to another group's count, and its capture clock arrives
66 ps before its launch clock:

::

      355.4 ^ u_wheel.u_map.gen_group[30].gen_slot[7].fill[2]$_DFF_P_/CLK
      ...
     1041.0 ^ _072519_/Y (AND3x1_ASAP7_75t_SL)
     1070.4 ^ _072520_/Y (AND3x1_ASAP7_75t_SL)
     ...
     1534.4 ^ u_wheel.u_map.gen_group[8].gen_slot[1].fill[0]$_DFF_P_/D
      289.7     clock network delay at the capture flop
     -111.5     slack (VIOLATED)

The chain is the lowest-set-bit search written as a running OR over 32 positions
(``lowest_bit``, ``lowest_group`` and ``lowest_two`` in the slot map), which synthesis
kept as a ripple. Written as a prefix OR of logarithmic depth it would lose most of these
levels.

Diagnosis and next step
-----------------------

The placed picture shows the bank channels and the north-west of the core empty, with the
bank registers pulled into the centre, so the bank read data crosses about 100 um into
P3, and the emitter's grant loop spans the die. The pipe's P3 and the emitter had under
1 ps of margin at placement. Four changes follow from these runs, for the next pass:

- keep each bank's address, write-data and read-data registers in its channel (a region
  per bank), as the floorplan intends;
- give each SRAM clock pin a buffer of its own, so the macros and the row registers are
  clocked with their neighbours (run "Second clock tree and hold repair");
- write the slot map's lowest-set-bit searches as prefix ORs of logarithmic depth (an RTL
  change after the freeze, for the reason above);
- split P3 and pipeline the emitter's round-robin, which the architecture allows, if
  setup still misses after the first three.

Not run: detailed routing, antenna repair, fill, GDS, the hand-off views and a whole
sign-off run.
