Integration notes
=================

The egress credit scheduler is delivered as a hard block for the seven-layer
stack (M1 to M7). Its die is 184.086 um wide and 220.860 um tall, around a
core of 179.766 x 216.540 um (run "First placement"), with the fabric
interface on the north edge, port flow control on the east and APB, test,
clocks and resets on the south. The ports, messages, registers and reset
behaviour are specified in *Egress credit scheduler interface*. This page
covers what you need to place the block in the chip and bring it up. A figure
that a run or test measured names it. The others are marked as planned,
derived or estimated.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Period
     - Notes
   * - ``clk``
     - 1.176 ns (850 MHz)
     - Core. Every fabric and flow-control port is timed against it.
   * - ``pclk``
     - 10 ns (100 MHz)
     - APB. Asynchronous to ``clk``, so no phase or frequency relation is
       needed. Every crossing inside the block is synchronised.

In ``shift`` mode both clocks run at 10 ns. Keep both clocks running while
either reset is asserted, because every flop has a synchronous reset and each
reset also clears the far side of the APB bridge through a synchroniser.

Resets
------

``rst_n`` and ``presetn`` are active low and asynchronous at the pins. They may
be asserted and released in any order. Hold each one low for at least four
``pclk`` cycles (40 ns), so that the reset reaches both sides of the bridge
through its two-flop synchronisers (derived).

A core reset alone stops credits and clears the scheduler, its registers and
every flow-table word. Credits in flight inside the block are lost, and the
credit sequence number restarts at 0, which the receiver must accept. You must
repeat the whole bring-up below after it. An APB reset alone leaves the
scheduler running with its configuration. Only the ``pclk`` registers and the
bridge are cleared, and posted writes that had not reached the core are lost. Repeat any
configuration write that may have been in flight when it was asserted.

Bring-up
--------

1. Release both resets.
2. Poll ``BRIDGE_STATUS`` until bit 0 (core ready) reads 1. This takes about
   0.33 us after ``rst_n`` rises: two ``clk`` edges of synchronisation, the
   256-cycle table sweep and two ``pclk`` edges (derived).
3. Write ``TICK``.
4. Write ``PORT_INTERVAL`` for all 48 ports (0x200 to 0x2BC).
5. Write 0 to ``TABLE_ADDR`` (flow 0, configuration word).
6. Write ``TABLE_DATA`` 2,048 times, with the configuration words of flows 0 to
   2,047 in order. Each access moves ``TABLE_ADDR`` to the next flow.
7. Read ``TICK``. The read returns only after every earlier write has taken
   effect.
8. Let flow-status messages in.

The block raises ``fs_ready`` as soon as its sweep has finished, without
waiting for software. The sender must hold ``fs_valid`` low until step 7 has
completed, because a flow that is activated before its configuration word is
written has a step of zero and port 0. Steps 3 to 6 are about 2,100 posted
writes, about 4,200 ``pclk`` cycles or 42 us at two cycles a transfer
(derived). This assumes that the bridge's four-entry write queue never fills,
which holds while the core finishes each write within a few ``pclk``
cycles.

Choosing the rates
------------------

Four settings decide the credit rates. Wheel time is counted in slots of
``TICK`` cycles, and one credit is 2 KB (16,384 bits).

- ``port_interval`` is the port's pacer, in cycles per credit. It caps the
  port, including the fabric speedup. One port carries at most about 0.42
  credits a cycle (testbench run ``test=pacing``), so an interval below 3
  gives no more than that.
- ``weight_step`` is the flow's share in slots per credit. For flow *f* with
  weight *w* on a port whose credits should arrive every *C* cycles, and whose
  flows' weights add up to *W*, set ``weight_step = C x W / (w x TICK)``.
- ``shaper_interval`` caps one flow at one credit per that many slots, so
  ``shaper_interval = f_clk x 16,384 / (rate x TICK)``, rounded up. It is 0 for
  an unshaped flow. Values above 1,022 work, but the flow then takes extra
  services while it waits.
