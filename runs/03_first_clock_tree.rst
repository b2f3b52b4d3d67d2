First clock tree
================

The clock tree of the first placement (``flow/cts.tcl``, four threads: tree on the register
sinks with M5 wire estimates, the 20 SRAM clock pins hung on the register tree afterwards)
read, before repair:

::

    cts: before repair: slow setup WNS -261.4 ps TNS -69291.5 ps, hold WNS -82.3 ps TNS -12142.7 ps
    cts: before repair: fast setup WNS 370.1 ps TNS 0.0 ps, hold WNS -99.3 ps TNS -26584.9 ps

Repair reached -127.8 ps after 60 passes, every one on a slot-map clock gate:

::

    Startpoint: u_wheel.u_map.pick_first_group[10]$_DFF_P_
    Endpoint: u_wheel.u_map.gen_group[27].u_gate.u_icg
              (rising clock gating-check end-point clocked by clk)
    ...
      367.3 ^ u_wheel.u_map.pick_first_group[10]$_DFF_P_/CLK
      451.0 ^ .../QN
      840.6 ^ _072863_/Y (AND5x1_ASAP7_75t_SL)

Cause
-----

Each group's gate enable waited for the choice between the two candidate groups of the
spill search, which runs through a 32-group OR of free slots. A clock gate is clocked
earlier than the flops behind it, so its enable has less time than a flop's data. The SRAM
clock pins also arrived at 333 ps against 167 ps at the nearest flops, a skew of 165 ps.

Fix
---

The gate of each group now opens for both candidate groups, straight from their registers
(commit ``e065e81``). The flops keep their own hold multiplexers, so the wider enable
changes no state; the bench and the slot-map unit test pass. Placed again with this RTL:

.. list-table::
   :header-rows: 1

   * -
     - Before
     - After
   * - placed WNS before repair
     - -103.0 ps
     - -98.0 ps (TNS -141.9 ns over 3,066 endpoints)
   * - placed WNS after repair
     - +2.7 ps
     - +0.3 ps
   * - worst endpoint after repair
     - pipe P3, emitter, slot-map gate enable (+6.5 ps)
     - pipe P3 into ``ins_time`` and the emitter's occupancy; no gate enable among the worst

The SRAM clock latency is left to the next clock tree run.
