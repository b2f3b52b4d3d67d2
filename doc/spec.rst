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
*Egress credit scheduler interface* and is not repeated here. A figure that a
run or a test measured names it. The others are marked as planned, derived or
estimated.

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
2. The flow is not yet eligible (``E > now``), or the whole part of a valid
   ``F`` is later than ``sp``. It gets no credit and is put back at
   ``max(F, sp + (E - now))``.
3. Its port's credit queue is full, counting grants still in flight, or its
   port is 48 to 63, which are not ports. It gets no credit, and ``F`` and
   ``E`` are kept. Where it is put back depends on why the port is full.

   - The port's registered ``fc_xoff`` bit is set, or the port is 48 to 63.
     The flow is put back at ``sp`` plus a backoff of 4 slots, which doubles
     on each such refusal in a row up to 256 slots. After that flow *f*
     retries every ``SLOTS - 256 + (f mod 256)`` slots (768 to 1,023) while
     it is still refused. The flow number spreads the retries of many refused
     flows over the last 256 slots of the window, because its last slot holds
     only four entries and the spill search would place the rest near
     ``sp``.
   - The port holds two tokens or more. The flow is put back at ``sp + 1``,
     because the queue drains within the grant delay.
   - The port holds one token or none, so its pacer is the limit. One token
     counts as none because a grant still in flight to the queue will take
     it. While the port's scale is above 1, or while the wheel lags ``now``
     by 384 slots (3/8 of a turn) or more, the flow is put back at ``sp``
     plus the whole slots of its scaled step, at most 256 slots. The wait is
     capped because a raised scale can saturate a slow flow's step near 1,023
     slots, and each refusal would then cost that flow a whole turn of the
     wheel. At ``s`` = 1 with the wheel keeping up, the flow waits one token
     interval, doubled on each refusal in a row up to 256 slots, and backoff
     code 7 waits as in the first case. The token interval is taken as a
     quarter of ``port_interval`` in slots (at least one), which is exact at
     ``TICK`` 4. A flow whose ``weight_step`` is below one slot is put back
     at ``sp`` plus the doubling backoff of the first case at any scale. The
     refusal can raise the port's scale (see "Port scale").

   Every refusal under rule 3 advances the backoff code, and a grant returns
   it to 0, which waits 4 slots, or one token interval at a paced port at
   ``s`` = 1.
4. Otherwise the flow gets a credit. The credit enters the port's queue, the
   balance drops by one, ``F`` becomes ``max(F, sp)`` plus the scaled step and
   ``E`` becomes ``now + shaper_interval``. A flow with balance left is put
   back at ``max(F, sp + shaper_interval)``. A flow whose balance reached zero
   leaves the wheel, and ``in_wheel`` is cleared in the same write.

These are the rules of release 1.1. Release 1.0 has no port scale, so its
scaled step is ``weight_step``, and its rule 3 treats every full port as the
first case above. A flow refused by a port that is full for any reason is put
back at ``sp`` plus the doubling backoff.

Real time decides eligibility but never the wheel position, so a wheel that
lags behind ``now`` keeps the weighted order. Every service writes back
``F = max(F, sp)`` and ``E = max(E, now)``, with or without a credit, so the
tags of a flow in the wheel never fall more than one turn behind. A tag that is
more than ``SLOTS`` (for ``F``) or its own ``shaper_interval`` (for ``E``) ahead
of the current time can only be left over from before a wrap, and is replaced
by the current time. This bounds the error of an idle flow's old tags to one
interval, without a scrub of the tables.

Port scale
~~~~~~~~~~

Each port has a scale ``s = (8 + m) x 2^e / 8`` with a 3-bit mantissa ``m``
and a 3-bit exponent ``e``, so ``s`` runs from 1 to 240 in steps of 1/8 to
1/15 of its value. A flow's scaled step is ``weight_step x s``, saturated at
14 bits in sixteenths of a slot (1,023.94 slots). At ``s`` = 1 it equals
``weight_step``. The scale slows every flow of a paced port by the same factor
until their demand meets the port's rate. The wheel then serves them in order
of ``F``, which sets the weighted shares, and rule 3 is rarely reached.

The scale moves by one mantissa step at a time and saturates at both ends.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Change
     - When
   * - Raise (``m + 1``, or ``m = 0`` and ``e + 1`` after ``m`` = 7)
     - A rule 3 refusal while the port holds one token or none, ``cr_ready``
       is high and ``fc_xoff`` is clear. At ``s`` = 1 with the wheel keeping
       up, the refused flow must also have been refused twice or more in a
       row before (backoff code 2 or more), or the refusal must be the
       32nd such refusal of the port since a pacer token last found no credit
       queued or in flight at ``s`` = 1. At most one raise between two
       credits that the port sends.
   * - Lower (``m - 1``, or ``m`` = 7 and ``e - 1`` after ``m`` = 0)
     - A pacer token arrives while the port has no credit queued or in
       flight and its ``fc_xoff`` bit is clear, and the port still holds a
       token, ``s`` is below 2 or the wheel lags by 384 slots or more.

A few flows that fall due together can fill a port's queue even though its
flows ask for less than its rate. At ``s`` = 1 they wait for the next tokens
and leave the scale alone. Two signs raise it there. A flow refused twice or
more in a row before, after waits of one and two token intervals, shows a queue
that has stayed full for about three tokens. A count of refusals shows a queue
that has not emptied at ``s`` = 1 for 32 refusals: the emitter counts the
port's refusals at ``s`` = 1, and a token that finds no credit queued or in
flight while ``s`` is 1 clears the count. The first sign alone
misses a steady overfill of a few tens of percent, or a single flow that asks
more than its port's rate, because in the token interval that a refused flow
waits a token frees the queue and the flow is granted before its third refusal.
The queue of such a port never empties at ``s`` = 1, so the count reaches 32,
and the scale leaves 1 under a steady overfill of any size. A port paced a
little above its flows fills its queue only in bursts of flows that fall due
together and empties it between them, which clears the count well before 32. A
raise by a long burst is taken back by the first token that finds the queue
empty, because the lower rule needs no spare token while ``s`` is below 2.
Above that the port must also hold a spare token, which keeps the scale of a
port that its flows overfill steady. A token that lowers the scale to 1 leaves
the count as it is, so a port whose count had reached 31 before its scale fell
back to 1 raises it again at its next refusal. In the example of *Integration
notes*, section "Worked example", where every port is paced 2.5% above its
flows, the flows keep their rate within the floors of section "Throughput".

A wheel that lags ``now`` by 384 slots or more shows that the engine cannot
serve every due flow, so each refusal takes a schedule operation that a grant
could have used. A refusal at a paced port then raises the scale at once and
the flow waits its scaled step, which thins a port whose flows fell due in a
bunch. The port's idle tokens then come from the engine and not from its
flows' demand, so a token that finds the queue empty lowers the scale at any
``s``. In the ``workload_bank`` run the ports' flows fall due in bunches of one
bank each while the wheel lags, and this rule keeps the refusals, and the
operations that they take, from holding the rate down.

A flow whose ``weight_step`` is below one slot takes the doubling backoff at
every scale. Its scaled step stays below one slot until ``s`` is large, which
would put it back at ``sp + 1`` after each refusal, and a ``weight_step`` of 0
never grows.

Resets clear ``m``, ``e``, the raise flag and the count of refusals. A port
whose pacer never limits it stays at ``s`` = 1, and on it only the put-back of
a refusal while the port holds two tokens or more differs from release 1.0. A
port that is open (``port_interval`` of 0 or 1) always holds three tokens or
more and keeps ``s`` = 1.

