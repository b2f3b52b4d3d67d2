Egress credit scheduler specification
=====================================

The egress credit scheduler (``ecs_top``) turns flow-status messages from the
ingress virtual output queues into paced fabric credits. Each credit lets one
of 2,048 flows send 2 KB toward one of 48 egress ports. The block keeps every
active flow on a timing wheel of 1,024 slots and serves it at the later of its
weighted finish time and its shaper eligible time. It must sustain at least 0.6
credits a cycle at 850 MHz (8.4 Tb/s) with all flows active. It is laid out
flat on ASAP7 with a seven-layer stack (M1 to M7) and contains 20 SRAM macros.

What you see at the ports and registers, including the message and credit
formats, the register map and the visible effect of each reset, is given in
*Egress credit scheduler interface* and is not repeated here. No run has
produced a figure yet. Every figure on this page is marked as planned, or as
derived from the plan and the kit's data.

Credit scheme
-------------

An ingress line card keeps one virtual output queue per egress queue, which
removes head-of-line blocking in front of the fabric (*Understanding Crossbar
Fabrics & The iSLIP Algorithm*, section "A Little Background"). When the fabric
scheduler hands out credits per egress output queue, the deep buffers move to
ingress and the egress queues can be shallow, just deep enough to cover the
round trip (*What is VOQ and why you should care? - Part 3*, section "Absolute
VOQ"). The introduction of *Understanding Crossbar Fabrics & The iSLIP
Algorithm* quotes a fabric scheduler with the same kind of credit system, which
checks the egress buffer of a port before it sends a grant.

This block is that credit generator for one slice of two. A flow is one
ingress virtual output queue toward one egress port. The ingress side reports
the flow's backlog in credits, and the block grants 2 KB at a time at the rate
that the flow's weight, its shaper and its port allow. The 0.6 credits a cycle
exceed the slice's 7.2 Tb/s of ports, because the fabric needs speedup to
avoid drops at ingress (*What is VOQ and why you should care? - Part 3*,
section "Oversubscription"). The egress traffic manager stops a port's credits
with ``fc_xoff``, a form of the egress-to-ingress feedback in *What is VOQ and
why you should care? - Part 3*, section "External Port/Port Group VOQ". Ports that are ready to send are picked
round-robin, as in the grant step of iSLIP (*Understanding Crossbar Fabrics &
The iSLIP Algorithm*, section "What iSLIP Does").

Scheduling rule
---------------

Wheel time is counted in slots. The real-time counter ``now`` advances one slot
every ``TICK`` core cycles, and the service pointer ``sp`` follows behind it.
Times are 20 bits wide and compared modulo 2^20. Each flow has a finish time
``F``, an eligible time ``E``, a credit balance, an ``in_wheel`` flag and a
backoff exponent. Its configuration holds ``weight_step`` (the inverse of its
weight in slots per credit, so that no divider is needed), ``shaper_interval``
and its port.

The due search picks the first non-empty slot in ``[sp, now]``. The wheel reads
that slot, clears its fill count and passes its flows in entry order to the
finish-time pipeline as schedule operations. If no slot in that range is
occupied, ``sp`` moves to ``now``.

Serving a flow
~~~~~~~~~~~~~~

When a schedule operation serves flow *f*, P3 applies the first of these rules
that matches.

1. The flow is idle or paused, or its balance is zero. It gets no credit and
   leaves the wheel with ``in_wheel`` cleared.
2. The flow is not yet eligible (``E > now``). It gets no credit and is put
   back at ``max(F, sp + (E - now))``.
3. Its port's credit queue is full, counting grants still in flight. It gets no
   credit and is put back at ``sp`` plus a backoff of 4 slots, which doubles on
   each refusal in a row up to 256 slots and returns to 4 on a grant.
4. Otherwise the flow gets a credit. The credit enters the port's queue, the
   balance drops by one, ``F`` becomes ``max(F, sp) + weight_step`` and ``E``
   becomes ``now + shaper_interval``. A flow with balance left is put back at
   ``max(F, sp + shaper_interval)``. A flow whose balance reached zero leaves
   the wheel, and ``in_wheel`` is cleared in the same write.

Real time decides eligibility but never the wheel position, so a wheel that
lags behind ``now`` keeps the weighted order. Every service writes back
``F = max(F, sp)`` and ``E = max(E, now)``, with or without a credit, so the
tags of a flow in the wheel never fall more than one turn behind. A tag that is
more than ``SLOTS`` (for ``F``) or its own ``shaper_interval`` (for ``E``) ahead
of the current time can only be left over from before a wrap, and is replaced
by the current time. This bounds the error of an idle flow's old tags to one
interval, without a scrub of the tables.

Status and activation
~~~~~~~~~~~~~~~~~~~~~

A status operation writes the flow's state and replaces its balance. A flow
that becomes active with a nonzero balance while it is not in the wheel gets
``F = max(F, sp)`` and ``E = max(E, now)``, is marked ``in_wheel`` and is
inserted at ``max(F, sp + (E - now), sp + 1)``. Because ``E`` is kept, a flow
that is activated again and again cannot beat its shaper. A flow that is
already in the wheel only has its state and balance updated, and it leaves
under rule 1 if the message made it idle or paused.

Limits of weighted sharing
~~~~~~~~~~~~~~~~~~~~~~~~~~

Shares follow ``1/weight_step`` only while both of these limits hold. They are
part of this specification.

- The active flows' demand, the sum of ``1/weight_step`` in credits per slot,
  fits the wheel's four entries per slot.
- The slowest active flow's step stays under ``SLOTS - 1`` (1,023 slots),
  because a later insert is clamped and the flow would be served too often.

Beyond the first limit, full slots spill their flows forward in arrival order
and shares tend toward equal. Within a port whose credit queue is full, shares
are approximate, since a refused flow returns after a backoff that depends on
how often it was refused. No active flow with a balance is starved while its
port is open. You set each ``weight_step`` from the port's rate and the flow's
share, and choose ``TICK`` so that the slowest step stays under the limit
(*Integration notes*, section "Choosing the rates"). With 2,048 flows at equal
weights and 0.6 credits a cycle, the step is 853 slots at ``TICK`` 4 (derived).

Rate bound
~~~~~~~~~~

A slot holds four flows and ``sp`` never passes ``now``, which moves one slot
every ``TICK`` cycles. The block can therefore never grant more than
``4/TICK`` credits a cycle. At ``TICK`` 7 that would be 0.57, below the
required 0.6, so ``TICK`` stops at 6 (0.67).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - Module
     - Function
     - Placed
   * - ``ecs_status_intake``
     - Pin flops and skid buffer on ``fs_``, four-entry queue, decode into
       status operations, count of illegal messages
     - North, under the pins
   * - ``ecs_flow_bank`` (8)
     - One 256x32 and one 256x64 macro for the flows with ``flow[2:0]`` equal
       to the bank, row ``flow[10:3]``, one access a cycle
     - Bank rows, west and east
   * - ``ecs_finish_pipe``
     - Pipeline P0 to P4 carried by every operation on flow state, with
       forwarding and the initialisation sweep
     - Centre
   * - ``ecs_wheel``
     - Wheel banks, insert read-modify-write and dequeue
     - South of the centre
   * - ``ecs_slot_map``
     - Fill count (0 to 4) of every slot in flops, non-empty bitmap, due search
       and spill search
     - North of the wheel row
   * - ``ecs_credit_emitter``
     - 48 port pacers, four-entry credit queue per port, ``fc_xoff`` pin flops,
       round-robin into the two-entry ``cr_`` output register
     - Pacers toward the east, output register north
   * - ``ecs_apb_bridge``
     - APB3 slave in ``pclk`` and the crossing to the core
     - South, under the pins
   * - ``ecs_regs``
     - Core-domain configuration, counters and table-access commands
     - Centre
   * - ``ecs_sram_256x32``, ``ecs_sram_256x64``, ``ecs_clock_gate``,
       ``ecs_sync``, ``ecs_reset_sync``
     - Wrappers for the macros, the clock gate, the two-flop synchroniser and
       the reset synchroniser
     -

Every other unit reaches an SRAM, a clock gate or a synchroniser only through
its wrapper.

Finish-time pipeline
--------------------

Every operation on flow state passes the same five stages.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - P0
     - Dispatch. In order of priority: the initialisation sweep, APB table
       operations, then schedule and status operations. A status operation
       takes at most one dispatch slot in four while a schedule operation
       waits.
   * - P1
     - Read of both macros of the flow's bank.
   * - P2
     - Read data, replaced by the newest state of the same flow from P3 or P4.
   * - P3
     - Rules 1 to 4 or the activation, port check, new tags and insert time.
   * - P4
     - Write-back, credit to the emitter and insert request to the wheel.

P0 dispatches a schedule or status operation only while the wheel can take five
more inserts. At most four are in flight behind P0, so an insert is never
refused. At most one APB table operation is outstanding. P3 may be split in
two if the port check and the tag arithmetic do not fit one cycle, at the cost
given under "Activation path".

Hazards
~~~~~~~

Each flow bank does one access a cycle, so a read in P1 must not meet the
write-back of the same bank in P4. P0 holds an operation for one cycle when the
operation then in P3 will write the same bank. With flows spread evenly over
the eight banks, this costs about one cycle in eight.

Every operation must see the state written by all earlier operations on its
flow, including a cleared ``in_wheel``, so that a status operation right behind
the grant that emptied the balance sees the flow as out of the wheel. An
operation in P2 may have read its flow before such a write. It then takes the
flow's state from P3 or P4 instead of the memory's. Taking the value from the
output of P3 puts the P3 arithmetic and the forwarding multiplexer in one
cycle. If that path fails timing, record the match in P2 and take the value
from P4 at the input of P3. Holding the later operation in P0 until the earlier
write has reached the memory also meets the rule. It costs up to three cycles
for two operations in a row on one flow, which is rare except for a status
message right behind a service.

Status traffic takes at most a quarter of the dispatch slots. When the intake
queue is full, ``fs_ready`` falls.

Timing wheel
------------

The wheel has ``SLOTS`` slots (1,024) in ``SLOTS/256`` banks of one 256x64
macro each. Slot *s* lives in bank ``s mod (SLOTS/256)``, row
``s div (SLOTS/256)``, so consecutive slots fall in different banks. A row holds
four 16-bit entries. Entry *j* is bits ``[16j+15:16j]``, and its flow number is
in the low 11 bits. ``SLOTS`` may be 768, 1,024, 1,280 or 1,536. At 512 the
wheel would hold only 511 x 4 = 2,044 entries ahead of ``sp``, fewer than the
other 2,047 flows, and the spill search could fail.

The fill count of each slot is kept in flops. It says how many entries are
valid and whether the slot is full, so the searches need no memory access and
the wheel memory needs no clearing after reset.

Each wheel bank performs one operation at a time, in arrival order. A dequeue
reads the row in one cycle. An insert reads the row and then writes it back
with the new entry merged, because the macros have no write mask. Each bank has
a queue of four inserts, since consecutive inserts often go to one slot. The
fill count and the bitmap bit are set when an insert enters its bank's queue,
and the bank completes the write before any later dequeue of that slot.

Due search
~~~~~~~~~~

The slot map is 32 groups of 32 slots. The due search looks for the first
non-empty slot in ``[sp, now]``. Within the current group, a 32-bit
find-first-set works on a working copy of the group, which already has the bit
of the previous dequeue cleared. This is a one-cycle loop and one of the
critical paths of the block. The next non-empty group is found one cycle ahead
from a 32-bit group summary, so a change of group costs at most one idle cycle.

Between P3 and P4, ``sp`` may move. To avoid passing a slot that is about to be
filled, the due search ORs the bit of the slot whose insert is in P4 into its
input, so ``sp`` never moves past it.

Clamping and spill search
~~~~~~~~~~~~~~~~~~~~~~~~~

Insert times are clamped to ``[sp + 1, sp + SLOTS - 1]``. Because ``sp`` may
move between P3 and P4, the time is clamped again in P4, at reservation,
against the current ``sp``. If the slot is full, the
spill search takes the first slot with a free entry from the clamped time to
``sp + SLOTS - 1``, and then from ``sp + 1``. A flow placed early by the second
pass is held by rule 2 when it is served. The search has the same two-level
structure as the due search and may take two cycles. It counts the reservation
of the insert one cycle ahead of it, so that two inserts in a row never take
the last entry of one slot. Each flow is in the wheel at most once, so the
``(SLOTS - 1) x 4`` entries always leave room for the other 2,047 flows.

Slip under overload
~~~~~~~~~~~~~~~~~~~

``now`` stops advancing while ``now - sp`` equals ``SLOTS/2`` (512 slots). Under
overload the wheel slips against real time instead of wrapping, and the
weighted order is kept because the wheel position never depends on ``now``.

Credit emitter
--------------

Each port has a four-entry credit queue of flow number and last flag, and a
pacer that gains one token every ``port_interval`` cycles and holds at most
four. A port is ready when its queue is not empty, it holds a token and its
registered ``fc_xoff`` bit is clear. A round-robin over ports 0 to 47 moves one
ready port's credit a cycle into the two-entry output register, which drives
``cr_valid`` and ``cr_data`` from its head flops. ``cr_ready`` pops it.

P3 reserves a queue entry when it grants, and the emitter counts these
reservations in the registered ``port_full`` vector. A grant therefore always
finds room, and ``cr_ready`` held low or ``fc_xoff`` set fills the queues and
turns further grants into rule 3 refusals. No grant is ever dropped.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 8 18 52

   * - Macro (kit cell)
     - Count
     - Size (um)
     - Contents of one word
   * - ``fakeram7_256x32``
     - 8
     - 8.36 x 42.0
     - Flow configuration: ``weight_step``, ``shaper_interval``, port, state
   * - ``fakeram_256x64``
     - 8
     - 16.72 x 42.0
     - Flow state: ``F``, ``E``, balance, ``in_wheel``, backoff
   * - ``fakeram_256x64``
     - 4
     - 16.72 x 42.0
     - Wheel row: four 16-bit entries

The flow words are laid out as the table words in *Egress credit scheduler
interface*, section "Flow table words". ``weight_step`` is held in 10.3 fixed
point and is added to ``F`` (20.4) shifted left by one.

Memories are not reset. After ``rst_n`` ends, P0 writes zero to every row of all
16 flow macros together, which takes 256 cycles. ``fs_ready`` stays low and the
bridge refuses core accesses until the sweep ends. The macros' pins are all on
M4 along one 42 um edge. The kit gives a typical timing view only, so the
macros are timed with a 10% derate, and the testbench and gate simulations use
the kit's models behind the wrappers.

Clocks and resets
-----------------

``clk`` (850 MHz, 1,176 ps) drives everything except the ``pclk`` side of the
APB bridge. ``pclk`` (100 MHz) is asynchronous to ``clk``. Writes cross in an
asynchronous FIFO of 44-bit words (12-bit address and 32-bit data) with
Gray-coded pointers through ``ecs_sync``. Reads cross as a request and
acknowledge pair through ``ecs_sync``, and a read waits until every earlier
write has finished. Core readiness (reset released and the sweep done) crosses
into ``pclk`` through ``ecs_sync`` as well.

Each domain has its own ``ecs_reset_sync``. Logic flops use a synchronous reset
after it, because the ASAP7 scan flop has no asynchronous reset. Every clock
gate's enable includes its domain's reset, so gated flops reset like all
others. Each reset is also synchronised into the other domain, and both sides
of the bridge are cleared while either reset is asserted. A reset of one domain
alone therefore drops the posted writes that have not reached the core and
never leaves a FIFO pointer half reset. A core reset alone clears all core
state and stops credits, while the ``pclk`` registers keep their values. An APB
reset alone leaves the scheduler running. Note that after an APB reset alone a
table operation may still finish in the core. The core side of the bridge must
discard its completion, since the request that started it was cleared. The
visible outcome of each reset is given in *Egress credit scheduler interface*,
section "Resets".

Test
----

The block has full scan with nine chains, eight on ``clk`` and one on ``pclk``
(``scan_in[8]``). Scan flops replace the logic flops and the chains are
stitched after placement, in placement order. No chain ends on the first stage
of a synchroniser. The SRAM macros are not on the chains. In ``shift`` mode,
``scan_en`` and ``test_mode`` are 1 by case analysis, both clocks run at 10 ns
and every port has 3.0 ns each way. Every clock gate (``ecs_clock_gate`` on
``ICGx1_ASAP7_75t_R``) has its test enable driven by ``scan_en | test_mode``,
so all gates are open while shifting. With about 10,000 flops, a ``clk`` chain
is about 1,200 flops long (planned).

Floorplan
---------

Outline
~~~~~~~

The outline is fixed at RTL freeze from 56% utilisation and a height of 1.2
times the width. The macro area comes from the kit's abstracts. The cell area is
planned until synthesis gives it, from 50,000 cells at a mean of 0.148 um2,
which assumes one cell in five is a scan flop (``SDFHx1``, 0.365 um2) and the
rest average 0.094 um2.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Figure
   * - 12 macros of 256x64 at 702.24 um2
     - 8,426.9 um2
   * - 8 macros of 256x32 at 351.12 um2
     - 2,809.0 um2
   * - Macros
     - 11,235.8 um2
   * - Standard cells (planned)
     - 7,400 um2
   * - Core area at 56%
     - (11,235.8 + 7,400) / 0.56 = 33,278 um2
   * - Width at 1.2:1
     - sqrt(33,278 / 1.2) = 166.5 um
   * - Core (planned)
     - 166.482 um wide (3,083 sites) by 199.8 um tall (740 rows),
       33,263 um2, 56.0%

If synthesis gives a different cell area before RTL freeze, the outline is
derived again with the same two ratios.

Macro rows
~~~~~~~~~~

The eight flow banks stand in two columns at the die edges, banks 0 to 3 on the
west from north to south and banks 4 to 7 on the east. Each bank is one row. The
256x64 state macro sits at the die edge and the 256x32 configuration macro
inboard, with their pin edges facing across a bank channel of 7 um that holds
the bank's address, write-data and read-data logic. The kit's macros have all
their pins on their west edge, so on the west the 256x64 is mirrored (``MY``),
and on the east the 256x32 is. Rows are 42 um tall with gaps of 4 um.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Figure
   * - Bank row width
     - 16.72 + 7 + 8.36 = 32.08 um
   * - Centre between the columns
     - 166.48 - 2 x 32.08 = 102.3 um
   * - West stack
     - 4 x 42 + 3 x 4 = 180 um of 199.8 um
   * - East stack, with the 12 um gap
     - 4 x 42 + 2 x 4 + 12 = 188 um of 199.8 um
   * - Wheel pair
     - 2 x 16.72 + 7 = 40.44 um
   * - Four wheel banks
     - 2 x 40.44 = 80.9 um of 102.3 um, 21.4 um left for three spaces
   * - Five or six wheel banks
     - 104.6 or 121.3 um, more than the centre

The four wheel banks stand in one row at the south of the centre, in two facing
pairs with a channel each. The slot map lies directly north of them, the
finish-time pipeline in the centre, the intake and the credit output register
under the north pins, and the port pacers toward the east. A strip of about 10
um between the wheel row and the south edge holds the APB bridge. A ``SLOTS``
above 1,024 does not fit one row, so the extra wheel banks form a second row
north of the first, and the outline is derived again.

Each 256x64 has 139 signal pins and each 256x32 has 75 on its 42 um edge. The
7 um channel offers 194 vertical M3 tracks and 145 M5 tracks for them. Read
data from a west bank crosses over the inboard 256x32 on M5 and above, since
the macros block only M1 to M4.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 50 10 25

   * - Edge
     - Ports
     - Pins
     - Placement
   * - North
     - ``fs_valid``, ``fs_data``, ``fs_ready``, ``cr_valid``, ``cr_data``,
       ``cr_ready``
     - 68
     - Centre span, over the intake and output register
   * - East
     - ``fc_xoff``
     - 48
     - Gap between banks 5 and 6
   * - South
     - APB, ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
     - 106
     - Centre span, below the wheel row

The ``fc_xoff`` pins enter through the east column. At four M4 tracks (0.192
um) per pin they need 9.2 um, so the gap between banks 5 and 6 is widened from 4
um to 12 um (planned). The ``fc_xoff`` flops sit in that gap.

Power grid
----------

M1 and M2 carry the cell rails. M5 straps run over the rows and form the macro
grid over the SRAMs' M4 supply pins. M6 and M7 straps lie on top. The supply
enters at bump feed points on M7, each rail on a 40 um grid, with VSS offset
from VDD by 20 um in both directions. Strap widths and pitches are derived in
the grid script from the 3% drop per rail and from the tracks that the macro
buses need under them. Over a bank row, for example, M6 offers 656 tracks in 42
um, and the row's horizontal buses need about 210 of them.

Clock structure
---------------

The core clock enters at the south edge and is driven from a root near the
centre. The 20 SRAM clock pins hang on the register tree, not on a tree of their
own, so that each macro's clock matches the flops that drive its address and
take its data. Clock gates sit on each of the 32 slot-map groups, on the
configuration registers and on the wide pipeline and bank data registers, each
placed near its flops. ``pclk`` has a small tree of its own in the south strip.
The port flops under the north pins are among the last sinks of the core tree,
and their insertion delay comes out of the port budgets.

Budgets
-------

Activation path
~~~~~~~~~~~~~~~

An activated flow's slot bit must be set within 10 cycles of the ``fs_``
handshake when nothing else is queued. The path has no slack (derived).

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - Edge
     - Stage
     - Step
   * - 0
     - Handshake
     - ``fs_valid`` and ``fs_ready`` high, pin flops take ``fs_data``
   * - 1
     - Intake
     - Message written to the skid buffer and queue
   * - 2
     - Intake
     - Head decoded, status operation offered to P0
   * - 3
     - P0
     - Operation dispatched
   * - 4
     - P1
     - Both macros of bank ``flow[2:0]`` read
   * - 5
     - P2
     - Read data taken, forwarding applied
   * - 6
     - P3
     - Activation tags and insert time
   * - 7
     - P4
     - Write-back, insert request to the wheel
   * - 8
     - Insert
     - Clamp against ``sp``, spill search over the group summary
   * - 9
     - Insert
     - Slot chosen and reserved, insert enters the bank queue
   * - 10
     - Bit
     - Fill count and bitmap bit set

A split of P3 adds one cycle, and the bound then holds only if the wheel sets
the bit two edges after the request. That is possible when the requested slot
has room, because no spill is needed.

Throughput
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Item
     - Figure
     - Basis
   * - Dispatch
     - 1 a cycle
     - P0
   * - After bank conflicts
     - 0.89 a cycle
     - 1 / (1 + 1/8), derived
   * - Engine capacity
     - 0.85 a cycle
     - Planned, with an allowance for group changes and busy wheel banks
   * - Status operations
     - at most 0.21 a cycle
     - A quarter of the dispatch slots
   * - Schedule operations
     - at least 0.64 a cycle
     - 0.85 x 3/4, derived
   * - Credits required
     - 0.60 a cycle
     - One schedule operation each
   * - Left for holds and refusals
     - 0.04 a cycle (6%)
     - Derived
   * - Wheel bank load
     - 1.45 bank cycles a cycle, 36% of four banks
     - 0.6 inserts x 2 cycles and 0.25 slot reads (2.4 flows a slot at
       ``TICK`` 4), derived
   * - Output register
     - 1 a cycle
     - One round-robin pick a cycle
   * - Wheel rate bound
     - 1.0 at ``TICK`` 4, 0.67 at ``TICK`` 6
     - ``4/TICK``

With status traffic at its full quarter, only 6% of the schedule operations
may end without a credit. The workload run keeps status traffic at that budget
while it measures the rate.

Timing
~~~~~~

Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF. The flop figures
are from the kit's SS library for the LVT scan flop at small load.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Figure
   * - Period
     - 1,176 ps
   * - Setup uncertainty, hold uncertainty
     - 35 ps, 8 ps
   * - Usable period
     - 1,141 ps
   * - OCV derate, cells and nets
     - 5% early and late, so about 1,087 ps of derated path delay
   * - Derate on the typical-only SRAMs
     - 10%, so clock to output 218 ps becomes 240 ps and setup 50 ps 55 ps
   * - Scan flop clock to output, setup
     - about 70 ps and 30 ps, 74 ps and 32 ps derated
   * - SRAM read into P2
     - 1,141 - 240 - 32 = 869 ps for wires and forwarding
   * - P0 into an SRAM input
     - 1,141 - 74 - 55 = 1,012 ps for the bank select and wires
   * - Trial target
     - Placed WNS at SS no worse than -59 ps (5% of the period), with scan
       flops, clock gates, derates and uncertainty

The tightest paths are expected in P3 and in the due-search loop, not at the
macros. Port budgets are given in *Integration notes*, section "Port timing".

IR drop
~~~~~~~

The block is flat, so the whole drop of 3% per rail is its own, from the M7
feed points to the cells. The macro figures are the requirement's. The logic
figure is a planned allowance until the power run on the workload's activity
replaces it.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Figure
   * - Limit per rail
     - 3% of 0.7 V = 21 mV
   * - 12 macros of 256x64 at 2.5 mW
     - 30 mW
   * - 8 macros of 256x32 at 1.5 mW
     - 12 mW
   * - Macros
     - 42 mW
   * - Logic and clock (planned)
     - 20 mW
   * - Total, current at 0.7 V
     - 62 mW, 89 mA
   * - Feed points on the 40 um grids (planned)
     - 20 VDD and 16 VSS, about 4.4 and 5.5 mA each
   * - Split of the 21 mV (planned)
     - 5 mV in M7 and M6, 6 mV in M5 and the vias, 10 mV in the M1 and M2 rails
   * - Densest spot
     - A bank row, 4 mW in 32 x 42 um at the die edge
