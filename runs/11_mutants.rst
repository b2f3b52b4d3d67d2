Mutant draws of the testbench
=============================

Sign-off's mutant check was run on the RTL as of ``9fdf188`` at its default draw and at
seeds 1, 2 and 3, first with the testbench of ``9fdf188`` and then with that of ``b2b8bff``,
three threads each and every run into its own folder (``_before`` and ``_after``):

::

    signoff run signoff/ecs.toml --only mutants -j 3 --out build/mut_s0_after
    signoff run signoff/ecs.toml --only mutants -j 3 --seed N --out build/mut_sN_after

Before the change, seed 3 caught 25 of its 30 mutants, one below the bar of 26. Its
survivors and those of the other draws are mostly in the slot map's spill search and its
holds of ``sp``, and these need a wheel that is full up to the end of the window.

Added steps
-----------

Two steps were added, each in a run whose theme it shares, so the testbench keeps its
twelve runs.

The activation run (``test=activation``) now re-activates a flow ahead of both its tags
(finish slot 120 slots on, eligible slot 30 slots on) and pauses it at once. The flow must
be inserted at the later tag, so a table read between the two slots must show
``in_wheel`` 1, and one after the finish slot ``in_wheel`` 0 with the balance of 1 kept
and no second credit. Seed 3's survivor 28 (``finish_later`` inverted in the finish-time
pipeline) inserts the flow at its eligible slot instead, where it leaves the wheel early.

The overload run (``test=overload``) now ends with a full window end at ``TICK`` 6. 512
flows at step 1,022 slots are activated together, get one credit four a slot and go back
1,022 slots on, so they form a band of full slots that reaches the end of the window,
three whole 32-slot groups once the band is served. Once 200 of them are back, 32 flows
shaped to 986 to 1,010 slots are activated. Their put-backs land inside the band and
spill through it across group boundaries, and once the window end is full the spill
search wraps to ``sp + 1``, where the flow is served early, held by rule 2 and put back
again. The step checks at the ports that every flow gets its credits within 15,600
cycles, that no flow waits more than a quarter turn (256 slots) past its step or shaper,
that no shaped flow gets a credit more than 16 cycles inside its shaper, that
``SPILL_COUNT`` rises by at least 32 and that ``CREDIT_COUNT`` matches. In the bench run of
``b2b8bff`` the band's longest gap stays within its step and the shaped flows' gaps within
8 cycles of their shapers, with 1,092 spills. The run's watchdog went from 100 to 120 us,
since the run now ends at 90 us.

Each new check was seen to fail on a copy of the RTL in the build folder, none of them
committed:

.. list-table::
   :header-rows: 1

   * - Check
     - RTL change
     - Failure
   * - ``in_wheel`` 1 between the tags
     - ``finish_later`` compared the other way round
     - ``flow 140 in_wheel 0``
   * - ``in_wheel`` 0 past the finish slot
     - a closed flow keeps ``in_wheel``
     - ``flow 140 in_wheel 1``
   * - balance and credit count
     - ``closed`` from the idle state only
     - ``balance reads 0, expected 1``, ``flow 140 got 2 credits``
   * - credits within 15,600 cycles
     - a slot reserved in ``sp``'s group not added to the working copy
     - ``32 flows still owed credits``
   * - quarter-turn bound
     - every insert 300 slots past its clamped time
     - band 1,819 and shaped flows 1,860 cycles over
   * - shaper lower bound
     - ``held`` without the eligibility term
     - ``a shaped flow got credits 796 cycles inside its shaper``
   * - ``SPILL_COUNT``
     - ``reserve_spill`` tied to 0
     - ``SPILL_COUNT rose by 0``

The changes behind the rows for the 15,600 cycles and the quarter turn make the earlier
steps of the overload run fail or time out first, so those two were run on a copy of the
testbench that runs the full window end alone, with the step's code unchanged. The others
ran the whole run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught of 30, bench of ``9fdf188``
     - Caught of 30, bench of ``b2b8bff``
     - Control, caught of 20 (before, after)
   * - default
     - 27 (1 proven equivalent)
     - 27 (1 proven equivalent)
     - 20, 20
   * - seed 1
     - 28
     - 28
     - 19, 19
   * - seed 2
     - 26
     - 26
     - 18, 18
   * - seed 3
     - 25 (1 proven equivalent, 1 set aside)
     - 26 (1 proven equivalent, 1 set aside)
     - 19, 19 (1 proven equivalent in each)

All twelve runs pass with the bench of ``b2b8bff`` (``signoff run signoff/ecs.toml --only
bench -j 3 --out build/bench``): 7.7 s of simulation by sign-off's figure, 9.5 s of wall
time summed over the run logs, of which 1.7 s is the overload run (1.0 s before).

Survivors
---------

Every survivor of the runs before the change is listed with its status after it. The
mutants proven equivalent or set aside by the tool are not listed (default draw 7, seed 3
0 and 21, control 93 of the default draw and 108 of seed 3). Reasons marked "by reading"
come from the RTL and were not simulated.

