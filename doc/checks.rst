Project checks
==============

Sign-off is the installed ``signoff`` command, configured in ``signoff/ecs.toml``. The
checks below cover what it does not measure. Each prints its progress, ends with PASS or
FAIL and exits nonzero on a failure, a build error or a time-out. Each was seen to fail on
the bad input in the last column.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - What it holds
     - Bad input that fails it
   * - Slot map
     - ``tests/unit/run_slot_map.sh``
     - No fill count above four (L2), no insert behind ``sp`` (O5), due order, slip
       limit, spill wrap, every flow dequeued once, at 768, 1,024 and 1,536 slots
     - Copies of the slot map without the pick fence, without the second group, or
       without the hold for an insert arriving that cycle
   * - Slot map, jumps of ``sp``
     - ``tests/unit/run_slot_map.sh`` (``+jump_only`` alone)
     - An insert that is due or near while ``sp`` jumps next to full slots never
       writes a fifth entry, is dequeued once and not a wheel turn late
     - Copies of the slot map without the hold for an entering insert, without the
       search, pick or reserved-slot fence, or with every slot taken as free
   * - Resets with late synchronisers
     - ``tests/sync_jitter/run.sh``
     - The ``apb_reset`` and ``core_reset`` runs, 60 seeds each, with a model of
       ``ecs_sync`` that passes a changing bit one edge late at random: no posted
       write replayed or lost
     - The bridge of ``ca4d495``: 108 of 120 runs fail, every ``apb_reset`` failure
       after a one-cycle ``presetn`` pulse
   * - Throughput
     - ``tests/throughput/run.sh``
     - Half of the ports held by ``fc_xoff``: the open ports' flows get at least 97% of
       their demand. All flows activated in order of ``flow[2:0]``: at least 600
       credits per 1,000 cycles
     - The RTL of ``ca4d495`` (backoff up to 256 slots, bank ``flow[2:0]``): 690 per
       mille and 392 credits per 1,000 cycles
   * - Activation bound
     - ``tests/activation/run.sh``
     - Handshake to slot bit within 10 cycles, on every flow bank and wheel bank
     - ``tests/activation/run.sh +bound=7``
   * - Tag rules
     - ``tests/tags/run.sh``
     - Tags across the 2^20 wrap, staleness, write-back on every service, release after
       a refusal of over 2^19 slots (L3)
     - ``tests/tags/run.sh +skew_finish``, and the RTL with
       ``tests/cases/tags_refusal_old_tags.patch`` applied (``RTL=`` a patched copy)
   * - Four-state reset
     - ``tests/reset_x/run.sh``
     - No control output unknown after reset and after initialisation (Icarus)
     - The RTL with ``tests/cases/reset_x_output_not_reset.patch`` applied
       (``RTL=`` a patched copy): ``cr_valid`` is unknown after initialisation
   * - Scan shift
     - ``tests/scan/run.sh DATABASE CHAINS``
     - Shift through all nine chains of the stitched netlist, every flop in its place
     - A chain file with two neighbouring flops swapped; the unstitched database
       ``scan_swap.odb``
   * - Floorplan and settings
     - ``make check-floorplan``
     - Utilisation, aspect ratio, macro rows, orientations and keep-outs, pin sides, nine
       chains, routing layers up to M7
     - ``CHECK_SETTINGS=tests/cases/floorplan_top_m9.mk``; a database with one state
       macro turned to R0
   * - SLVT share
     - ``scripts/check_vt_share.py NETLIST``
     - SLVT cells at most 35% of all cells
     - ``tests/cases/vt_share_over.v``
   * - Layers above M7
     - ``flow/check_layers.py GDS`` (run by ``make gds``)
     - No shape on M8, M9, V7 or V8 in the GDS
     - A GDS with one M8 shape added
   * - Abstract layers and pin edges
     - ``flow/check_layers.py LEF`` (run by ``make views`` and ``make handoff``)
     - No pin or obstruction on M8, M9, V7 or V8; every signal pin on its interface's
       edge and layer (``fs_`` and ``cr_`` north on M5, ``fc_xoff`` east on M4, APB, scan,
       ``test_mode``, clocks and resets south on M5)
     - A copy of the abstract with ``fc_xoff[5]`` moved to the north edge