A flow whose port field is 48 to 63 has no port. Rule 3 refuses it at every
service as if its port were held by ``fc_xoff``, so it is put back at ``sp``
plus the doubling backoff and raises no scale. Each such service counts in
``REFUSAL_COUNT``, and the flow is granted credits from its first service
after its port field is corrected.

Status and activation
~~~~~~~~~~~~~~~~~~~~~

A status operation writes the flow's state. An active or paused message adds
its request count to the balance, which saturates at 65,535, and an idle
message clears the balance. Credits already granted are never taken back or
granted again, because each message carries only the credits requested since
the flow's previous message. A flow
that is active with a nonzero balance after the update and is not in the wheel gets
``F = max(F, sp)`` and ``E = max(E, now)``, is marked ``in_wheel`` and is
inserted at ``max(F, sp + (E - now), sp + 1)``. Because ``E`` is kept, a flow
that is activated again and again cannot beat its shaper. A flow that is
already in the wheel only has its state and balance updated, and it leaves
under rule 1 if the message made it idle or paused.

Limits of weighted sharing
~~~~~~~~~~~~~~~~~~~~~~~~~~

Shares follow ``1/weight_step`` only while these limits hold and the wheel
keeps up with ``now``. These limits are part of this specification.

- The active flows' demand, the sum of ``1/weight_step`` in credits per slot,
  fits the wheel's four entries per slot.
- The slowest active flow's scaled step stays under ``SLOTS - 1`` (1,023
  slots), because a later insert is clamped and the flow would be served too
  often. On a port at a high scale, a flow with a long ``weight_step`` passes
  this limit first. It then gets about one credit a turn of the wheel, more
  than its weight gives, and the other flows of the port share the rest by
  weight.
- On a port that its pacer keeps full, no flow's scaled step is longer
  than 256 slots. A refused flow waits at most 256 slots, so a flow with a
  longer scaled step retries sooner than its step, is polled more often and
  gets more than its weighted share, while the port's other flows get less.
  In the testbench run ``test=blocked`` at commit ``d53ba5e``, port 0 (four
  flows at 4 slots and 39 at 850 slots) was polled 1,020 times for 610
  credits in 40,920 cycles, against 293 times for 616 credits without the
  cap.
- The port is full because of its pacer. Flows on a port stopped by
  ``fc_xoff`` retry on their own backoff, and their shares follow the order of
  their retries.

Beyond the first limit, full slots spill their flows forward in arrival order
and shares tend toward equal.

Within a port that its pacer limits, the port scale brings the flows' demand
down to the port's rate and the shares follow the weights. The scale keeps
moving by one step around the matching value, so the port sends 90% to 100%
of its tokens (158 of port 0's 159 tokens at worst in the model, and 308 credits
per 1,000 cycles on port 10 at interval 3 in the testbench run ``test=pacing``
of the release 1.1 RTL at commit ``0c0b73b``). Once the scale is above 1, a
refused flow waits one scaled step, at most 256 slots. In the model a full
port is polled at most 1.13 times per credit that it sends. The figures below
are from the release 1.1 model, run as ``python3 model/ecs_model.py --phase P
--case pacing --case shares --case blocked --case workload_bank --case worked
--case worked_xoff --case worked_port --case subslot --case worked_grouped
--case overfill`` on the copy that ``make eco1-src`` writes at commit
``0c0b73b``. ``--phase`` starts every pacer's
timer at ``P`` cycles, and each row gives the lowest and highest value over
``P`` = 0, 3, 5, 8, 11 and 15.

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - Run
     - Figure
     - Required
     - Model
   * - pacing
     - Flows 20, 21 and 22 (weights 2:1:1), per mille of port 7's credits
     - 500, 250, 250, each within 15%
     - 497, 247 to 257, 247 to 257
   * - pacing
     - Port 7 credits in 4,800 cycles (300 tokens)
     -
     - 300
   * - pacing
     - Polls of port 7 in 4,800 cycles
     -
     - 2 to 13
   * - shares
     - Largest deviation of a flow on port 12 from its share
     - 15%
     - 7.0% to 10.2%
   * - shares
     - Port 12 credits in 40,000 cycles (5,000 tokens)
     -
     - 4,997 to 5,000
   * - shares
     - Polls of port 12 in 40,000 cycles
     -
     - 287 to 521
   * - shares
     - Credits of the flows on open ports 13 to 20 (demand 5,000)
     -
     - 4,698 to 4,700
   * - blocked
     - Credits of the flows on open ports per 1,000 cycles (demand 300)
     - at least 97% of demand
     - 320 to 321
   * - blocked
     - Port 0 credits in the window of 10,200 cycles (159 tokens)
     -
     - 158 to 159
   * - blocked
     - Polls of port 0 in the window
     -
     - 157 to 179
   * - blocked
     - Credits of each of flows 0, 48, 96 and 144 in 40,800 cycles
     - within 15% of their mean
     - 54 to 68, at most 13.3% from their mean
   * - blocked
     - Credits of the 39 long-step flows of port 0 in 40,800 cycles
     -
     - 385 to 389
   * - workload_bank
     - Credits per 1,000 cycles in the window of 4,096 cycles
     -
     - 638 to 641
   * - workload_bank
     - Per mille of the credits that go to the flows at 480 slots
     -
     - 688 to 693
   * - workload_bank
     - Fewest credits of a flow after activation
     -
     - 1
   * - worked
     - Credits per 1,000 cycles in the window of 50,000 cycles (demand 600)
     - at least 99% of demand
     - 597
   * - worked_xoff
     - The same for the odd ports with the even ports held (demand 300)
     - at least 97% of demand
     - 300 to 302
   * - worked_port
     - Credits of 43 flows at 860 slots on port 0 in 100,000 cycles after
       20,000 from their activation (rate 1,250)
     - at least 99% of the rate (990 per mille)
     - 1,247 to 1,249
   * - subslot
     - Credits of the flows on open ports per 1,000 cycles (demand 300)
     - at least 97% of demand
     - 285 to 293
   * - worked_grouped
     - Credits per 1,000 cycles in the window of 50,000 cycles (demand 600)
     - at least 99% of demand
     - 598
   * - worked_grouped
     - Refusals in the window
     -
     - 46 to 94
   * - overfill
     - Flows 200, 201 and 202 (weights 2:1:1), per mille of port 9's credits,
       asking 1.25 times its rate
     - 500, 250, 250, each within 15%
     - 488 to 496, 253 to 256, 250 to 256
   * - overfill
     - The same, asking 1.4 times its rate
     - 500, 250, 250, each within 15%
     - 500, 250, 250
   * - overfill
     - Port 9 credits in 40,000 cycles (1,666 tokens), both loads
     -
     - 1,666 to 1,667
   * - overfill
     - Refusals in the window, 1.25 and 1.4 times the rate
     -
     - 23 to 39; none