.. list-table::
   :header-rows: 1

   * - Draw, number
     - Mutant
     - Status
   * - seed 3, 28
     - ``finish_later`` inverted (finish-time pipeline)
     - Caught by ``test=activation``
   * - default, 0
     - ``release_age == 2'd3`` compares with 2 (APB bridge)
     - Survivor. The core side ends the bridge clear one cycle earlier. No write can move
       the write pointer in that time, because the APB side accepts writes only after the
       acknowledge has fallen, so the only change is the end of an access that waits for
       the clear, by one ``pclk`` edge at some phases. The interface gives that time only
       as about 90 ns.
   * - seed 2, control 108
     - ``release_age[1]`` inverted (APB bridge)
     - Survivor. From its reset the count reads 2, 1, 0, 3 instead of 0, 1, 2, 3, so it
       reaches 3 in the same cycle. It then runs on through 1, 0 and 3 instead of holding,
       but the line-up also needs the clear acknowledge, which is set only while the
       request is seen, and the request resets the count (by reading the mutated netlist).
       No input can show it.
   * - default, 15
     - bit 31 of the fence of the slot reserved at the last edge stuck at 1 (slot map)
     - Survivor. ``sp`` can take slot 31 of its group while an insert reserved at the last
       edge lies below it in the same group, and comes back for that slot a cycle later
       (by reading). Flows of the two slots then leave a few cycles apart in the other
       order. No rule at the ports orders the credits of different flows by slot, and
       ``SP`` shows the step back for one cycle only.
   * - default, 17
     - port-block bit stuck at 1 in the write enable of ``PORT_INTERVAL`` 13 (registers)
     - Survivor. It needs a core write with index 13 in the block at 0x100, which the
       bridge never sends because only indices 0 to 11 are mapped there (by reading). The
       tool's proof did not decide it in its time.
   * - seed 1, 17
     - crowded-pick term of the pick hold stuck at 1 (slot map)
     - Survivor. It holds ``sp`` one cycle longer when two inserts in a row meet in one
       group and the second goes to a group before the window end. Only the pace of
       ``sp`` changes, and no step bounds it to the cycle.
   * - seed 1, 23
     - ``groups_below`` of the target's group all ones in the search with the pointer's
       group (slot map)
     - Survivor. It changes the second candidate group only when every group but the
       target's and the pointer's is full (by reading). The wheel holds at most 2,048
       entries, so at most 16 of the 32 groups are full.
   * - seed 1, control 98
     - crowded-pick term of the pick hold stuck at 0 (slot map)
     - Survivor, see "Not checked"
   * - seed 2, 0
     - bit 15 of the two-group count inverted in the search with the pointer's group
       (slot map)
     - Survivor. It misses group 16 as the second candidate, which matters only when no
       group after the target's has room, the target is in group 30 or 31, 15 other
       groups are full and the first candidate's last room is taken by the insert ahead
       (by reading). That needs 1,920 entries in one arrangement.
   * - seed 2, 6; seed 3, 10
     - clock of the ``PORT_INTERVAL`` 7 and 29 gates inverted (registers)
     - Survivor. The register takes a written interval half a cycle early, so the pacer
       sees it one cycle earlier (by reading). This shows only when the pacer's count
       ends in that cycle, and the cycle in which a posted write reaches the core is not
       defined at the ports.
   * - seed 2, 15; seed 3, 30; seed 3, control 101; seed 2, control 107
     - full-group count, group offsets and third group of the entry test
       (``enter_sure``), and ``pick_far`` stuck at 0 (slot map)
     - Survivor. Each only chooses whether ``sp`` is held or fenced while an insert is in
       the search. A copy of the RTL without the find hold, without the pick hold of
       wrapped inserts and without the fence of the slot reserved at the last edge passed
       the whole overload run, so no step shows these choices.
   * - seed 2, 19
     - slot 25 of group 7 missed in the pointer group's room (slot map)
     - Survivor. With ``sp`` in group 7 and slot 25 its only other free slot, a wrapped
       insert goes to group 8 instead (by reading). Such an insert is early either way and
       is held by rule 2 when served, so no credit moves.
   * - seed 3, 3
     - bank bit 0 stuck at 1 in the banks with a waiting dequeue (wheel)
     - Survivor. Banks 0 and 2 take the room test of a bank without a waiting dequeue. A
       queue overflows only with four inserts queued and more in the search while a
       dequeue of that bank waits. Internal probes saw at most three inserts in any bank
       queue during the overload run.
   * - seed 3, 8
     - ``test_mode`` stuck at 0 in the data-register gate of flow bank 0
     - Survivor. It shows only with ``test_mode`` high, which the interface requires low
       in functional mode and which the sign-off configuration holds at 0 after scan
       insertion. The tool's analysis of clock-gate test pins did not finish.

Not checked
-----------

