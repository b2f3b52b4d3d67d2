Design review
=============

Before any design work, the plan was reviewed against the requirements by
reviewers who had no part in writing it. Each finding below comes with its
failing case, and *Egress credit scheduler specification* contains its fix.
Findings O are from ordinary operation, L from limits, errors and mode changes,
and B from the budgets. A cover is a run of the testbench, named by its
plusargs, or one of the project's own checks.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Cover
   * - O1
     - 20 unshaped flows at steps 10 and 20 with ``TICK`` 1 ask for 1.5 credits
       a cycle against 0.85. The wheel falls more than 20 slots behind, every
       credit sets the insert time to ``now``, and the split becomes 1:1
       instead of 2:1.
     - High
     - Real time decides eligibility only. The wheel position is
       ``max(F, sp + (E - now))``.
     - ``test=overload``, with two weights, checks the shares.
   * - O2
     - With ``weight_step`` at most 255.9 slots, 2,048 active flows ask for 8
       services a slot against 4 entries. Every slot spills and the wheel
       behaves as a FIFO.
     - High
     - ``weight_step`` widened to 10.3 bits (up to 1,023.9 slots). The limits
       of weighted sharing are stated in the specification.
     - ``test=workload`` activates all flows at two weights and checks each
       class's share and the rate.
   * - O3
     - Flows at steps 1 and 16 on a port with a token every 25 slots get 4 and
       7 of 11 tokens, because the flow served more often backs off further.
     - High
     - A four-entry credit queue per port, so a grant is refused only when it
       is full. Steps are set from the port's rate. Within a full port the
       shares can invert (34, 133 and 133 of 300 for weights 2:1:1 at
       ``9fdf188``), a limit stated in the specification. A per-port virtual
       time was not taken, since it costs about 43 refusals a grant on a
       loaded port.
     - ``test=pacing``, with one port oversubscribed 2:1, bounds each flow's
       share and shows that no flow starves. The bound is a tenth of the
       port's credits, and the heaviest flow gets 34 of 300.
   * - O4
     - A flow with a 1,000-slot shaper interval and a backlog of 1, activated
       again every 500 slots, gets ``E = now`` each time and twice its shaped
       rate.
     - Medium
     - Activation sets ``F = max(F, sp)`` and ``E = max(E, now)`` and inserts
       at ``max(F, sp + (E - now), sp + 1)``. Tags too far ahead are taken as
       stale and replaced.
     - ``test=status`` activates a trickle flow shaped to 40 slots again 20
       cycles after each credit, and checks that its credits keep the shaper
       spacing.
   * - O5
     - Slots 296 to 300 are occupied and ``now`` is 310. The due search takes
       slot 300 while P3 gives flow *g* the time 304. A cycle later ``sp``
       jumps to 310, and P4 inserts *g* behind it, one turn (about 4,000
       cycles) late.
     - Medium
     - P4 clamps the time again to ``sp + 1``, and the due search ORs the bit
       of the slot in P4 into its input.
     - ``test=overload`` at ``TICK`` 1 with refusals bounds every flow's credit
       spacing. Slot-map unit test (tests/unit).
   * - L1
     - Flow 5 is active with a backlog of 1. Its credit takes the balance to 0,
       it is not put back, and ``in_wheel`` stays set. The next activation
       only writes the balance, and the flow is never served again.
     - High
     - The grant that empties the balance clears ``in_wheel`` in the same
       write. A status operation right behind it sees this through forwarding.
     - ``test=status`` activates flows with a backlog of 1 back to back.
   * - L2
     - Under slip every re-insert is clamped to one full slot X. Insert A finds
       X+1 with 3 entries, and insert B one cycle later still sees 3 and writes
       a fifth entry. It is lost while ``in_wheel`` stays set.
     - High
     - Each spill search counts the reservation of the insert one cycle ahead
       of it.
     - ``test=spill`` drives many inserts at one slot and checks that every
       flow keeps receiving credits. Slot-map unit test (tests/unit), which checks
       that no count exceeds four.
   * - L3
     - Refusals wrote only the backoff. After 2^19 slots of ``fc_xoff`` (2.5 ms
       at ``TICK`` 4) the 20-bit compare flips, and the released port's flows
       look ineligible for another 2.5 ms.
     - High
     - Every service writes back ``F = max(F, sp)`` and ``E = max(E, now)``,
       and the staleness rule of O4 covers idle flows.
     - Tag-rule unit test (``tests/tags``), with tags on both sides of the
       2^20 wrap and a refusal run of over 2^19 slots.
   * - L4
     - A slot-map group with no insert or dequeue during ``rst_n`` is gated off
       and keeps its counts. A stale entry later serves flow 5 again, and the
       flow sits in the wheel twice.
     - High
     - Every clock gate's enable includes its domain's synchronous reset.
     - ``test=core_reset`` resets the core in mid-traffic, checks that no
       credit appears for a flow not activated again and that every register
       reads its reset value.
   * - B1
     - A slot serves four flows and ``now`` moves one slot every ``TICK``
       cycles, so ``TICK`` 7 caps the rate at 4/7 = 0.57 credits a cycle.
     - Medium
     - ``TICK`` is limited to 1 to 6, and other writes are ignored.
     - ``test=workload`` at ``TICK`` 6. ``test=apb`` writes 0 and 7 to
       ``TICK``.
   * - B2
     - With P0 alternating, a saturated ``fs_`` leaves 0.5 x 0.85 = 0.43
       credits a cycle.
     - Medium
     - A status operation takes at most one dispatch slot in four while a
       schedule operation waits.
     - ``test=workload`` keeps status traffic at this budget through its
       measuring window.
   * - B3
     - Five or six wheel banks need 105 or 121 um between the macro columns,
       against 102 um.
     - Medium
     - Portrait outline, height 1.2 times the width. A ``SLOTS`` above 1,024
       puts the extra wheel banks in a second row, and the outline is derived
       again.
     - Floorplan check, trial placement.
   * - B4
     - The cell ceiling was read as 75,000 (1.5 times 50,000).
     - None
     - No change. The limit sets ``cells`` to 100,000, twice the estimate,
       because synthesis settings alone move the count by half, so synthesis
       may hold 150,000. The plan's wording now says so.
     - No test needed. The sign-off size check holds synthesis to 150,000
       cells.
   * - B5
     - The four flows of one slot with equal steps are put back into one slot
       in four consecutive cycles. That is eight cycles of read-modify-write
       for one wheel bank, and without a queue P4 would stall.
     - Medium
     - A queue of four inserts per wheel bank.
     - ``test=workload``.