The ``shares`` run puts ten flows on port 12, which gets a token every 8
cycles. Eight are unshaped at steps of 4, 8 and 16 slots (weights 4:2:1,
three, three and two flows). Flow 68 (step 4 slots) is shaped to 200 slots and
flow 69 (step 8 slots) to 150 slots. A shaped flow's share is its shaper rate,
the window divided by ``TICK x shaper_interval``, because that is below its
weighted share. The port's other credits are shared among the unshaped flows
in proportion to ``1/weight_step``. Eight flows at a step of 16 slots on open
ports 13 to 20 run beside it. In the ``blocked`` run, port 0 gets a token every
64 cycles and carries four flows at a step of 4 slots beside 39 flows at 850
slots. Those 39 flows pass the second and third limits, so the four
short-step flows are compared with their own mean. Their counts are taken over
four windows so that each flow has about 60 credits and one credit is below
2%. The ``workload_bank`` run activates all 2,048 flows in order of
``flow[2:0]``, flows 0 to 1023 at a step of 480 slots and the rest at 960
slots, with every port at an interval of 24 cycles. Its demand of 0.8 credits a
cycle exceeds the engine, so the wheel slips. A port fills when more than four
of its flows fall due close together, and a single raise of its scale then
saturates the step of a flow at 960 slots (960 x 9/8 is above 1,023).

The ``worked`` run is the example of *Integration notes*, section "Worked
example": every port at an interval of 78 cycles, 43 flows at 860 slots on
each of ports 0 to 31 and 42 flows at 840 slots on each of ports 32 to 47, all
2,048 flows active with the intake kept busy, and the rate taken over 50,000
cycles after 20,000 cycles of settling. Flows that each lost one slot per
credit would get 599.3 credits per 1,000 cycles in all. Flows that share their
slots are served later and lose more, by an amount that depends on the order in
which they were activated, so the testbench asks for 99% of the demand (594)
and the throughput table gives the spread that it measured. The model loses
1.6 slots per credit at 860 slots and 4 at 840, so it stays at 597.
``worked_xoff`` holds the even ports
under ``fc_xoff``, and ``worked_port`` puts one port's 43 flows on port 0
alone, activates them together and counts them for 100,000 cycles after
20,000. ``worked_grouped`` numbers the flows of each port consecutively
(flows 0 to 42 on port 0, 43 to 85 on port 1 and so on), so that every port
has flows in all eight banks, activates them in random order and then sends
requests of 1 to random flows, which keeps status traffic at its budget. The
testbench run takes its random draw from ``+seed``, and ``test=pacing`` runs
it again as its last step. ``overfill`` puts flow 200 at a weight step of 9.625
slots and flows 201 and 202 at 19.25 slots on port 9, which gets a token every
24 cycles, so that they ask 1.25 times its rate, and then at 8.625 and 17.125
slots (1.4 times). Each load is counted over 40,000 cycles from 6,000 cycles
after the flows' messages.
``subslot`` is the ``blocked`` run with the first 57 flows of the held ports
moved to port 0 at weight steps of 0 to 7/8 slot (flow *i* of them at *i* mod
8 eighths). In the model its wheel stays about 505 slots behind ``now``, which
the release 1.0 model with the same flows does too (943 per mille of demand),
so the model does not reach the testbench's 97% in that run.

The cap on rule 3's wait is what keeps the slow flows of ``workload_bank``
served. The table below gives the testbench run ``test=workload +order=bank``
(``make eco1-throughput THREADS=4``) and the model's ``workload_bank`` run at
six phases, at commit ``d53ba5e`` and for the release 1.1 sources without the
cap at commit ``bd80d3f``. The testbench fails a flow whose credits are further
apart than twice its class's mean gap plus 1,000 cycles.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Without the cap
     - With the cap
   * - Bench credits per 1,000 cycles
     - 634
     - 670
   * - Bench flows without a credit after activation
     - 2 (flows 707 and 1073)
     - none
   * - Bench longest credit gap at 480 slots (mean), cycles
     - 5,975 (2,371)
     - 3,944 (2,380)
   * - Bench longest credit gap at 960 slots (mean), cycles
     - 5,233 (4,835)
     - 5,216 (4,817)
   * - Bench result
     - fails
     - passes
   * - Model fewest credits of a flow, six phases
     - 0
     - 1
   * - Model per mille of the credits at 480 slots, six phases
     - 680 to 689
     - 669 to 675

The cap moves none of the ``pacing`` and ``shares`` figures of the model at any
phase. In ``blocked`` it moves credits from the four short-step flows of port 0
(256 to 267 in four windows without the cap) to its 39 long-step flows (296 to
310 without the cap), and port 0 is polled less (168 to 180 without the cap).
The testbench moves the other way on polls. Its port 0 is polled 3.5 times as
often with the cap, 1.67 times per credit against the model's 0.92 to 1.06,
and the model does not explain the difference.

A flow loses slots on every credit, even when the wheel keeps up with
``now``. The wheel read and P0 to P2 take about six cycles, so when P3 serves
a flow, ``sp`` has moved on from the flow's slot by 6 / ``TICK`` slots,
rounded down. ``max(F, sp)`` drops these slots together with the fraction of
``F``. A flow alone in its slots on an open port therefore gets a credit every
``weight_step`` slots, rounded down, plus 6 at ``TICK`` 1, 3 at ``TICK`` 2, 2
at ``TICK`` 3 and 1 at ``TICK`` 4 to 6. A flow that shares its slots with
others is served later and loses more. The ports check (tests/ports, cases
``loss`` and ``lossfrac``) holds these figures on the RTL of ``9416e44``. It
runs one unshaped flow at a time on an open port at steps of 8, 8.5, 12.375,
16, 16.75 and 33 slots for 61 credits at every ``TICK`` from 1 to 6, and asks
that the most frequent spacing equal the figure and the mean lie within 0.15
slots of it. The mean is 39.12 slots for the step of 33 slots at ``TICK`` 1,
because that flow now and then loses a seventh slot. Three such flows together
at ``TICK`` 1 get a credit every 14.17 to 14.22 slots at steps of 8 and 8.5
slots, which the check also holds. At ``TICK`` 4 a flow at a step of 16
slots gets a credit every 17 slots, and the eight flows on ports 13 to 20 get
about 94% of their demand. Release 1.1 loses the same slots, because its
patch leaves the tag logic of P3 unchanged. On port 12 the lost slot weighs
more on the short steps, which is most of the 7% by which those flows miss
their weighted shares. This specification sets no rate for
flows on open ports, and the 97% that the testbench asks of ports 13 to 20 is
not one of its limits.

A flow whose scaled step is below one slot is put back at ``sp + 1`` after
each service and comes round through the wheel's insert and dequeue about 19
cycles later. Eight such flows on one port therefore get about 0.42 credits a
cycle, whatever the port's interval. In the testbench run ``test=pacing`` of
the release 1.1 RTL, ports 9 and 11 (intervals 0 and 1) send 422 and 424
credits per 1,000 cycles and refuse no service, because that loop limits them
before their queues fill. On port 10 (interval 3) the pacer limits the port.
Its flows' ``weight_step`` is below one slot, so a refused flow takes the
doubling backoff, and the port sends 308 credits per 1,000 cycles (commit
``0c0b73b``). The model has no insert latency and gives 832 and 834 credits per
1,000 cycles on ports 9 and 11 and 324 on port 10 at every phase. If the
queue of an open port is full while it holds two tokens or more, each refused
flow retries in the next slot, which is at most one refusal per flow and
slot.

Release 1.0 has no port scale, and within a port whose credit queue is full
the weights do not set the shares. The heaviest flow can get the least. Rule 3
does not advance a refused flow's ``F``, and it doubles the flow's own backoff
on each refusal in a row until a grant returns it to 4 slots. The flow with the
shortest step is due again soonest after its grant, finds the queue still full
and backs off longest, while flows that come back as an entry frees take the
port's tokens. In the testbench run ``test=pacing`` at commit ``9fdf188``, port
7 gets a token every 16 cycles and is asked for twice that rate by flows 20, 21
and 22 at weights 2:1:1 (steps of 4, 8 and 8 slots at ``TICK`` 4). Of the
port's 300 credits in 4,800 cycles they got 34, 133 and 133. The bench fails
the run only if a flow gets less than a tenth of the port's credits.

