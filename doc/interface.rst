Egress credit scheduler interface
=================================

The egress credit scheduler (``ecs_top``) receives flow-status messages on
the fabric interface and returns paced credits on the same interface. Each
credit lets one of 2,048 flows send 2 KB toward one of 48 egress ports. This
page gives everything that is visible at the ports and registers, so that you
can verify the block from it. Timing figures are in core clock cycles unless
a clock is named.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``fs_valid``
     - in
     - 1
     - clk
     - Flow-status message valid
   * - ``fs_data``
     - in
     - 32
     - clk
     - Flow-status message
   * - ``fs_ready``
     - out
     - 1
     - clk
     - Message accepted when ``fs_valid`` and ``fs_ready`` are both high at a rising edge
   * - ``cr_valid``
     - out
     - 1
     - clk
     - Credit valid
   * - ``cr_data``
     - out
     - 32
     - clk
     - Credit
   * - ``cr_ready``
     - in
     - 1
     - clk
     - Credit taken when ``cr_valid`` and ``cr_ready`` are both high at a rising edge
   * - ``fc_xoff``
     - in
     - 48
     - clk
     - Port flow control from the egress traffic manager, bit *p* for port *p*
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - Byte address; bits [1:0] are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - Read data, valid while ``apb_pready`` is high in the access phase
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - pclk
     - APB3 completion and error
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - Scan shift enable and test mode; hold both low in functional mode
   * - ``scan_in``
     - in
     - 9
     -
     - Scan chain inputs; chains 0 to 7 on ``clk``, chain 8 on ``pclk``
   * - ``scan_out``
     - out
     - 9
     -
     - Scan chain outputs; low in functional mode before scan insertion

Every fabric and flow-control input is captured by a flop at the block edge.
``cr_data`` comes straight from a flop. ``fs_ready``, ``cr_valid`` and
``apb_pready`` each pass one AND gate with their domain's synchronised reset
after their flop, so that no port accepts a transfer while the logic behind it
is in reset.

``fs_ready`` is high while the four-entry intake queue will not be full after
the next edge. Because it is registered, a message can still be presented in
its last high cycle. The block takes that message into a fifth, skid entry, so
no accepted message is lost.

Flow-status message
-------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [10:0]
     - ``flow``
     - Flow number, 0 to 2,047
   * - [12:11]
     - ``state``
     - 0 idle, 1 active, 2 paused, 3 illegal
   * - [28:13]
     - ``backlog``
     - Credits requested since the flow's previous message, 0 to 65,535
   * - [31:29]
     -
     - Must be zero

A message with ``state`` 3 or with a nonzero bit in [31:29] is illegal. It is
accepted, dropped without any other effect, and counted in
``ILLEGAL_COUNT`` from the second edge after its handshake.

A legal message sets the flow's state. With state active or paused it adds
``backlog`` to the flow's credit balance, which saturates at 65,535. With state
idle it clears the balance, and ``backlog`` is ignored. The ingress side
therefore reports each new request once, and a credit that is still in flight
when the next message is sent is never granted twice.

- A message that leaves the flow active with a nonzero balance while the flow
  is not in the wheel activates it. The flow is inserted into the wheel and
  will be served as described under `Scheduling`_.
- A message for a flow that is already in the wheel only updates its state and
  balance. An idle or paused flow, or one whose balance is zero, leaves the
  wheel without a credit the next time that it is served.
- A message that makes a flow idle or paused stops its credits, apart from
  credits already granted (at most the ones in its port's queue and the output
  register). It takes effect within 25 cycles of its handshake, and the flow
  is granted no credit after that. The 25 cycles are one into the intake,
  four for each of the five messages that the intake can hold, because status
  operations get one dispatch slot in four while schedule operations wait,
  and four to the stage that writes the state. Each cycle in which dispatch
  waits for room in the wheel, for an APB table access or for an earlier
  operation on the same flow or bank adds at most one. With status traffic at
  its budget, in the testbench run ``test=workload`` on the RTL of
  ``9416e44`` with a scratch monitor added, the longest time was 38 cycles
  over 4,275 messages (35 with ``+order=bank``), and no message took more
  than 22 cycles beyond such waits.

Credit
------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [10:0]
     - ``flow``
     - Flow that may send 2 KB
   * - [16:11]
     - ``port``
     - Egress port of the flow, 0 to 47
   * - [17]
     - ``last``
     - This credit took the flow's balance to zero. The flow is granted no further credit until a new message activates it.
   * - [31:18]
     - ``seq``
     - Credit sequence number, modulo 16,384. It is 0 for the first credit after a core reset and rises by one with every credit, so the receiver can detect a lost credit.