Second review
-------------

A second reading of the plan against the requirements found six more cases,
R1 to R6. Each was turned into a test and run on the design as it stood before
any change (``ca4d495``). Four failed and were fixed in the design. One held.
The reset case found three other faults, which were fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - ``sp`` is 100 and ``now`` is 120. Slot 110 holds one flow and 111 is
       full. An insert for slot 101 is found free while the due search takes
       slot 110, and a clamp against the new ``sp`` would put the flow into the
       full slot 111 and lose it.
     - High
     - None needed. The time is clamped against the current ``sp`` as the
       insert enters the search, and ``sp`` is held behind every insert in the
       search and pick stages and behind the slot reserved at the last edge.
       The test passed on ``ca4d495``.
     - Slot-map unit test, jumps of ``sp`` next to full slots with due and near
       inserts at 14 cycle offsets (tests/unit).
   * - R2
     - ``rst_n`` is low for a few core cycles between two ``pclk`` edges. The
       core side of the bridge clears its read pointer, the APB side keeps its
       write pointer, and old writes are replayed.
     - High
     - The core side never cleared its read pointer on a core reset, so that
       case held. The test found three other faults, now fixed. A one-cycle
       ``presetn`` pulse could replay a write when one synchroniser passed a
       bit a cycle before another. ``fs_ready`` rose for one cycle during
       initialisation after a one-cycle core reset. A write accepted just after
       a short core reset was dropped without ``apb_pslverr``. The two sides
       now clear through a four-phase handshake, the intake's ready flop is
       reset, and a write accepted before the APB side learns of a core reset
       is performed after initialisation.
     - ``test=core_reset`` and ``test=apb_reset``, with pulses of one to four
       cycles of each reset at many phases of the other clock, after the writes
       drained and while a write crossed, and a write in the first cycle after
       each reset. ``test=core_reset`` also sweeps a write over the first five
       ``pclk`` edges of a 100 ns core reset: each write that completes without
       ``apb_pslverr`` is performed once. tests/sync_jitter runs both with
       synchronisers that pass a changing bit one cycle late at random.
   * - R3
     - A flow on a port under ``fc_xoff`` has four credits queued and reports a
       backlog of 5 after 2 KB more arrive. Writing 5 to the balance grants
       4 + 5 credits for data that needs 5.
     - High
     - The message carries the credits requested since the flow's previous
       message. It is added to the balance, which saturates at 65,535, and an
       idle message clears the balance.
     - ``test=status`` sends two requests while the port holds four credits,
       and checks that the flow gets exactly their sum.
   * - R4
     - 24 of 48 ports are held by ``fc_xoff``. Their 1,024 flows retry every
       256 slots, four operations a slot, and the open ports get 0.19 credits
       a cycle instead of 0.30. The test measured 690 per mille of the open
       flows' demand.
     - High
     - After doubling to 256 slots the backoff goes to ``SLOTS - 256 + (f mod
       256)`` slots for flow *f*, so 2,048 refused flows add at most 2.3
       operations a slot, spread over the last 256 slots of the window.
     - tests/throughput, runs ``test=blocked`` and ``test=retries`` (three ports
       in four held): at least 97% of the open flows' demand, and in
       ``test=retries`` the wheel at most 64 slots behind ``now``.
   * - R5
     - All flows active at step 850, activated so that each eighth of the wheel
       holds the flows of one bank. Each credit reads and writes that bank's
       state macro, so the rate falls to 0.5 a cycle. The test measured 392
       credits per 1,000 cycles.
     - High
     - The bank is the XOR of the flow number's 3-bit fields, so the usual
       activation orders spread over all banks. Flows that all map to one bank
       and fall due together stay limited to 0.5 a cycle, a limit stated in the
       specification.
     - tests/throughput, the workload activated in order of ``flow[2:0]``: at
       least 600 credits per 1,000 cycles.
   * - R6
     - Shaped flows clamped to the end of the wheel fill slots 1,120 to 1,123.
       An unshaped flow with ``F`` 1,120 is placed at slot 101 by the second
       spill pass and gets a credit 1,019 slots early, which is never repaid.
     - Medium
     - Rule 2 also holds a flow whose valid ``F`` is later than ``sp``. It is
       put back at ``F`` without a credit.
     - ``test=early``: the second credit of each unshaped flow comes no earlier
       than its finish time.