- ``TICK`` must keep the slowest flow's step below 1,023 slots, so
  ``TICK > 1 / (1,023 x r)`` for the slowest flow's rate *r* in credits a
  cycle. It must also keep the total demand below four entries a slot, so
  ``TICK < 4 / R`` for the total rate *R*. Choose it once at bring-up, since
  every step and interval is counted in slots.

Set the flows' steps for exactly the rate that you want, and the pacer a little
faster. The weights then set the rate and the port queues stay short. If the
flows of a port ask for more than its pacer gives, its queue fills and the
shares within the port become approximate.

Worked example
~~~~~~~~~~~~~~

The target is 0.6 credits a cycle over 48 ports at 850 MHz with all 2,048 flows
active at equal weights. 32 ports have 43 flows each and 16 ports have 42.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Setting
     - Derivation
   * - Port share
     - 0.6 / 48 = 0.0125 credits a cycle, one credit every 80 cycles, which is
       850 MHz x 16,384 / 80 = 174 Gb/s, 16% above a 150 Gb/s port
   * - ``port_interval``
     - 78 cycles, 2.5% faster than the port's share
   * - ``TICK``
     - Each flow gets 0.6 / 2,048 = 2.93e-4 credits a cycle, so ``TICK`` must
       be at least 3.34. It must be below 4 / 0.6 = 6.7. ``TICK`` 4 fills the
       wheel to 2.4 entries a slot (60%).
   * - ``weight_step``
     - 80 x 43 / 4 = 860 slots (0x1AE0 in 10.3) on a port with 43 flows, and
       80 x 42 / 4 = 840 slots (0x1A40) on a port with 42
   * - ``shaper_interval``
     - 0. A flow capped at 10 Gb/s would get 850e6 x 16,384 / (10e9 x 4) =
       348.2, rounded up to 349 slots (9.98 Gb/s).
   * - Configuration word
     - A flow on port 5 with step 860 is 0x0500_1AE0, or 0x052B_BAE0 with the
       10 Gb/s shaper

With two weights the window narrows. If 22 of a port's 43 flows have weight 2
and 21 have weight 1, then *W* is 65 and the light flows need 80 x 65 / 4 =
1,300 slots at ``TICK`` 4, which is beyond the limit. At ``TICK`` 6 the steps
are 433.375 and 866.625 slots (rounded to 1/8 slot), and the wheel holds 3.6 entries a slot (90%).
``TICK`` 6 is the largest value that still allows 0.6 credits a cycle (0.67).

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 10 20 10 30

   * - Ports
     - Dir
     - Budget (func)
     - Edge
     - Inside the block
   * - ``fs_valid``, ``fs_data``
     - in
     - 470 ps input delay
     - north
     - Flop at the pin
   * - ``cr_ready``
     - in
     - 470 ps input delay
     - north
     - Pops the two-entry output register
   * - ``fs_ready``, ``cr_valid``
     - out
     - 530 ps output delay
     - north
     - Flop, then one AND with the core reset
   * - ``cr_data``
     - out
     - 530 ps output delay
     - north
     - Straight from a flop
   * - ``fc_xoff``
     - in
     - 590 ps input delay
     - east
     - Flop at the pin
   * - ``apb_*`` inputs
     - in
     - 4.0 ns input delay
     - south
     - APB decode in ``pclk``
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 4.0 ns output delay
     - south
     - APB slave in ``pclk``, ``apb_pready`` through one AND with the APB
       reset
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 470 ps and 530 ps in func, 3.0 ns in shift
     - south
     - Chain ends on ``clk``
   * - ``scan_in[8]``, ``scan_out[8]``
     - in, out
     - 4.0 ns in func, 3.0 ns in shift
     - south
     - Chain ends on ``pclk``
   * - ``scan_en``, ``test_mode``
     - in
     - held at 0 in func, 3.0 ns in shift
     - south
     -