The full window end step did not reach the case that seed 1's control mutant 98 needs: a
pair of inserts in which the first takes the last room before the window end and the
second, the last insert in the search, wraps while ``sp`` moves. Internal probes counted
26 to 28 wrapped picks after such a pair in the step, and in all but one or two a later
insert in the search held ``sp``. Copies of the RTL without the pick hold of wrapped
inserts, without the exclusion of ``sp``'s own slot from the pick, and without the pick
hold, the find hold and the fence of the slot reserved at the last edge together, all
passed the whole overload run. The holds of ``sp`` during the search are therefore not
shown to be needed by any step of the testbench. The internal counts in this record (full
groups, wrapped picks, bank queue depth) come from a testbench copy that read signals
inside the design, built on an earlier version of the step that also activated eight
single-credit flows, and no run checks them.
The mutants were not run with the late-synchroniser model of ``ecs_sync``.

Draws on the RTL of ``9416e44``
-------------------------------

The RTL of ``9416e44`` keeps the posted writes accepted after a core reset, refuses flows
on ports 48 to 63 and spreads the code-7 backoff over the last 256 slots of the window. The
mutant check was run again on ``c5a553f``, which holds that RTL and the testbench of
``8225297``, at its default draw and at seeds 1, 2 and 3, with two threads and each draw
into its own folder:

::

    signoff run signoff/ecs.toml --only mutants -j 2 --out build/mut_s0
    signoff run signoff/ecs.toml --only mutants -j 2 --seed N --out build/mut_sN

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught of 30
     - Control, caught of 20
     - Survivors
   * - default
     - 27 (1 proven equivalent)
     - 20 (1 set aside)
     - 0, 15, 17
   * - seed 1
     - 28
     - 19
     - 17, 23, control 98
   * - seed 2
     - 26
     - 18
     - 0, 6, 15, 19, control 107 and 108
   * - seed 3
     - 26 (1 proven equivalent, 1 set aside)
     - 19 (1 proven equivalent)
     - 3, 8, 10, 30, control 101

Every draw reaches the bar of 26, with the same counts as the draws on the testbench of
``b2b8bff``. Every survivor is the mutant listed for the same draw and number under
"Survivors", and each keeps the reason given there. Of the two modules that ``9416e44``
changed, the bridge keeps its two survivors in ``release_age``, which the commit did not
touch, and no mutant in the finish-time pipeline survived. No testbench step was added.

The three survivors of the default draw were checked again by simulation. Each change was
made by hand in one copy of the RTL in the build folder, switched on by a plusarg of its
own and not committed, and the testbench was built from it with Verilator at ``-O0``. The
twelve runs of the design file and ``test=blocked`` and ``test=retries`` passed with no
change on and with each change on:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Runs on the copy
     - Status
   * - default, 0: ``release_age == 2'd3`` compares with 2
     - All 14 runs pass, and their logs match those with no change line for line. The two
       reset runs of ``tests/sync_jitter/run.sh`` with this copy pass at jitter seeds 1 to
       30 (60 runs).
     - Survivor, for the reason above. The APB side clears its write pointer, its read
       request and its clear request at one ``pclk`` edge, so their copies arrive in one
       ``clk`` cycle, or one cycle apart when a synchroniser settles late. The line-up
       two cycles after the request has fallen reads the same pointer as at three. After
       a core reset it reads the noted queue end instead, which ``9416e44`` holds until the
       line-up, so the earlier line-up reads the same value there too.
   * - default, 15: bit 31 of the fence of the slot reserved at the last edge stuck at 1
     - All 14 runs pass. The overload run counts 1,075 spills against 1,092 and its shaped
       flows end from 2 cycles under to 7 over their shapers, against 0 under and 8 over,
       and ``test=blocked`` gives 316 open credits per 1,000 cycles against 318, so the
       change is reached. The slot map's unit test, built
       as in ``tests/unit/run_slot_map.sh`` for 1,024 slots from the same copy, fails with
       the change on (``sp passes used slot 542 moving from 541 to 543``, then ``sp moves
       past now``) and passes without it.
     - Survivor. It is one of the holds of ``sp`` that no step shows to be needed, as
       described under "Not checked". The step back of ``sp`` is seen only inside the
       wheel, by the unit test.
   * - default, 17: port-block bit stuck at 1 in the write enable of ``PORT_INTERVAL`` 13
     - All 14 runs pass, with logs that match those with no change. ``test=apb`` writes
       0x134, index 13 of the block at 0x100, and gets ``apb_pslverr``.
     - Survivor. The bridge passes a core access in the block at 0x100 only for indices 0
       to 11, so the core never sees a write with index 13 there (by reading).

Two survivors of the seeded draws were also run on sign-off's own builds of the draw
(``bench0`` in each folder). Seed 2's control 108 passes ``test=apb``, ``test=core_reset``
and ``test=apb_reset`` with logs that match those of the same build with no mutant on, as
its reason under "Survivors" expects. Seed 3's survivor 3 passes ``test=blocked`` and
``test=retries``, the two runs that keep the most refused flows coming back through the
wheel. The four draws took 873 s (default), 855 s, 1,006 s and 1,066 s by sign-off's
figures.

The draws did not run the late-synchroniser model, ``test=blocked`` or ``test=retries``,
which are not among the twelve runs of the design file.