Release 1.1
-----------

The plan for release 1.1 (weighted shares within a full port, as an ECO on the
routed design of release 1.0) had the same review. Its findings are E1 to E3.
Release 1.1's sources are the patches in ``eco/eco1``, and its covers run on
the patched copy that ``make eco1-src`` writes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Cover
   * - E1
     - In ``test=pacing`` (port 7 freed every 4 slots, flows 20, 21 and 22 at
       steps of 4, 8 and 8 slots), a refused flow put back at its own step
       with ``F`` advanced keeps its phase against the pacer, so each flow
       wins all or none of its windows: about 150, 150 and 0 of 300 against
       150, 75 and 75.
     - Critical
     - ``F`` advances only on a grant. Each port scales its flows' steps
       until their demand meets its rate, so the wheel serves them in order
       of ``F`` (specification, section "Port scale").
     - ``test=pacing`` on the patched copy: flows 20 to 22 within 15 per mille
       of the model (149, 76 and 75 credits), the shares case at its end,
       ten flows at weights 4:2:1 with two shapers, each against the model
       and its weighted share, and the overfill step: weights 2:1:1 on a port
       asked 1.25 and 1.4 times its rate, each flow within 15% of its share,
       and one flow on each port asking five times its rate.
   * - E2
     - With the blocked run's 0.76 operations a cycle in use, four flows at a
       step of 4 slots polling an open port paced at 64 cycles add 0.25
       operations a cycle for 0.016 credits a cycle, and the other open ports
       fall to about 80% of their demand.
     - Major
     - A refused flow on a paced port waits its scaled step, at most 256
       slots, above ``s`` = 1 or while the wheel lags, and one token interval
       doubled on each refusal in a row at ``s`` = 1. A port stopped by
       ``fc_xoff`` and a step below one slot keep the doubling backoff.
       Refusals and polls are in the specification's throughput table.
     - tests/throughput, ``test=blocked`` on the patched copy: port 0 carries
       those four flows, the open ports get at least 97% of their demand, and
       port 0 is polled at most twice per credit.
   * - E3
     - The worst setup path of release 1.0 (+1.3 ps at SS) runs from
       ``u_pipe.g_bank[0].u_bank.read_data[35]`` to ``u_pipe.ins_time[1]``.
       Copying the resynthesised cones of ``ins_time`` and the state
       write-back would replace over a thousand sized cells of P3.
     - Major
     - The RTL patch adds the per-port scale beside ``port_full`` and forms
       the scaled step in P2 into a register of its own, so P3's path from the
       flow-bank read data to the insert time gains one 2:1 select. The
       layout ECO is to keep 1.0's logic and sizing.
     - Open. The layout ECO ran to a routed database (run "Release 1.1
       layout ECO"): the patch leaves P3's 1.0 cells in place, but its own
       P2 scaled step into ``u_pipe.p3_step`` misses setup at SS by
       508.6 ps on the routed extraction and by 122.4 ps at best after the
       round's repairs on placement estimates, with ``u_pipe.ins_time``
       behind it. No ``ecs_eco1`` sign-off ran, so the ``[frozen]`` figures
       and ``equiv`` are not measured.
