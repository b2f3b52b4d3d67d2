Integration notes
=================

The egress credit scheduler (``ecs_top``) is delivered as a hard block for a
seven-layer stack (M1 to M7). It holds 20 SRAM macros and 79,276 standard
cells besides taps and fill, among them 10,313 scan flops, at a utilisation of
56.7%, and runs its core at 850 MHz. Its die is 183.978 um wide and 220.590 um
tall, around a core of 179.658 x 216.270 um (run "Repeatable build"), with the
fabric interface on the north edge, port flow control on
the east edge and APB, test, clocks and resets on the south edge. The ports,
messages, registers and the visible effect of each reset are specified in
*Egress credit scheduler interface*, and this page does not repeat them. It
gives what you need to place the block in the chip, connect it, time it and
bring it up.

The block is signed off at release 1.0.2, on the layout of design commit
``9839e83``. ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on that build gave
SIGNOFF PASS (run "Repeatable build"): setup +10.7 ps at SS, hold +13.2, +11.8 and
+7.3 ps at SS, TT and FF, no slew, capacitance or fanout pin over its limit
(worst slew 224.8 ps at SS), a static drop of 2.78% on VDD and 2.62% on VSS at
106.6 mW from 15 feed points of each rail, and the committed views equal to the
rebuilt ones. ``make release THREADS=8`` at ``2f6b5b2`` on the same build then gave SIGNOFF
PASS with ``--release`` (30 checks, the record compared equal) and the own checks passed. Earlier layouts of release 1.0.2 were replaced: that of design
commit ``b70cb3e`` (run "Release 1.0.2") because its ECO round left it with +0.2 ps
of setup on one machine and -5.5 ps on others, and that of ``b0de54f`` (run "ECO
rounds") for the reason given under "Hand-off views".
Release 1.0.1 (``054e0c7``) has the defects that release 1.0.2 mends, and its
layout is not release 1.0.2's.

Every figure names its source. Figures from the run "Closing run with the
20 ps hold margin" (``4b5e695``) are of release 1.0's layout, not of release
1.0.2's. Figures marked *the committed views* were measured on the views in
``views/`` and on the files of the build that wrote them, the build of design
commit ``9839e83`` in run "Repeatable build" (its ``scan_chains.txt`` and the feed
points of ``flow/feed_points.tcl``).

Hand-off views
--------------

The views that you use to place and time the block are committed in
``views/``. ``make handoff`` copies them there from the build, and sign-off
holds them equal to the views of the next ``make signoff``. The first three
lines of every view name its generator (``flow/views.tcl``), the OpenROAD
version and the last commit that changed the design inputs (``rtl``,
``flow``, ``scripts``, ``design.json`` and the ``Makefile``). A later commit
that changes only documents leaves the views unchanged. The committed views
name OpenROAD 26Q2 and design commit ``9839e83``. They are one build's: they were
written by ``flow/views.tcl`` from the final database of build A of run "Repeatable
build" (``e14fca5`` commits them, with that build's stage fingerprints in
``views/ecs_top_stages.txt``), and that build's sign-off found them equal to its
own (LEF and SDC equal, Liberty within 1%). A second build of ``9839e83`` from an
empty folder on the same machine, in another checkout and with 8 CPUs, wrote the
same files. No build of ``9839e83`` ran on another machine. The views of the
previous layout (``b0de54f``), rebuilt from a clean checkout on a machine with
8 CPUs of an AMD EPYC, did not come out equal: their Liberty models differed at 269
entries at SS and 215 at FF, for instance ``scan_in[1]`` hold at SS 169.5 / 194.0 ps
(rise / fall) against the committed 93.3 / 91.5 ps, ``scan_in[1]`` setup
-136.1 / -146.7 ps against -57.0 / -41.2 ps, and the capacitance of ``apb_penable``
1.201 fF against 1.631 fF. The flow's cause of that difference is mended in
``9839e83``; if your own rebuild's ``make stages-check`` fails, its port timing is not
that of these views, and its own views must be handed off and timed instead.
Against the views of ``b0de54f`` the LEF and SDCs differ only in the design
commit of their header; the Liberty models differ in their timing.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``views/ecs_top.lef``
     - LEF abstract: outline, signal pins, VDD and VSS pins on their M7
       straps, and obstructions on M1 to M7
   * - ``views/ecs_top_SS.lib``
     - Timing model at SS (0.63 V, 100 C), functional mode
   * - ``views/ecs_top_FF.lib``
     - Timing model at FF (0.77 V, 0 C), functional mode
   * - ``views/ecs_top.sdc``
     - Functional-mode constraints that the block was closed against,
       without the boundary drivers and with ideal clocks
   * - ``views/ecs_top_shift.sdc``
     - Shift-mode constraints, with ideal clocks