Under overload the wheel lags behind ``now`` (section "Slip under overload"),
and flows are served after their finish times. Each service then replaces ``F``
by ``sp``, so every flow loses the slots by which it was late, and a short step
loses a larger part of its rate than a long one. In the testbench run
``test=overload`` at commit ``9fdf188`` (``TICK`` 1, ten flows at a step of 10
slots and ten at 20 slots), the class at step 10 got 610 per mille of 2,588
credits against 667 for its weight. The bench accepts 600 to 680 per mille.
Release 1.1 does not move this share, because these ports are open and stay at
``s`` = 1. The release 1.0 model gives 640 per mille and the release 1.1
model 590, because the latter serves each flow in P3 against a later ``sp``
(``python3 model/ecs_model.py --case overload`` at commit ``3b9e07d``, without
and with the patch).

No active flow with a balance is starved while its port is open. You set each
``weight_step`` from the port's rate and the flow's share, and choose ``TICK``
so that the slowest step stays under the limit (*Integration notes*, section
"Choosing the rates"). With 2,048 flows at equal weights and 0.6 credits a
cycle, the step is 853 slots at ``TICK`` 4 (derived).

Comparing the bench with the model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model is slot-level and not cycle-exact. It serves a flow 6 cycles after
it takes the flow's slot (3 for the wheel read and 3 from P0 to P3), against
the ``sp`` and ``now`` of that cycle, with the scale of the cycle before, and
takes the wheel's lag there, where the RTL registers it a cycle earlier. A
grant reaches the port's queue 2 cycles after P3, and a raise takes effect 2
cycles after P3. The model has a dispatch budget in place of P0's arbitration
and no insert latency or wheel bank queues. Each of these shifts the time at
which a grant meets the pacer by a few cycles, which acts like another pacer
phase. The model's spread over six phases is therefore the
measure of how far the bench may move. The bounds below allow at least 1.5
times that spread and at least two credits for the window's ends. Where the
requirement itself is tighter, the bench checks the requirement. The runs of
the worked example and ``subslot`` check only the requirement, because the
model misses it there for the reasons given in section "Limits of weighted
sharing". The ``overfill`` step checks each flow against its weighted share
and prints the model's figures beside its own.

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Count
     - Spread of the model over six phases
     - Bench must match the model within
   * - Per mille of port 7's credits, flows 20 to 22 (``pacing``)
     - 10
     - 15 per mille
   * - Credits of each flow on port 12 (``shares``)
     - at most 5.9% (15 of 254)
     - 5% or 3 credits, whichever is larger
   * - Credits of flows 0, 48, 96 and 144 against their mean (``blocked``)
     - 13.3% from the mean at worst
     - each within 15% of the four's mean (the requirement)
   * - Credits of port 0 in the window (``blocked``)
     - 158 to 159
     - 12%
   * - Polls of a full port in a window
     - 287 to 511 (port 12), 157 to 179 (port 0)
     - at most 2 per credit of the port

The bound on the ``shares`` counts stays at 5%, although the model's spread
over six phases is 5.9% at commit ``0c0b73b``, so that bound is tighter than
the rule above gives. In the testbench run ``test=pacing`` at that commit every
flow on port 12 matched the model within 3.0% (flow 64, 521 credits against
506).

The absolute counts of flows 0, 48, 96 and 144 are not compared. In the
testbench run ``test=blocked`` of the release 1.1 RTL at commit ``0c0b73b``
(``make eco1-throughput``) they got 61, 59, 66 and 62 credits, against 54 to
68 for each in the model.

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
     - Pin flops on ``fs_``, four-entry queue with a skid entry, decode into
       status operations, count of illegal messages
     - North, under the pins
   * - ``ecs_flow_bank`` (8)
     - One 256x32 and one 256x64 macro for the 256 flows that map to the
       bank, row ``flow[10:3]``, one access a cycle, address and read-data
       registers
     - Bank rows, west and east
   * - ``ecs_finish_pipe``
     - Pipeline P0 to P4 carried by every operation on flow state, hazard
       holds in P0 and the initialisation sweep
     - Centre
   * - ``ecs_wheel``
     - ``now`` and ``sp``, insert queue, wheel banks with their insert
       read-modify-write, dequeue and the wheel sweep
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
     - APB3 slave in ``pclk``, four-entry posted-write queue and the crossing
       to the core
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

Status intake
-------------

The pin flops take ``fs_valid``, ``fs_data`` and the block's own ``fs_ready``
at every edge, and the handshake is decoded from them in the next cycle. A
legal message enters the four-entry queue at the edge after the handshake.
``st_valid`` rises with that edge, and P0 can dispatch the message in the
cycle that follows it. An illegal
message is dropped and reaches ``ILLEGAL_COUNT`` one cycle after it is
accepted, at the second edge after the handshake.

``fs_ready`` is a flop that is high once initialisation has finished and while
the queue will not be full after the coming edge. Because it is registered, a
message can still be taken in its last high cycle. That message goes to a skid
entry, so the intake holds at most five messages and never drops one.

Finish-time pipeline
--------------------

Every operation on flow state passes the same five stages.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - P0
     - Dispatch, with the hazard holds below. An APB table operation goes
       first, then a status or schedule operation.
   * - P1
     - The address registers of the flow's bank hold row ``flow[10:3]``,
       and both macros of the bank are read at the end of the cycle.
   * - P2
     - The macros' read data is loaded straight into the bank's read-data
       register.
   * - P3
     - The eight read-data registers are merged with an OR. Rules 1 to 4 or
       the activation, port check and grant, new tags and insert time. The
       write-back goes into the bank's address register.
   * - P4
     - One write-data register drives all eight banks. The credit to the
       emitter and the insert request to the wheel come from P4's registers.

Each read-data register is cleared the cycle after it is used, so only the
bank read for the operation in P3 holds a nonzero word and the merge needs no
bank select. The grant decision is made in P3, which reserves the place in the
port's credit queue at once (see "Credit emitter"). The pipe has 12 clock
gates, one on each bank's read-data register and one on each of the P1 to P4
registers.

Status and schedule operations need the wheel's insert room, which promises
room for five more inserts, so an insert is never refused. A status operation
gets one dispatch slot in four while a schedule operation waits, so status
traffic takes at most a quarter of the dispatch slots. At most one APB table
operation is outstanding.

Hazards
~~~~~~~

Every operation must see the state written by all earlier operations on its
flow, including a cleared ``in_wheel``, so that a status operation right behind
the grant that emptied the balance sees the flow as out of the wheel. The
pipeline has no forwarding. P0 holds an operation instead in two cases:

- An operation in P1 or P2 on the same flow will write (every kind except a
  table read).
- The operation in P3 writes back to the same bank, because the bank's address
  register takes that write.

A second operation on one flow therefore waits up to 3 cycles, and the two are
dispatched 4 cycles apart. This is rare except for a status message right
behind a service. With flows spread evenly over the eight banks, the bank hold
costs about one cycle in eight.

Flow banks
~~~~~~~~~~

