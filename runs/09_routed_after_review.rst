Routed pass of the RTL after the second review
==============================================

The RTL of ``8c5775d`` (the fixes for findings R1 to R6 and the slot map's prefix ORs), with
SLVT clock buffers and repair on global-route parasitics, was taken to placement twice: with
ORFS's default ABC script and with ``ABC_AREA = 1``. The second went on to a ``make signoff``
from a clean clone of ``925e97b`` (ten threads for the flow, eight for sign-off).

Synthesis script
----------------

Mapping for a shorter period with ``ABC_CLOCK_PERIOD_IN_PS = 900`` gave a netlist identical
to the one for 1,176 ps: the default script (``abc_speed.script``) does not use the period.
The script of ``ABC_AREA = 1`` maps, buffers and sizes for it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Default script
     - ``ABC_AREA = 1``
   * - synthesised cells, SLVT among them
     - 65,566, 11,901
     - 67,238, 7,514
   * - placed, setup before repair (WNS, TNS)
     - -101.2 ps, -110.9 ns
     - -43.8 ps, -8.5 ns
   * - clock tree, setup before repair
     - -81.9 ps, -42.9 ns
     - -70.5 ps, -38.4 ns
   * - global route, setup before repair
     - -231.6 ps, -345.9 ns
     - -59.9 ps, -28.8 ns
   * - global route, after repair
     - -177.2 ps after repair_design, 3,441 endpoints; the first setup pass over 344
       endpoints had not ended after ten minutes and the run was stopped
     - -45.7 ps on one endpoint; hold +3.7 ps at SS, +0.4 ps at FF
   * - SLVT share after global route
     - 
     - 8.2% of 71,466 cells

The slot map's prefix ORs are proven equivalent to the running ORs they replace, but the
default script rebuilt chains from either form in a flat run, as a synthesis of the slot map
alone and of the whole block showed before the layout. ``ABC_AREA = 1`` is now the setting.

The only path that misses at global route runs from the wheel's insert queue count
(``u_wheel.input_count[0]``) through the choice of the entering insert, its time against
``sp`` and the full-group count into the spill search's entry check
(``u_wheel.u_map.find_sure``). Its launch clock arrives at 340 ps and its capture clock at
295 ps.

::

    route: global, before repair: slow setup WNS -59.9 ps TNS -28811.3 ps, hold WNS -3.8 ps TNS -10.2 ps
    route: global, before repair: fast setup WNS 357.6 ps TNS 0.0 ps, hold WNS -8.1 ps TNS -143.4 ps
    route: global, after repair: slow setup WNS -45.7 ps TNS -45.7 ps, hold WNS 3.7 ps TNS 0.0 ps
    route: global, after repair: fast setup WNS 357.6 ps TNS 0.0 ps, hold WNS 0.4 ps TNS 0.0 ps
    route: 71466 logic cells, 5856 SLVT (8.2%)

Detailed route and sign-off
---------------------------

Detailed routing took 35 minutes on ten threads and ended with no marker. The GDS holds no
shape above M7. The global-route setup repair passes are bounded at five in the committed
settings, since one pass over 344 endpoints of the default script's netlist had run for
over ten minutes.

::

    backend: cts done in 510 s
    backend: cts_hold done in 217 s
    backend: grt done in 1103 s
    backend: route done in 2112 s
    route: 0 detailed-route violations, 0 antenna violations
    SIGNOFF FAIL ecs (not signed off): 26 passed; failed: electrical, record; open: slack

Electrical and record failed only on pending rows that had nothing left to cover: no pin
breaks a slew, capacitance or fanout limit, and the run wrote ``runs/signoff.csv``
(``--record``). Both rows are removed. Slack is open on hold alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - make signoff of ``ca4d495``
     - This run (``925e97b``)
   * - setup WNS at SS
     - -119.1 ps, 3,331 endpoints
     - +6.0 ps
   * - hold WNS (SS, TT, FF)
     - -28.0, -32.3, -47.8 ps
     - -6.7, -4.9, -5.9 ps (6, 4, 18 endpoints)
   * - slew over 250 ps at SS
     - 59 pins
     - none
   * - clock latency, skew, clock-pin slew
     - 312 ps, 113 ps, 44 ps
     - 289 ps, 55 ps, 49 ps
   * - cells placed, utilisation
     - 71,323, 54.7%
     - 71,466, 54.4%
   * - wire length
     - 657,574 um
     - 581,473 um
   * - power, IR drop
     - 105.0 mW, 2.35%
     - 106.5 mW, 2.40% (16.8 mV)
   * - SLVT share
     - 11.5%
     - 8.2% at global route
   * - DRC, router markers, LVS, crossings
     - 0, 0, pass, pass
     - 0, 0, pass, pass
   * - bench workload, mutants (default draw)
     - 692, 26 of 30
     - 681, 26 of 30

The hold misses are scan-in pins of slot-map fill flops fed from ``next_onehot``, a few
picoseconds each, which the hold stage repaired on placement parasitics and global-route
repair left at +0.4 ps at FF. The layout picture in the README is this routed database.

Not run in this record: an ECO round for the hold misses, and the own checks (they ran
after the verdict; see the README for their result).