Credits of one flow on one port leave in the order in which they were granted.
After a flow's port changes, credits already granted on the old port leave
through that port's queue and may follow later credits of the new port, even
the one with ``last`` set. In the ports check (tests/ports, case ``order``) on
the RTL of ``9416e44``, four credits held on the old port by ``fc_xoff`` leave
after the new port's credit with ``last`` set. Credits of different ports may
leave in any order.

Scheduling
----------

Wheel time is counted in slots. The block advances ``now`` by one slot every
``TICK`` cycles and serves the wheel from its service pointer ``sp``. A flow
has a weight step (``weight_step``, slots per credit in 10.3 fixed point), a
shaper interval (``shaper_interval``, slots, 0 for none) and a port. Each
credit advances the flow's finish time by its weight step and its eligible
time to ``now`` plus its shaper interval. A flow is served at the later of its
finish time and its eligible time, so over a long window:

- an unshaped flow whose port is not congested receives credits in proportion
  to ``1 / weight_step``, relative to the other active flows, with each step
  lengthened by the slots lost per credit (*Egress credit scheduler
  specification*, section "Limits of weighted sharing");
- a shaped flow receives at most one credit per ``shaper_interval`` slots;
- a port never emits more than one credit per ``port_interval`` cycles on
  average, with a burst of at most four, and never while its ``fc_xoff`` bit
  is high. One port carries at most about 0.42 credits a cycle, whatever its
  interval (testbench run ``test=pacing``);
- a flow receives at most as many credits as it requested since its last
  idle message.

Weighted sharing holds while the active flows' demand, the sum of
``1 / weight_step`` in credits per slot, stays within four per slot and every
step is below ``SLOTS - 1`` slots (1,023 with 1,024 slots). Beyond that demand
slots fill up, the block places flows in the next slot with room, and shares
tend toward equal. No active flow with a nonzero balance is ever starved while
its port is open.

The weights set the shares within a port only while its flows ask for no more
than the port gives, that is while the sum of ``1 / weight_step`` of its flows
stays within ``TICK / port_interval`` credits per slot and one port's limit of
about 0.42 credits a cycle. Beyond that the port's queue fills, and a heavier
flow can get less than a lighter one. A refused flow retries after a backoff
that doubles with each of its own refusals in a row. The flow with the
shortest step is due again soonest after each grant, finds the queue still
full and backs off longest. For weights 2:1:1 on a port asked for twice its
rate, the testbench run ``test=pacing`` at commit ``9fdf188`` gave the three
flows 34, 133 and 133 of the port's 300 credits. Set the steps and intervals as
given in *Integration notes*, section "Choosing the rates", so that the pacer
is a little faster than its flows.

Weights also erode when the block is asked for more credits than it can serve
and the wheel lags behind ``now``. A flow that is served late has its finish
time moved up to ``sp`` and loses the slots by which it was late, which costs a
short step more of its rate than a long one. With ``TICK`` 1, ten flows at a
step of 10 slots and ten at 20 slots, the class at step 10 got 610 per mille of
the credits instead of 667 (testbench run ``test=overload`` at commit
``9fdf188``).

The sustained rate is at least 0.6 credits per cycle with all 2,048 flows
active, ``TICK`` at 4 and ports whose intervals allow it. The testbench's
workload run (``test=workload``) measured 0.68, and 0.64 with the flows
activated in order of ``flow[2:0]``. Flows that all map to one flow bank
and fall due together get at most 0.5 credits a cycle (*Egress credit
scheduler specification*, section "Flow banks"). The rate can never exceed
``4 / TICK`` credits per cycle, since one slot holds four flows.

