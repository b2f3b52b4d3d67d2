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
       their demand. Three ports in four held, with requests of 1 at the status budget
       (``test=retries``): the open ports' flows get at least 97% of their demand and
       ``now - sp`` stays at 64 slots or below. All flows activated in order of ``flow[2:0]``:
       at least 600 credits per 1,000 cycles
     - The RTL of ``ca4d495`` (backoff up to 256 slots, bank ``flow[2:0]``): 690 per
       mille and 392 credits per 1,000 cycles. The RTL of ``dcf7662`` (every retry at
       the longest backoff waits ``SLOTS - 1`` slots): ``test=retries`` gives 772 per
       mille and ``now - sp`` of 520 slots
   * - Activation bound
     - ``tests/activation/run.sh``
     - Handshake to slot bit within 10 cycles, on every flow bank and wheel bank
     - ``tests/activation/run.sh +bound=7``
   * - Port timing and order
     - ``tests/ports/run.sh``
     - First credit at the 19th or 20th edge after activation at ``TICK`` 1 to 6, slots
       lost per credit at each ``TICK`` (*Egress credit scheduler specification*, section
       "Limits of weighted sharing"), old-port credits after the new port's last one on a
       port change, posted writes taking effect before their access phase completes,
       credits with ``pclk`` stopped, four posted writes with ``clk`` stopped and every
       further core-register access waiting
     - ``+first_high=19``, ``+loss=5,3,2,1,1,1``, ``+loss=6,3,2,2,1,1``,
       ``+order_release_first=1`` (the old port released before the change),
       ``+setup_lead=7`` and ``+stop_room=5``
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
       chains, routing layers up to M7, and sign-off's feed points (``CHECK_POWER``,
       default ``signoff/ecs.toml``) on M7 straps of their net and at least 36 um apart
       for both rails together
     - ``CHECK_SETTINGS=tests/cases/floorplan_top_m9.mk``; a database with one state
       macro turned to R0; the feed points of ``ca31bdd`` (each rail on its own 40 um
       grid, closest 28.3 um)
   * - Placement gate
     - ``make ci-flow`` (``flow/ci_checks.tcl``)
     - Constraints that match nothing, untimed endpoints, macro placement, supply
       connections, and the 10% derate on the SRAMs' setup and hold checks
     - The functional SDC of ``9416e44``, whose SRAM checks equal Liberty's (50.0 ps)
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
   * - Stages of the build
     - ``make stages-check`` (``scripts/stage_fingerprints.py``); CI's part ``repeat``
       through scan stitching
     - Each stage of the build equals the build that made the committed views
       (``views/ecs_top_stages.txt``): the netlist, each DEF section of each database, the
       global routes and the parasitics; a database file that differs with equal text is
       printed as a note
     - A build of ``b0de54f`` whose scan stitching removed the ties in the other order
       (fails at the clock tree); a set with one hash changed; a clock-tree database with
       one cell moved; a build folder without the routed database; a set with a line it
       cannot read

Mutants
-------

Sign-off's mutant check is run at its default draw and at seeds 1, 2 and 3, each into an
output folder of its own (``signoff run signoff/ecs.toml --only mutants -j 3 --seed N
--out build/mut_sN``). Every draw must catch 26 of its 30 mutants. A survivor is answered
with a testbench step that shows it at the ports, or it is listed in the run record
"Mutant draws of the testbench" with the reason why no port shows it. The steps below were
added for survivors, and each was seen to fail on a copy of the RTL with the change in the
last column.

.. list-table::
   :header-rows: 1

   * - Step (run)
     - What it holds
     - RTL change that fails it
   * - Re-activation ahead of both tags, then paused (``test=activation``)
     - The flow is inserted at its finish slot, 120 slots on, not at its eligible slot 30
       slots on, so it reads ``in_wheel`` 1 between the two
     - ``finish_later`` in the finish-time pipeline compared the other way round
   * -
     - It leaves the wheel at its finish slot with its balance kept: ``in_wheel`` 0,
       balance 1
     - A closed flow keeps ``in_wheel`` (``state_next[60]`` not cleared)
   * -
     - A paused flow gets no credit there
     - ``closed`` taken from the idle state only
   * - Full window end (``test=overload``)
     - 512 flows at step 1,022 slots and 32 flows shaped to 986 to 1,010 slots: every
       flow gets all its credits within 15,600 cycles
     - A slot reserved in sp's own group not added to the working copy of the due search
   * -
     - No flow waits over a quarter turn (256 slots) past its step or its shaper
     - Every insert placed 300 slots past its clamped time
   * -
     - No shaped flow gets a credit more than 16 cycles inside its shaper, although the
       wrapped ones are served early
     - ``held`` without the eligibility term
   * -
     - ``SPILL_COUNT`` rises by at least 32
     - ``reserve_spill`` tied to 0