``make views`` also writes the GDS (``build/ecs/6_final.gds``), the gate-level
netlist with scan inserted (``build/ecs/views/ecs_top.v``) and the extracted
parasitics (``build/ecs/views/ecs_top.spef``), from which both models are
written, since the kit has one rule set for every corner. These are built from
the final database and are not committed.

Pins
----

Every signal pin is a rectangle on the die edge, 0.024 um along the edge and
0.084 um deep. The abstract obstructs M1 to M7 over the whole die except a strip
2.16 um wide along the west edge, so you reach the pins from outside the die and
route nothing across the block. Each pin's exact place is in the LEF
abstract. ``flow/check_layers.py`` fails the views when a pin leaves
the edge and layer of its interface in this table.

.. list-table::
   :header-rows: 1
   :widths: 12 40 8 10 30

   * - Edge
     - Ports
     - Pins
     - Layer
     - Position (um from the die's lower-left corner)
   * - North
     - ``fs_valid``, ``fs_data``, ``fs_ready``
     - 34
     - M5
     - x 88.752 to 91.944
   * - North
     - ``cr_valid``, ``cr_data``, ``cr_ready``
     - 34
     - M5
     - x 92.976 to 96.168
   * - East
     - ``fc_xoff``
     - 48
     - M4
     - y 120.432 to 124.968
   * - South
     - ``apb_*``, ``pclk``, ``presetn``
     - 83
     - M5
     - x 74.640 to 82.536
   * - South
     - ``clk``, ``rst_n``
     - 2
     - M5
     - x 91.920 and 92.016
   * - South
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 20
     - M5
     - x 118.032 to 119.880

The positions and layers are those of the committed views, and
``flow/check_layers.py`` passes on their abstract. The floorplan allows each
group a wider span (*Egress credit scheduler specification*, section "Pins"),
so they can move within it in a later layout. The ``fc_xoff`` pins enter
between flow banks 5 and 6 of the east macro column.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 20 20 48

   * - Clock
     - Period
     - Uncertainty
     - Notes
   * - ``clk``
     - 1.176 ns (850 MHz)
     - 35 ps setup, 8 ps hold
     - Core. Every fabric and flow-control port is timed against it.
   * - ``pclk``
     - 10 ns (100 MHz)
     - 35 ps setup, 8 ps hold
     - APB. Asynchronous to ``clk``. Every crossing inside the block is
       synchronised, so no phase or frequency relation is needed.

The block assumed these uncertainties in its own closure, so the jitter of your
clocks at the pins must stay within them. Both clocks have their own tree
inside the block, driven from their pins on the south edge. The insertion delay
from the pin to the block's registers is in the models as the clock pin's
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. Balance your clock
tree against these, so that the registers that talk to the block see the clock
at about the block's mean arrival.

.. list-table::
   :header-rows: 1
   :widths: 14 10 40 36

   * - Clock
     - Corner
     - Insertion delay, rising edge (min to max)
     - Source
   * - ``clk``
     - SS
     - 204.7 to 291.3 ps
     - The committed views
   * - ``clk``
     - FF
     - 139.8 to 214.1 ps
     - The committed views
   * - ``pclk``
     - SS
     - 69.1 to 76.7 ps
     - The committed views
   * - ``pclk``
     - FF
     - 47.3 to 54.2 ps
     - The committed views

Sign-off of run "Repeatable build" measured a core clock latency of 270.8 ps at
SS, 209.4 ps at TT and 178.1 ps at FF (the mean arrival at the port
registers), a skew of 60.8 ps, 23.9 ps of skew among the port flops at SS and
a clock-pin slew of 57.7 ps at TT.

Port timing
-----------

The block was closed against the budgets below, with a ``BUFx4_ASAP7_75t_R``
driving each input and 10 fF on each output. Each budget is counted from the
clock edge at the block's registers, that is, from the clock at the pin plus
the mean arrival above. The minimum input and output delays are 0 ns. The
timing models give the resulting limits counted from the clock pin, and they
are what you time the parent against (see "Timing models").

.. list-table::
   :header-rows: 1
   :widths: 30 10 25 35

   * - Ports
     - Dir
     - Budget, functional mode
     - Inside the block
   * - ``fs_valid``, ``fs_data``
     - in
     - 470 ps input delay
     - Flop at the pin
   * - ``cr_ready``
     - in
     - 470 ps input delay
     - Pops the two-entry output register
   * - ``fs_ready``, ``cr_valid``
     - out
     - 530 ps output delay
     - Flop, then one AND with the core reset
   * - ``cr_data``
     - out
     - 530 ps output delay
     - Straight from a flop
   * - ``fc_xoff``
     - in
     - 590 ps input delay
     - Flop at the pin
   * - ``apb_*`` inputs
     - in
     - 4.0 ns input delay
     - APB decode in ``pclk``
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 4.0 ns output delay
     - APB slave in ``pclk``, ``apb_pready`` through one AND with the APB
       reset
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 470 ps and 530 ps
     - Chain ends on ``clk``
   * - ``scan_in[8]``, ``scan_out[8]``
     - in, out
     - 4.0 ns
     - Chain ends on ``pclk``
   * - ``scan_en``, ``test_mode``
     - in
     - held at 0
     - Clock-gate test enables and scan shift
   * - ``rst_n``, ``presetn``
     - in
     - one period of their clock to the synchroniser, no hold
     - Two-flop reset synchroniser

``fc_xoff`` stops a port's queue two cycles after its bit rises at the pin.
Counting the two credits that can already be in the output register, at most
four credits of that port leave after the bit rises (derived). When you set the
egress traffic manager's threshold, leave room for 8 KB beyond the fabric round
trip.

Timing models
-------------

``write_timing_model`` of OpenROAD wrote each model from the routed database
with its own extracted parasitics and propagated clocks, in a session that had
only that corner loaded. The models and ``views/ecs_top.sdc`` are written
without the boundary drivers of ``flow/ecs_drivers.sdc``, because your own
driver is timed by the parent. The table gives the worst figure of each group
(the committed views). Constraints are counted from the rising edge at the clock
pin. Clock to output is given at 11.52 fF at SS and at 1.44 fF at FF.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 24

   * - Ports
     - Setup, SS
     - Setup, FF
     - Hold, SS
     - Hold, FF
     - Clock to output, SS max and FF min
   * - ``fs_valid``, ``fs_data``
     - 20.5 ps
     - -49.6 ps
     - 136.9 ps
     - 119.8 ps
     -
   * - ``cr_ready``
     - 107.4 ps
     - 12.7 ps
     - 117.8 ps
     - 94.6 ps
     -
   * - ``fc_xoff``
     - -63.8 ps
     - -86.7 ps
     - 137.1 ps
     - 119.3 ps
     -
   * - ``scan_in[7:0]``
     - 22.9 ps
     - -45.9 ps
     - 187.2 ps
     - 131.0 ps
     -
   * - ``fs_ready``, ``cr_valid``
     -
     -
     -
     -
     - 605.0 ps, 342.2 ps
   * - ``cr_data``
     -
     -
     -
     -
     - 426.1 ps, 236.3 ps
   * - ``scan_out[7:0]``
     -
     -
     -
     -
     - 494.9 ps, 235.0 ps
   * - APB inputs, ``scan_in[8]``
     - 752.6 ps
     - 361.7 ps
     - -9.6 ps
     - 9.9 ps
     -
   * - APB outputs, ``scan_out[8]``
     -
     -
     -
     -
     - 319.0 ps, 120.4 ps

Note that the inputs on ``clk`` need up to 187 ps of hold after the edge at the
clock pin (``scan_in[7:0]`` at SS; 137 ps for ``fs_valid``, ``fs_data`` and
``fc_xoff``), because the insertion delay inside the block is longer than the
delay that hold repair put in front of the pin flops. Your
launching flops and wires must cover it, or your hold repair must. Know these
limits of the models:

- They are functional-mode models. ``scan_en`` and ``test_mode`` have no arcs,
  because they are held at 0. Shift mode is given by
  ``views/ecs_top_shift.sdc`` alone.
- Input constraints are single values for an ideal edge at the pin. A slow
  input edge needs more setup than the model gives, so drive each input at
  least as strongly as the ``BUFx4_ASAP7_75t_R`` that the block assumed.
  Clock to output is a table over load from 1.44 fF to 92.16 fF.
- ``rst_n`` and ``presetn`` have setup arcs only. They enter two-flop
  synchronisers, and hold is not checked on them.
- The kit gives the SRAM macros a typical timing view only. Both models time
  the macros with that view and a 10% derate, so the block's own closure on
  every path into or out of a macro is an estimate. Every port is registered
  inside the block, so no port path passes through a macro.
- The kit has one extraction rule set, so both models rest on the same
  parasitics.
- There is no model at TT, and none of the block's internal paths is in the
  models.

Resets
------

``rst_n`` (core) and ``presetn`` (APB) are active low and asynchronous at the
pins. Each is synchronised in its own clock domain, takes effect two edges of
its clock after the pin falls and ends two edges after it rises. They may be
asserted and released in any order. Keep both clocks running while either reset
is asserted, because every flop has a synchronous reset and each reset also
clears the far side of the APB bridge through a synchroniser. At other times
either clock may stop. Credits continue while ``pclk`` is stopped. While
``clk`` is stopped, writes to core registers complete until the bridge holds
four and take effect once ``clk`` runs again, and any further core-register
access waits with ``apb_pready`` low. The ports check (tests/ports, cases
``stop`` and ``stopread``) holds both on the RTL of ``9416e44``. Hold each
reset low for at least the time given in *Egress credit scheduler interface*,
section "Resets". Each side of the bridge holds its request to the other until
it is answered, so a pulse that its own synchroniser takes reaches both sides.

A core reset alone stops credits and clears the scheduler, its registers and,
after it ends, every flow-table word. Credits in flight inside the block are
lost, and the credit sequence number restarts at 0, which the receiver must
accept. Repeat the whole bring-up below after it. An APB reset alone leaves the
scheduler running with its configuration. Only the ``pclk`` registers and the
bridge are cleared, and posted writes that had not reached the core are lost.
Repeat any configuration write that may have been in flight when it was
asserted.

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
which holds while the core finishes each write within a few ``pclk`` cycles.

The register map, the message and credit formats and the flow-table words are
given in *Egress credit scheduler interface*, sections "Registers" and "Flow
table words".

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
shares within the port no longer follow the weights. The flow with the shortest
step can then get the least (34, 133 and 133 of 300 credits for weights 2:1:1,
bench ``test=pacing`` at ``9fdf188``), as the specification states under
"Limits of weighted sharing".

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

In the testbench run ``test=worked`` of release 1.1 (``make eco1-throughput``
at ``0c0b73b``) the example sustains 599 credits per 1,000 cycles with 6
refusals in 50,000 cycles, and 596 to 599 when the activation starts 0 to 50
cycles later. Where each port's flows are numbered consecutively and activated
in random order (``test=worked_grouped``), it sustains 598 with 141 refusals,
and 596 to 602 over 50 seeds of the random order. Flows that share slots lose
more than one slot per credit, so plan for 99% of the rate that the weights
give (*Egress credit scheduler specification*, section "Throughput"). With the
even ports held by ``fc_xoff`` the odd ports get 301 against their demand of
300 (``test=worked_xoff``).

With two weights the window narrows. If 22 of a port's 43 flows have weight 2
and 21 have weight 1, then *W* is 65 and the light flows need 80 x 65 / 4 =
1,300 slots at ``TICK`` 4, which is beyond the limit. At ``TICK`` 6 the steps
are 433.375 and 866.625 slots (rounded to 1/8 slot), and the wheel holds 3.6
entries a slot (90%). ``TICK`` 6 is the largest value that still allows 0.6
credits a cycle (0.67).

Power
-----

The supply is VDD and VSS at 0.7 V nominal, with 0.63 V at the slow corner.
The block takes its supply only at feed points on its M7 straps, under bumps on
a 40 um grid on which VDD and VSS alternate in both directions. Each bump feeds
its rail's strap nearest to its centre, 3.264 um east of the centre for VSS.
In the LEF abstract VDD and VSS are pins on those straps (0.544 um wide, two
per rail every 8 um), and every feed point lies on a strap of its own net.

.. list-table::
   :header-rows: 1
   :widths: 12 10 48 30

   * - Rail
     - Points
     - Position (um from the die's lower-left corner)
     - Source
   * - VDD
     - 15
     - (8.976 + 40 *i*, 10.295 + 40 *j*), *i* = 0 to 4, *j* = 0 to 5, *i* + *j*
       even
     - ``flow/feed_points.tcl``, the committed views
   * - VSS
     - 15
     - (12.240 + 40 *i*, 10.295 + 40 *j*), *i* = 0 to 4, *j* = 0 to 5, *i* +
       *j* odd
     - ``flow/feed_points.tcl``, the committed views

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - Figure
     - Value
     - Source
   * - Block power with the workload's activity, TT
     - 106.6 mW, about 152 mA at 0.7 V
     - Sign-off on the routed design of run "Repeatable build"
   * - Static drop from the feed points to the cells, VDD
     - 2.78% (19.5 mV) at 106.6 mW
     - Sign-off on the routed design of run "Repeatable build"
   * - Static drop from the feed points to the cells, VSS
     - 2.62% at 106.6 mW
     - Sign-off on the routed design of run "Repeatable build"
   * - The specification's limit for the drop
     - 3% per rail (21 mV)
     -
   * - Macro power assumed in the specification
     - 2.5 mW per 256x64 macro (12), 1.5 mW per 256x32 macro (8), 42 mW in all
     - The specification's figures
   * - Macro power in the block power and the drop
     - 4.92 mW per 256x64 macro and 3.92 mW per 256x32 macro, 90.4 mW in all
     - Sign-off on the routed design of run "Repeatable build"

Shared evenly, 152 mA is about 10.1 mA a feed point of either rail
(derived). Sign-off counted each macro at the specification's figure plus the
power of its typical-only Liberty model, so the drop and the power are
estimates. The chip's drop up to the feed points adds to the block's own and
must fit the chip's budget.

Scan
----

In functional mode hold ``scan_en`` and ``test_mode`` low. In shift mode both
are high, every clock gate is open, and both clocks run at 10 ns (100 MHz).
``views/ecs_top_shift.sdc`` gives every port 3.0 ns each way against the clock
of its domain, with the same uncertainties as in functional mode. Each chain
stays in one clock domain.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Chains
     - Clock
     - Length
     - Output
   * - 0 to 7
     - ``clk``
     - 1,258 flops
     - as shifted in
   * - 8
     - ``pclk``
     - 249 flops
     - inverted

The lengths are those of ``scan_chains.txt`` of the build of run
"Repeatable build", whose views are committed (10,313 scan flops in all), and that
build's own checks shifted all nine chains of its final netlist. A load of
the longest chain takes 1,258 cycles, 12.6 us. Every stage inverts,
because the kit's ``SDFH`` scan flop has only a ``QN`` output, so a chain of
odd length delivers its input inverted. Chain *n* runs from ``scan_in[n]`` to
``scan_out[n]``, and its order is in the netlist (``ecs_top.v``). The SRAM
macros are not on the chains, and no chain ends on the first stage of a
synchroniser.

Layer stack
-----------

The block uses M1 to M7 only. Signals and the power grid share these layers,
and the block's own straps run on M6 and M7. ``scripts/make_platform.tcl``
derives the stack from the installed kit, and the flow uses nothing else:

- In the technology LEF it deletes the layers V7, M8, V8, M9, V9 and Pad, the
  vias ``VIA78``, ``VIA89`` and ``VIA9Pad`` and the via rules ``M8_M7``,
  ``M9_M8`` and ``Pad_M9``.
- It deletes the M8, M9 and Pad routing tracks and the resistances of V7 and
  V8 from the RC set-up.
- It sets ``MAX_ROUTING_LAYER`` to M7.
- It links every other file of the kit unchanged, so the kit's DRC and LVS
  decks apply as they are.

``flow/check_layers.py`` finds no shape on V7, M8, V8, M9 or V9 in the GDS and
no pin or obstruction on them in the LEF abstract of the build of run "ECO
rounds", whose views are committed.

Release 1.1
-----------

Release 1.1 (weighted shares within a full port) is not delivered. Its layout
ECO was written for the routed database of release 1.0.1 and misses setup in
the P2 scaled step (run "Release 1.1 layout ECO"), and no ECO has been written
for release 1.0.2's database. There are no 1.1 views, and the views above are
release 1.0.2's. What 1.1 is to change for you, as built so far:

- The LEF abstract is to stay byte for byte that of ``views/ecs_top.lef``: the
  ECO keeps the ports, their pins and order, and the outline, and sign-off is
  to compare 1.1's abstract with the committed one. The 1.1 timing models and
  constraints are to come in ``views/eco1/``.
- The 653 registers that the present patches add (*Egress credit scheduler
  specification*, section "Port scale hardware") are to join the scan chains,
  which lengthens them. In the layout ECO on release 1.0.1's database, an
  earlier form of the patches added 399 registers, and the longest chain grew
  from 1,259 to 1,410 flops. The final lengths will be those of 1.1's
  ``scan_chains.txt``.
- The ports, the register map and the formats do not change. The scheduling
  rule within a full port changes as the specification's section "Port scale"
  gives; its figures are in the README's section "Release 1.1".