A flow that is activated with nothing else queued has its wheel slot marked
within 10 cycles of the handshake on ``fs_``. The activation check
(tests/activation) measured 8 cycles at worst. The first credit follows once
the slot is due, the port has a token and the output register has room. A
flow whose finish and eligible times are not ahead of ``now`` is due at once,
and ``cr_valid`` then rises with its credit at the 19th or 20th edge after the
handshake, whatever the ``TICK``. The ports check (tests/ports, case ``first``)
holds this on the RTL of ``9416e44`` over 24 activations of one flow (step of
one slot, open port) at successive cycle phases for each ``TICK`` from 1 to 6.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Two messages for one flow
     - Applied in the order accepted. The later state stands, and the requests
       of both are added to the balance unless the later message is idle.
   * - A message and a service of one flow
     - Applied in the order in which they enter the pipeline, and each sees the
       other's result. A credit granted before a message is already deducted
       from the balance that the message adds to.
   * - An APB table write and traffic on one flow
     - Applied in pipeline order. The write changes ``weight_step``,
       ``shaper_interval`` and ``port`` and never the state. The new values
       apply from the flow's next service.
   * - An APB table read and traffic on one flow
     - The read returns the flow's state after every operation that entered the
       pipeline before it
   * - Two inserts into one slot
     - Both are kept while the slot has room. The later one takes the next free
       entry, else the next slot with a free entry.
   * - A dequeue and an insert on one slot
     - A slot is dequeued at the service pointer, and an insert is never placed
       at or behind it. A slot chosen for a dequeue is read before any insert
       that later wraps around the wheel into it.
   * - Grants to one port, ``fc_xoff`` and ``cr_ready``
     - A grant waits in its port's four-entry queue. While the queue is full,
       counting grants in flight, the port's flows are refused and retried
       after a backoff. No grant is ever dropped.
   * - Several ports ready for the output register
     - One is taken a cycle, round-robin over ports 0 to 47
   * - ``fc_xoff`` and a credit of that port in the output register
     - The credit in the output register is not recalled. ``fc_xoff`` stops the
       port's queue two cycles after the bit rises at the pin.
   * - APB writes and reads
     - Executed in the order issued. A read of a core register returns after
       every earlier write has taken effect. A read of a register at 0x000 to
       0x0FF completes at once, and ``BRIDGE_STATUS`` [1] shows whether writes
       are still pending.

Registers
---------

Addresses are byte addresses on ``apb_paddr``. Every register is 32 bits, and
unused bits read as zero. An access to an address that is not listed
completes with ``apb_pslverr`` and no effect. A write to a read-only register
is ignored without an error.

Registers at 0x000 to 0x0FF are in the ``pclk`` domain and complete in the
access phase. The others are in the core domain. Writes to them are posted,
and the bridge holds up to four. A write completes at once while there is
room, and otherwise waits with ``apb_pready`` low. A write enters the queue in
its setup phase and can take effect before its access phase completes. In the
ports check (tests/ports, case ``setup``) on the RTL of ``9416e44``, writes
took effect 0.65 to 6.39 ns before their completing edge at a ``pclk`` period
of 10 ns. A read waits until the core answers, which takes about six ``pclk``
cycles. While the core is in reset or initialising, an access to a core
register completes with ``apb_pslverr`` and no effect. While the bridge clears
its two sides after a reset of either domain, an access to a core register
waits with ``apb_pready`` low.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x0EC5_0100
     - Block identifier and version
   * - 0x004
     - ``SCRATCH``
     - RW
     - 0
     - Free for software
   * - 0x008
     - ``BRIDGE_STATUS``
     - RO
     - 0
     - [0] core ready (out of reset and initialised), [1] no posted write
       pending and the bridge not clearing
   * - 0x100
     - ``TICK``
     - RW
     - 4
     - [2:0] core cycles per slot, 1 to 6. Only bits [2:0] of a write are
       taken, so a write of 0x9 sets 1. A write whose bits [2:0] are 0 or 7 is
       ignored.
   * - 0x104
     - ``CORE_STATUS``
     - RO
     - 0
     - [0] initialised
   * - 0x108
     - ``NOW``
     - RO
     - 0
     - [19:0] ``now``
   * - 0x10C
     - ``SP``
     - RO
     - 0
     - [19:0] ``sp``
   * - 0x110
     - ``TABLE_ADDR``
     - RW
     - 0
     - [10:0] flow, [17:16] word: 0 configuration, 1 state bits [31:0], 2
       state bits [63:32], 3 no word
   * - 0x114
     - ``TABLE_DATA``
     - RW
     - 
     - The selected word of the flow that ``TABLE_ADDR`` names. Only
       configuration words can be written. A write to words 1 to 3 is
       dropped, and word 3 reads as zero. Every access then adds one to the
       flow, modulo 2,048, including a dropped write.
   * - 0x118
     - ``CREDIT_COUNT``
     - RO
     - 0
     - Credits sent on ``cr_``, modulo 2^32
   * - 0x11C
     - ``ILLEGAL_COUNT``
     - RO
     - 0
     - Illegal messages dropped
   * - 0x120
     - ``REFUSAL_COUNT``
     - RO
     - 0
     - Services refused because the port's queue was full or the port is 48
       to 63
   * - 0x124
     - ``SPILL_COUNT``
     - RO
     - 0
     - Inserts placed in a later slot than asked, because a slot was full
   * - 0x128
     - ``XOFF_LOW``
     - RO
     - 0
     - ``fc_xoff`` [31:0] as registered
   * - 0x12C
     - ``XOFF_HIGH``
     - RO
     - 0
     - [15:0] ``fc_xoff`` [47:32] as registered
   * - 0x200 + 4 *p*
     - ``PORT_INTERVAL`` *p*
     - RW
     - 1
     - [11:0] cycles per token of port *p*, 0 to 47. 0 and 1 both give a token every cycle.