Flow *f* lives in bank ``f[2:0] ^ f[5:3] ^ f[8:6] ^ {0, f[10:9]}`` at row
``f[10:3]``. Given the row, the bank gives back ``f[2:0]``, so the map is one
to one. Software sees flow numbers only, and table accesses use the same map.
Each credit reads and writes the flow's 256x64 state macro, and a single-port
macro takes one access a cycle, so flows that fall due together in one bank are
served at most at 0.5 credits a cycle. The XOR spreads the usual activation
orders over all eight banks: by flow number, by port and by ``flow[2:0]``. A
set of flows that all map to one bank and fall due together is still limited
to 0.5 credits a cycle. That is a limit of this specification.

Timing wheel
------------

The wheel has ``SLOTS`` slots (1,024) in four banks of one 256x64 macro each.
Slot *s* lives in bank ``s mod 4``, row ``s div 4``, so consecutive slots fall
in different banks. A row holds four 16-bit entries. Entry *j* is bits
``[16j+15:16j]``, bit 15 of an entry is its valid bit, and the flow number is
in the low 11 bits. ``SLOTS`` stays at 1,024 because 768 slots cannot hold the
weighted workload. With half the flows at twice the weight of the other half,
the demand is at least 3,072 / (``SLOTS`` - 1) entries a slot, which is 4.005
at 768 against the four entries of a slot (run "Trial synthesis and wheel
size").

The fill count of each slot is kept in flops. It says how many entries are
valid and whether the slot is full, so the searches need no memory access.
During the 256 cycles after reset the wheel writes zero to every row of its
banks, together with the flow-table sweep.

Each wheel bank performs one operation at a time, and every operation takes
two bank cycles. An insert reads the row and writes it back with the flow in
the first free entry, because the macros have no write mask. A dequeue reads
the row and writes it back empty. Each bank has a queue of four inserts. A
six-entry insert queue stands ahead of the spill search, because the bank
queues alone cannot absorb five back-to-back inserts to one bank together
with those already in flight. An insert leaves this queue only when every bank
queue has room for it and for the inserts ahead of it in the search.

When the wheel is idle, the fill count and the bitmap bit are set exactly 3
edges after the insert request. The time clamped against the current ``sp`` is
registered at the first edge, the two candidate groups at the second, and the
count of the picked slot is set at the third. The insert then enters its
bank's queue.

A dequeue is entered in its bank's order when the slot is chosen, so the row is
read after every insert into that slot that was reserved earlier, and before
any insert that later wraps into it. The flows of one slot leave in entry
order, at least 4 cycles after the slot is chosen. Whole slots can leave out of
slot order, because a dequeue whose bank is free reads ahead of an older one
that waits for its bank.

Due search
~~~~~~~~~~

The slot map is 32 groups of 32 slots. The due search looks for the first
non-empty slot in ``[sp, now]``. Within the current group, a 32-bit
find-first-set works on a working copy of the group, which already has the bit
of the previous dequeue cleared. This is a one-cycle loop and one of the
critical paths of the block. The next non-empty group is found one cycle ahead
from a 32-bit group summary, so a change of group costs at most one idle cycle.

``sp`` must not pass a slot that an insert in the search is about to fill.
The due search keeps ``sp`` below the target of every insert in the search and
pick stages and below the slot reserved at the last edge, and it adds that
slot to its working copy. An insert that is already due holds ``sp`` for the
cycle in which it enters the search. Inserts near the window end hold it for
up to two more cycles.

Clamping and spill search
~~~~~~~~~~~~~~~~~~~~~~~~~

Insert times are clamped to ``[sp + 1, sp + SLOTS - 1]`` against the current
``sp`` as the insert enters the search. If the slot is full, the spill search
takes the first slot with a free entry from the clamped time to
``sp + SLOTS - 1``, and then from ``sp + 1``. A flow placed early by the second
pass is held by rule 2 when it is served and put back at ``F``. While the
slots up to the end of the window stay full, the second pass places it near
``sp`` again, so such a flow costs one schedule operation each time ``sp``
reaches it until ``F`` is due. The search takes two cycles. The
first finds the first two groups with room after the target, and the second
picks the slot from the current counts. These already hold the reservation of
the insert one cycle ahead, so two inserts in a row never take the last entry
of one slot. Each flow is in the wheel at most once, so the
``(SLOTS - 1) x 4`` entries always leave room for the other 2,047 flows.

The clock gate of each slot-map group opens for both candidate groups of the
pick straight from their registers, because the choice between them settles
too late for a gate enable (run "First clock tree").

Slip under overload
~~~~~~~~~~~~~~~~~~~

``now`` stops advancing while ``now - sp`` equals ``SLOTS/2`` (512 slots). Under
overload the wheel slips against real time instead of wrapping. The wheel
position never depends on ``now``, but shares still erode, as given in "Limits
of weighted sharing".

Credit emitter
--------------

Each port has a four-entry credit queue of flow number and last flag, and a
pacer. The pacer's down-counter reloads ``port_interval`` and gives a token
when it ends, so a new interval takes effect when the running count ends. A
port holds at most four tokens, and a token that would be the fifth is
dropped. A port
is ready when its queue is not empty, it holds a token and its registered
``fc_xoff`` bit is clear. A round-robin over ports 0 to 47 moves one ready
port's credit a cycle into the two-entry output register, which drives
``cr_valid`` and ``cr_data`` from its head flops. ``cr_ready`` pops it.

A grant in P3 in cycle *t* is counted in the port's occupancy, and in the
registered ``port_full`` vector, at edge *t* + 1. A grant therefore always
finds room, and ``cr_ready`` held low or ``fc_xoff`` set fills the queues and
turns further grants into rule 3 refusals. No grant is ever dropped. The credit
itself arrives from P4. A credit that arrives in cycle *c* can be picked in
cycle *c* + 1 and appears on ``cr_valid`` after edge *c* + 2. ``fc_xoff`` stops
a port two edges after its pin rises.

Flows whose step is below one slot come back through the wheel about 19
cycles after each service, which limits eight of them on one port to about
0.42 credits a cycle, whatever its interval (testbench run ``test=pacing``). The emitter is about 22,000 cells, and 2,304 of its flops
are the port queues (run "Trial synthesis and wheel size").

Port scale hardware
~~~~~~~~~~~~~~~~~~~

Release 1.1 adds the port scale (section "Port scale") as registers beside
``port_full`` and gates at the final selects of P3. The emitter holds these
registers.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Register
     - Bits
     - Use
   * - ``scale_m``
     - 3 x 48
     - Mantissa. Raised on a raise request from P3, or on a count request
       that finds ``refusal_count`` at 31, while ``scale_raised`` is clear.
       Lowered when a pacer token finds the port's occupancy zero and its
       registered ``fc_xoff`` bit clear, and the port holds a token,
       ``scale_e`` is 0 or the wheel lags
   * - ``scale_e``
     - 3 x 48
     - Exponent, carried from and into ``scale_m``
   * - ``scale_raised``
     - 1 x 48
     - Set by a raise, cleared when the port sends a credit
   * - ``refusal_count``
     - 5 x 48
     - Count requests from P3, saturating at 31. Cleared when a pacer token
       finds the port's occupancy zero and its ``fc_xoff`` bit clear while
       ``scale_m`` and ``scale_e`` are 0
   * - ``port_paced``
     - 1 x 48
     - Registered "one token or none" of each port, read by P3 like
       ``port_full``

That is 624 flops. P2 registers three more fields beside ``p3_step``:
``p3_scaled`` (the port's ``s`` is above 1), ``p3_below_slot``
(``weight_step`` is below one slot) and ``p3_token_slots`` (10 bits, a
quarter of the port's ``port_interval``, at least 1), from the values that it
already reads for the scaled step. P3 registers ``wheel_lagging``
(``now - sp`` is 384 slots or more), and P4 registers the raise and count
requests. P3 also reads the registered ``fc_xoff`` vector by port.

P2 reads ``scale_m`` and ``scale_e`` of the configuration word's port and forms
the scaled step ``(weight_step x (8 + m)) << e >> 2`` in sixteenths of a slot.
The product is ``weight_step << 3`` plus up to three shifted copies of
``weight_step``, 17 bits wide, then a shift of 0 to 7 and a saturation to 14
bits (``14'h3FFF``). The 14-bit result is registered into P3 in place of
``{weight_step, 1'b0}``, and ``step_later`` compares its bits ``[13:4]`` with
``shaper_interval``. A scale that changes while an operation is in P2 is seen
one operation late, which the adaptation absorbs.

P3 changes in three places.

- The refusal leg of the final ``insert_time`` select chooses among
  ``time_backoff`` (the port's ``fc_xoff`` bit set, or port 48 to 63),
  ``sp + 1`` (port holds two tokens or more) and the paced wait of rule 3
  (``port_paced``): ``sp`` plus bits ``[13:4]`` of the scaled step, or 256
  when bit 13 or 12 is set, while ``s`` is above 1 or the wheel lags;
  ``time_backoff`` for a ``weight_step`` below one slot; otherwise ``sp``
  plus ``p3_token_slots`` shifted left by the backoff code, at most 256, and
  the backoff's time at code 7. These times depend on no flow-bank field but
  the port and the backoff code, so the choice among them is made ahead of
  the final select, and the final select gains one 2:1 select controlled by
  the port's ``fc_xoff`` bit.
- The backoff write-back is release 1.0's: every refusal under rule 3
  advances the code up to 7, and a grant clears it.
- A refusal with ``fc_xoff`` clear, ``port_paced`` set and ``cr_ready`` high
  sends a registered request with the port number to the emitter: a raise
  request while ``s`` is above 1, while the wheel lags or at backoff code 2
  or more, and a count request otherwise.

The layout ECO of an earlier form of these patches (run "Release 1.1 layout
ECO") missed setup in the P2 scaled step, by 122.4 ps after its best
repairs. The patches in their present form have not been synthesized.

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
     - Wheel row: four 16-bit entries, each a valid bit and a flow number

The flow words are laid out as the table words in *Egress credit scheduler
interface*, section "Flow table words". ``weight_step`` is held in 10.3 fixed
point and is added to ``F`` (20.4) shifted left by one.

Memories are not reset. During the 256 cycles after ``rst_n`` ends, the
pipeline writes zero to every row of all 16 flow macros through the banks'
write ports, and the wheel clears its four banks in the same cycles. P0
dispatches nothing during the sweep. ``fs_ready`` stays low and the bridge
refuses core accesses until it ends. The macros' pins are all on M4 along one
42 um edge. The kit gives a typical timing view only, so the macros are timed
with a 10% derate, and the testbench and gate simulations use the kit's models
behind the wrappers.

Clocks and resets
-----------------

``clk`` (850 MHz, 1,176 ps) drives everything except the ``pclk`` side of the
APB bridge. ``pclk`` (100 MHz) is asynchronous to ``clk``. Writes cross in a
four-entry asynchronous FIFO of 39-bit words (7-bit register index and 32-bit
data) with Gray-coded pointers through ``ecs_sync``. The core side retires a
write only when the core has done it, so an empty FIFO means that no write is
pending. Reads cross as a request and acknowledge pair through ``ecs_sync``,
and the core side takes every queued write before a read. Core readiness
(reset released and the sweep done) crosses into ``pclk`` through an
``ecs_sync`` that ``presetn`` does not reset, so the first access after an APB
reset is served normally.

Each domain has its own ``ecs_reset_sync``. Logic flops use a synchronous reset
after it, because the ASAP7 scan flop has no asynchronous reset. Every clock
gate's enable includes its domain's reset, so gated flops reset like all
others.

The two sides of the bridge are cleared by a four-phase handshake through
``ecs_sync``, so no FIFO pointer is ever left half reset by a pulse of the
length that *Egress credit scheduler interface*, section "Resets", asks for, or
longer. A core reset makes the core side stop at once and raise a reset
request toward ``pclk``. An APB reset, or that request once it has
crossed, makes the APB side raise a clear request, but only while it sees the
acknowledge low, through a synchroniser that ``presetn`` does not reset. An
acknowledge that it sees then always answers the current request. The core
side finishes any access in progress, stops and acknowledges. When the
request falls it waits three cycles, so that the pointers have crossed, and
moves its read pointer past the writes that it drops before it starts again.
After an APB reset, a flag that crosses with the request tells the core side
to drop every queued write. After a core reset alone, the core side notes
the queue end that it saw in the last cycle before its reset took effect,
holds it through the reset and drops only the writes up to that point. The APB side learns of a core reset two or three ``pclk`` edges late and
can accept a write in that time. That write is kept and performed once, after
initialisation. A core reset alone clears all core state and stops credits,
while the ``pclk`` registers keep their values. An APB reset alone leaves the
scheduler running.
A table operation that finishes in the core while its side of the bridge is
cleared has its completion dropped. The visible outcome of each reset is given
in *Egress credit scheduler interface*, section "Resets".

``fs_ready``, ``cr_valid`` and ``apb_pready`` are each ANDed with their
domain's synchronised reset, so each is low from the first cycle of that reset,
one edge before the flops behind it clear. This AND gate is the only logic
between a fabric output flop and its pin. It departs from the rule that every
fabric port is registered with no logic, because no port may accept a transfer
while the logic behind it is in reset.

Test
----

The block has full scan with nine chains, eight on ``clk`` and one on ``pclk``
(``scan_in[8]``). Scan flops replace the logic flops and the chains are
stitched after placement, in placement order. No chain ends on the first stage
of a synchroniser. The SRAM macros are not on the chains. In ``shift`` mode,
``scan_en`` and ``test_mode`` are 1 by case analysis, both clocks run at 10 ns
and every port has 3.0 ns each way. In ``func`` mode the chain ends keep the
budgets of their domains. Every clock gate (``ecs_clock_gate`` on
``ICGx1_ASAP7_75t_R``) has its test enable driven by ``scan_en | test_mode``,
so all gates are open while shifting.

The placed design has 10,288 scan flops (run "First placement"). Chains 0 to 7
hold 1,255 or 1,256 flops each, and chain 8 holds 242. Every stage inverts,
because the kit's ``SDFH`` scan flop has only a ``QN`` output. The scan check
(tests/scan) shifts every chain of the placed netlist without a mismatch.

Floorplan
---------

Outline
~~~~~~~

The outline is derived from the synthesised cell area at 56% utilisation and a
height of 1.2 times the width. Synthesis gave 64,538 cells, 29% over the plan's
50,000, and 8,103 um2 of standard cells (runs "Trial synthesis and wheel size"
and "First placement"). The scan swap adds about 750 um2. Taps take 1% of the
core, and 15% is kept for growth in repair, buffering and the clock tree. The
core margin is eight rows (2.16 um).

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
   * - Standard cells with scan and growth
     - (8,103 + 750) x 1.15 = 10,181 um2
   * - Core area at 56% less 1% for taps
     - (11,235.8 + 10,181) / 0.55 = 38,940 um2
   * - Die width *W* at 1.2:1
     - (*W* - 4.32) (1.2 *W* - 4.32) = 38,940 gives 184.1 um
   * - Core
     - 179.766 um wide (3,329 sites) by 216.540 um tall (802 rows), 38,927 um2
   * - Die
     - 184.086 x 220.860 um, 40,657 um2
   * - Utilisation
     - 56.0% planned, 52.9% measured after placement (run "First clock
       tree", second placement)

Macro rows
~~~~~~~~~~

The eight flow banks stand in two columns at the die edges, banks 0 to 3 on the
west from north to south and banks 4 to 7 on the east. Each bank is one row. The
256x64 state macro sits at the die edge and the 256x32 configuration macro
inboard, with their pin edges facing across a bank channel of about 7 um that
holds the bank's address, write-data and read-data logic. The kit's macros have
all their pins on their west edge, so on the west the 256x64 is mirrored
(``MY``), and on the east the 256x32 is. Rows are 42 um tall. Their pitch of
46 um is rounded down to the M4 track pitch (45.984 um), which leaves gaps of
3.98 um. The four wheel banks stand in one row at the south of the centre, in two
facing pairs with a channel each.

.. list-table::
   :header-rows: 1
   :widths: 34 14 22 30

   * - Macros
     - Orientation
     - x (um)
     - y (um)
   * - Banks 0 to 3, 256x64
     - ``MY``
     - 2.160
     - 176.688, 130.704, 84.720, 38.736
   * - Banks 0 to 3, 256x32
     - ``R0``
     - 25.866
     - as banks 0 to 3
   * - Banks 4 to 7, 256x64
     - ``R0``
     - 165.186
     - 176.688, 130.704, 76.704, 30.720
   * - Banks 4 to 7, 256x32
     - ``MY``
     - 149.796
     - as banks 4 to 7
   * - Wheel banks 0 to 3
     - ``MY``, ``R0``, ``MY``, ``R0``
     - 46.116, 69.822, 97.416, 121.122
     - 12.192

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Figure
   * - Bank row width
     - 16.72 + 7 + 8.36 = 32.08 um
   * - Centre between the columns
     - 149.796 - 34.226 = 115.6 um
   * - West stack
     - 4 x 42 + 3 x 3.98 = 180 um of 216.5 um
   * - East stack, with the 12 um gap between banks 5 and 6
     - 4 x 42 + 2 x 3.98 + 12 = 188 um of 216.5 um
   * - Wheel pair
     - 2 x 16.72 + 7 = 40.44 um
   * - Four wheel banks
     - 2 x 40.44 = 80.9 um of 115.6 um, with 1 um halos and the rest split
       into three spaces

The slot map lies directly north of the wheel row, the finish-time pipeline in
the centre, the intake and the credit output register under the north pins,
and the port pacers toward the east. A strip of 10 um between the wheel row and
the south edge of the core holds the APB bridge.

Each 256x64 has 139 signal pins and each 256x32 has 75 on its 42 um edge. The
7 um channel offers 194 vertical M3 tracks and 145 M5 tracks for them. Read
data from a west bank crosses over the inboard 256x32 on M5 and above, since
the macros block only M1 to M4.

Pins
~~~~

Pins keep 2 um clear of the macro edges. They are on M5 on the north and south
edges and on M4 on the east edge.

.. list-table::
   :header-rows: 1
   :widths: 12 58 8 22

   * - Edge
     - Ports
     - Pins
     - Span (um)
   * - North
     - ``fs_valid``, ``fs_data``, ``fs_ready``
     - 34
     - x 36 to 92
   * - North
     - ``cr_valid``, ``cr_data``, ``cr_ready``
     - 34
     - x 92 to 148
   * - East
     - ``fc_xoff``
     - 48
     - y 120.7 to 128.7
   * - South
     - APB, ``pclk``, ``presetn``
     - 83
     - x 36 to 88
   * - South
     - ``clk``, ``rst_n``
     - 2
     - x 88 to 118
   * - South
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 20
     - x 118 to 148

The ``fc_xoff`` pins enter through the east column in the 12 um gap between
banks 5 and 6, which is widened from the usual row gap for them. The core clock
enters in the middle of the south edge, under the centre of the die.

Power grid
----------

M1 and M2 carry the cell rails. M5 straps run over the rows and form the macro
grid over the SRAMs' M4 supply bars. M6 and M7 straps lie on top. The supply
enters at bumps on a 40 um grid, with VDD and VSS alternating in both
directions like a checkerboard, and each bump feeds its rail's M7 strap nearest
to its centre.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Layer
     - Straps
   * - M1, M2
     - Followpins on the cell rails
   * - M5
     - 0.12 um every 2.688 um per rail
   * - M5 over the macros
     - 0.12 um every 1.728 um per rail, across the macros' M4 supply bars
   * - M6
     - 0.544 um every 3.072 um per rail
   * - M7
     - Two 0.544 um straps per rail every 8 um
   * - Feed points on M7
     - 15 VDD and 15 VSS, at x = 8.976 + 40 *i* (VDD) or 12.240 + 40 *i*
       (VSS) and y = 10.295 + 40 *j*, in um from the die's lower-left corner,
       VDD where *i* + *j* is even

The 8 um M7 pitch puts straps of both rails under every bump. The M6 to M7
vias use a cut pitch of 0.078 um, because the default via array breaks the V6
spacing rule. The straps leave about half of the M6 tracks and two thirds of
the M7 tracks for the RAM buses.

With each rail's feed points 57 um apart, the drop estimate of ``flow/ir.tcl``
(typical corner, 120 mW, a uniform activity of 0.2) on the placed design of
``9d258b3`` was 4.07% (VDD) and 4.00% (VSS) at one spot of about 30 x 30 um
at the die centre, which draws three times the average power density at that
activity, and at most 2.8% over the outer half of the die. Straps of 0.216 um on
M5 and 1.088 um on M6 and M7 brought the estimate to 2.34% and 2.44%, but global
routing did not converge with them (run "Release 1.0.2"). Sign-off, with the
workload's activity (106.6 mW, 90.4 mW of it in the macros), read 2.78% (VDD)
and 2.62% (VSS) on the routed design of that run.

Clock structure
---------------

The core clock enters at the south edge and is driven from a root near the
centre. The 20 SRAM clock pins hang on the register tree, not on a tree of their
own, so that each macro's clock matches the flops that drive its address and
take its data. Clock gates sit on each of the 32 slot-map groups, on ``TICK``
and each of the 48 port intervals, and on the 12 pipeline registers named in
"Finish-time pipeline", each placed near its flops. ``pclk`` has a small tree
of its own in the south strip. The port flops under the north pins are among
the last sinks of the core tree, and their insertion delay comes out of the
port budgets. In the first clock tree the SRAM clock pins arrived 165 ps later
than the nearest flops (run "First clock tree"). Each SRAM clock pin now hangs
on a buffer of its own next to a register leaf, and the routed tree has 287 ps
of mean insertion delay at SS, 56 ps of skew and 49 ps of clock-pin slew at TT
(run "Closing run with the 20 ps hold margin").

Budgets
-------

Activation path
~~~~~~~~~~~~~~~

An activated flow's slot bit must be set within 10 cycles of the ``fs_``
handshake when nothing else is queued. The design takes 8 cycles, the worst of
40 activations in the activation check (tests/activation).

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
     - Message enters the queue, ``st_valid`` rises, and P0 dispatches it in
       this cycle
   * - 2
     - P1
     - Address registers of the flow's bank take the row
   * - 3
     - P2
     - Both macros of the bank read
   * - 4
     - P3
     - Read data registered, activation tags and insert time
   * - 5
     - P4
     - Write data and insert request registered
   * - 6
     - Clamp
     - Time clamped against the current ``sp`` and registered
   * - 7
     - Search
     - Two candidate groups with room registered
   * - 8
     - Pick
     - Slot picked, fill count and bitmap bit set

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
   * - After bank holds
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
   * - Credits measured
     - 0.68 a cycle
     - 681 credits in 1,000 cycles with all 2,048 flows active at two
       weights, testbench run ``test=workload``
   * - The same, activated in order of ``flow[2:0]``
     - 0.64 a cycle
     - 638 credits in 1,000 cycles, tests/throughput
   * - The same in release 1.1
     - 0.64 a cycle, at least 640 credits in 1,000 cycles over the 4,096
       cycles from 5,000 cycles after the last activation
     - 670 credits in 1,000 cycles in that window, ``make eco1-throughput`` at
       ``0c0b73b``, and 651 to 684 with the activation started 0 to 50 cycles
       later (``+delay``, 26 runs). A measurement of the engine's transient,
       not derived
   * - Worked example of *Integration notes* (release 1.1)
     - 0.594 a cycle, at least 99% of the 600 credits in 1,000 cycles that the
       flows ask
     - 599 credits in 1,000 cycles and 6 refusals in 50,000 cycles, testbench
       run ``test=worked`` at ``0c0b73b``, and 596 to 599 with ``+delay=0`` to
       ``50`` (26 runs). The basis of the floor is in section "Limits of
       weighted sharing"
   * - The same with each port's flows numbered consecutively, activated in
       random order (release 1.1)
     - 0.594 a cycle, at least 99% of the 600 credits in 1,000 cycles that the
       flows ask
     - 598 credits in 1,000 cycles and 141 refusals in 50,000 cycles, testbench
       run ``test=worked_grouped`` at ``0c0b73b``, and 596 to 602 with
       ``+seed=1`` to ``+seed=50``, below 598 with 2 of them
   * - The same as the worked example with the even ports under ``fc_xoff``
       (release 1.1)
     - 0.30 a cycle, at least 97% of demand
     - 301 credits in 1,000 cycles against a demand of 300, testbench run
       ``test=worked_xoff`` at ``0c0b73b``
   * - One port of the worked example alone (release 1.1)
     - at least 99% of its flows' rate (990 per mille)
     - 1,247 of 1,250 credits (997 per mille) in 100,000 cycles, 20,000 cycles
       after the activation of 43 flows at 860 slots, testbench run
       ``test=worked_port`` at ``0c0b73b``, and 996 to 999 per mille with
       ``+delay=0`` to ``50`` (26 runs)
   * - Open ports beside 57 flows below one slot on a paced port (release 1.1)
     - at least 97% of demand
     - 98.9% of demand, testbench run ``test=subslot`` at ``0c0b73b``
   * - Retries of flows refused under ``fc_xoff``
     - at most 2.3 a slot
     - The sum of 1 / (``SLOTS`` - 256 + (*f* mod 256)) over 2,048 flows once
       every backoff has reached code 7, derived. With 1,536 flows refused,
       1.7 a slot, which with the open ports' flows needs about 0.58 schedule
       operations a cycle at ``TICK`` 4. The testbench run ``test=retries`` at
       ``8225297`` (36 of 48 ports held) measured 1.75 a slot, and the open
       ports got 101.5% of their demand
   * - Refusals at a port that its pacer limits (release 1.1)
     - at most 0.5 per credit of the port, 0.007 a cycle
     - 239 polls for 638 credits of port 0 in 40,920 cycles, testbench run
       ``test=blocked`` at ``0c0b73b``. The model's ``blocked`` run gives 157
       to 179 polls for 158 to 159 credits in 10,200 cycles at six pacer
       phases
   * - Refusals at a full port that holds two tokens or more (release 1.1)
     - at most one per flow and slot
     - None at ports 9 and 11 (eight flows at 1/8 slot each) in the
       testbench run ``test=pacing``, which the wheel loop limits first
   * - Open ports with half of the ports under ``fc_xoff``
     - 0.31 a cycle, 101% of their demand
     - 24 of 48 ports held for the whole window, status at its budget,
       tests/throughput
   * - One port
     - about 0.42 a cycle
     - Eight flows at a step below one slot, wheel loop of about 19 cycles,
       testbench run ``test=pacing``
   * - Wheel bank load
     - 1.7 bank cycles a cycle, 43% of four banks
     - 0.6 inserts and 0.25 slot reads (2.4 flows a slot at ``TICK`` 4), two
       bank cycles each, derived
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
     - 10% on arcs and checks, so clock to output 218 ps becomes 240 ps, and
       setup and hold 50 ps become 55 ps
   * - Scan flop clock to output, setup
     - about 70 ps and 30 ps, 74 ps and 32 ps derated
   * - SRAM read into a bank's read-data register
     - 1,141 - 240 - 32 = 869 ps for wires
   * - Bank address registers and P4 write data into an SRAM input
     - 1,141 - 74 - 55 = 1,012 ps for wires
   * - Trial target
     - Placed WNS at SS no worse than -59 ps (5% of the period), with scan
       flops, clock gates, derates and uncertainty
   * - Placed WNS at SS, ideal clocks
     - -103.0 ps before repair and +2.7 ps after (run "First placement"),
       -98.0 ps and +0.3 ps with the group gate enables from registers (run
       "First clock tree")

Both SRAM paths rest on the typical-only SRAM model and are estimates. At
placement the tightest paths were the emitter's round robin, P3 into the write
data and the insert time, and the slot map's gate enables, which have since
been moved off the critical paths. In the routed design the worst setup path
runs from a bank's read data into the insert time, at +1.3 ps (run "Closing
run with the 20 ps hold margin"). Port budgets are given in *Integration
notes*, section "Port timing".

The repairs keep these margins:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Repair
     - Margin
   * - Hold, after the clock tree and at global route
     - 20 ps, the largest amount by which the global-route estimate exceeded
       sign-off's slack on an endpoint near zero (20.8 ps at SS, 15.5 ps at FF,
       run "Hold margin from global-route estimates")
   * - Hold, in the ECO rounds on the routed design
     - 5 ps
   * - Slew, in the ECO rounds
     - 10% of the limit, and 2% for capacitance
   * - Setup
     - 0 ps up to global routing, 16 ps in the ECO rounds
   * - End of the ECO rounds
     - setup and hold of at least 2 ps and no slew, capacitance or fanout
       violation on the routed design's own extraction, read as sign-off
       reads it, after at most three rounds

Each ECO round repairs on the extraction of the last routed design and routes
every net again from its global route, keeping the clock tree's non-default
rules; the next round reads the new routing. On the three routed designs
compared, that check read sign-off's setup slack at SS to 0.1 ps, and hold
within 1.0 ps of sign-off's, up to 1.0 ps above it at FF (runs "ECO rounds" and
"Repeatable build").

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
   * - Feed points
     - 30 VDD and 20 VSS, about 3.0 and 4.5 mA each (planned power)
   * - Split of the 21 mV (planned)
     - 5 mV in M7 and M6, 6 mV in M5 and the vias, 10 mV in the M1 and M2 rails
   * - Densest spot
     - A bank row, 4 mW in 32 x 42 um at the die edge
   * - Drop at placement (estimate)
     - 2.21% (15.5 mV) on VDD and 2.50% (17.5 mV) on VSS, from OpenROAD at an
       input activity of 0.2 (run "First placement")

The drop at placement is an estimate. It uses an activity of 0.2 rather than
the workload's and the platform's RC set-up. Sign-off's IR check has not been
run.