The budgets assume a ``BUFx4_ASAP7_75t_R`` driving each input and 10 fF on each
output. The fabric interface is registered at the edge, with no logic between
pin and flop, except ``cr_ready`` and the reset AND on ``fs_ready`` and
``cr_valid``. That gate keeps both low from the first cycle of a core reset.
Inside the block an input has about 640 ps after its budget (1,176 - 470 - 35
ps uncertainty - 32 ps setup, derived), and an output about 540 ps less the
clock insertion delay and, on ``fs_ready`` and ``cr_valid``, the AND gate
(1,176 - 530 - 35 - 74 ps clock to output, derived). The minimum input delay is 0 ns, so hold repair adds
delay on every input path about equal to the clock insertion delay at its flop.

``fc_xoff`` stops a port's queue two cycles after its bit rises at the pin.
Counting the two credits that can already be in the output register, at most
four credits of that port leave after the bit rises (derived). When you set the
egress traffic manager's threshold, leave room for 8 KB beyond the fabric round
trip.

Scan
----

The block has nine scan chains, ``scan_in[7:0]`` to ``scan_out[7:0]`` on ``clk``
and ``scan_in[8]`` to ``scan_out[8]`` on ``pclk``. Shift runs at 100 MHz on both
clocks with ``scan_en`` and ``test_mode`` high. Hold both low in functional
mode. The placed design has 10,288 scan flops (run "First placement"). Chains 0
to 7 hold 1,255 or 1,256 flops each, about 12.6 us of shift per load, and chain
8 holds 242. Every stage inverts, because the kit's ``SDFH`` scan flop has only
a ``QN`` output, so your patterns must allow for the inversion on each chain of
odd length. The SRAM macros are not on the chains. The final chain order comes
with the netlist.

Power
-----

The supply is VDD and VSS at 0.7 V nominal, with 0.63 V at the slow sign-off
corner. The block takes its supply only at bump feed points on M7, each rail on
a 40 um grid, with VSS offset from VDD by 20 um in both directions. Counted from
the die's lower-left corner, the 30 VDD points are at (8.976 + 40 *i*, 10.430 +
40 *j*) um and the 20 VSS points at (28.976 + 40 *i*, 30.430 + 40 *j*) um. The
LEF abstract will give the final positions.

The planned power is 62 mW (42 mW of macros and an allowance of 20 mW for logic
and clock). That is about 89 mA, or about 3.0 mA a VDD point and 4.5 mA a VSS
point. The block's own static drop from its feed points to its cells is at most
3% per rail (21 mV). At placement it was estimated at 2.21% on VDD and 2.50% on
VSS, with OpenROAD at an input activity of 0.2 rather than the workload's (run
"First placement"). Sign-off's IR check has not been run. The chip's drop up to
the feed points adds to the block's own and must fit the chip's budget.

Layer stack
-----------

The block uses M1 to M7 only. A build-time script derives this stack from the
installed kit by deleting M8, M9 and their vias from the technology and routing
set-up, so the kit's DRC and LVS decks apply unchanged. Signals and the power
grid share M1 to M7, and the block's own straps run on M6 and M7, so the chip
cannot route over it. The pins are on M4 on the east edge and on M5 on the north
and south edges, in the spans given in *Egress credit scheduler
specification*, section "Pins".

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - GDS
     - Routed layout, with no shape on M8, M9 or their vias
   * - LEF abstract
     - Outline, pins, M7 feed points and obstructions on M1 to M7, with no M8
       or M9 pin or obstruction
   * - Liberty
     - Timing model of the block at the sign-off corners
   * - Netlist
     - Gate-level Verilog with scan inserted
   * - SPEF
     - Extracted parasitics of the routed block
   * - SDC
     - Constraints for the ``func`` and ``shift`` modes
   * - Stack script
     - The script that derives the seven-layer stack from the kit

``make views`` builds these views from the routed database. No run has routed
the block yet, so none of them exists.