Flow table words
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - configuration
     - [12:0]
     - ``weight_step``, slots per credit, 10.3 fixed point
   * -
     - [23:13]
     - ``shaper_interval``, slots, 0 for an unshaped flow
   * -
     - [29:24]
     - ``port``; 48 to 63 are not ports. Such a flow is never granted a credit.
       It stays in the wheel and is refused with the backoff, as on a port
       held by ``fc_xoff``, and each such service counts in ``REFUSAL_COUNT``
   * -
     - [31:30]
     - ``state`` as set by the last message (read only through the table)
   * - state
     - [23:0]
     - finish time ``F``, slots in 20.4 fixed point
   * -
     - [43:24]
     - eligible time ``E``, slots
   * -
     - [59:44]
     - balance, credits
   * -
     - [60]
     - ``in_wheel``
   * -
     - [63:61]
     - backoff code, 0 to 7: the next retry after a refusal is 4, 8, ... 256
       slots later for codes 0 to 6, and ``SLOTS - 256 + (f mod 256)`` slots
       (768 to 1,023) for code 7, where *f* is the flow number

After a core reset every word of every flow reads as zero, so every flow is
idle, unshaped, on port 0 and with a weight step of zero. Load each flow's
configuration word before you activate it.

Resets
------

``rst_n`` and ``presetn`` are asynchronous inputs, each synchronised in its
own clock domain. A reset takes effect two edges of its clock after the pin
falls, and ends two edges after it rises. Hold each pin low for at least two
cycles of its own clock (2.4 ns for ``rst_n``, 20 ns for ``presetn``), so that
one edge of that clock samples the pulse at least half a cycle from either end
of it (derived). A shorter pulse can be missed.

A core reset (``rst_n`` alone) stops the scheduler and clears every core
register, counter, port queue and the wheel. ``fs_ready`` and ``cr_valid`` are
low from the first cycle in which it takes effect. A credit in the output
register and every granted credit in the port queues is lost. After the reset
ends the block writes zero to every flow-table row and wheel row, which takes
256 cycles, and then raises ``fs_ready``. The sequence number of credits starts
again at 0. Registers in the ``pclk`` domain keep their values. Posted writes
that had reached the core side of the bridge when the reset took effect are
dropped. A write reaches it two or three ``clk`` edges after the ``pclk`` edge
that ends its setup phase. The APB side learns of a core reset two or three
``pclk`` edges late, so it can accept a write in that time. Such a write is
kept and performed once, after initialisation. A read that is waiting for the
core completes with ``apb_pslverr``, unless the core has already answered it,
in which case it returns the data without ``apb_pslverr``.

An APB reset (``presetn`` alone) clears the ``pclk``-domain registers and the
bridge. ``apb_pready`` is low from the first cycle in which it takes effect.
Posted writes that have not reached the core when the core side of the bridge
learns of the reset are dropped, and each earlier one is performed once, in
order. The scheduler keeps running, and no other core register or flow-table
word changes. The bridge keeps its record of core readiness through an APB
reset. A core-register access after the reset waits until both sides of the
bridge are cleared, about 90 ns after ``presetn`` rises, and is then served
normally.

While either domain is in reset its ports accept nothing: ``fs_ready`` is low
during a core reset and initialisation, and ``apb_pready`` is low during an APB
reset. An access in the first cycle after a reset ends is served normally,
subject to the rules above.

Test
----

In functional mode hold ``scan_en`` and ``test_mode`` low. In shift mode both
are high: every clock gate is open and the nine chains shift from ``scan_in``
to ``scan_out``, eight on ``clk`` and one on ``pclk``. Every stage of a chain
inverts, so a bit comes out of a chain of odd length inverted. Scan flops have
a synchronous reset, so a reset needs clock edges to act.
