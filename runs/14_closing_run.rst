Closing run with the 20 ps hold margin
======================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from a clean clone of ``4b5e695``, with
eight threads in every flow stage. Two files of the work tree were changed while it ran, and
neither touches a stage before the ECO round. ``flow/eco.tcl`` was replaced by that of
``fa6877e`` (DRT-1231 read from the router's log) before the ECO stage started, and
``signoff/pending`` was emptied before sign-off started, once the ECO round's extraction had
shown setup and hold met. The ECO round then changed nothing, so its script did not act on the
layout. The flow took 1 hour 54 minutes to the views on a machine shared with other runs, and
sign-off 24 minutes.

::

    cts_hold: round 0, 7782 scan-in pins below the hold margin of 20 ps
    cts_hold: 8022 delay cells on scan-in pins
    cts_hold: after repair: fast setup WNS 357.7 ps TNS 0.0 ps, hold WNS 16.9 ps TNS 0.0 ps
    route: global, after repair: slow setup WNS -43.2 ps TNS -43.2 ps, hold WNS 27.4 ps TNS 0.0 ps
    route: global, after repair: fast setup WNS 359.3 ps TNS 0.0 ps, hold WNS 20.0 ps TNS 0.0 ps
    route: 0 detailed-route violations, 0 antenna violations
    eco: before: slow setup WNS 1.3 ps TNS 0.0 ps, hold WNS 19.7 ps TNS 0.0 ps
    eco: before: fast setup WNS 383.8 ps TNS 0.0 ps, hold WNS 9.7 ps TNS 0.0 ps
    eco: 0 new or resized cells

Sign-off
--------

::

    FAIL  electrical   17 of 19 items passed, 581 s
            fail slew/func/SS: 1 pins over; worst u_pipe.g_bank[3].u_bank.row[4]$_DFF_P_/D 0.2515 ns (at most 0.25)
            fail slew/shift/SS: 1 pins over; worst u_pipe.g_bank[3].u_bank.row[4]$_DFF_P_/D 0.2515 ns (at most 0.25)
    PASS  parasitics   3 of 3 items passed, 586 s
    PASS  slack        36 of 36 items passed, 587 s
    PASS  drc          3 of 3 items passed, 1297 s
    figures: ... power_mw=106.57 period_ns=1.176 setup_slack_ns=0.001324 hold_slack_ns=0.009748 ...
    SIGNOFF FAIL ecs (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The hold margin closed hold with room at every corner. The flow's extraction gave the sign-off
slack to the tenth of a picosecond again (setup +1.3 ps, hold +19.7 ps at SS and +9.7 ps at
FF). The only miss is one register's D pin at 251.5 ps of slew against the 250 ps limit, at SS
in both modes. The repair at global route had met the limit on its estimate, and the round on
the routed design repaired timing only. The ECO round now repairs slew, capacitance and fanout
on the extraction first, with a 2% margin (``1c37824``).

Worst paths of each corner (functional mode):

.. list-table::
   :header-rows: 1

   * - Corner
     - Check
     - Slack (ps)
     - Startpoint
     - Endpoint
   * - SS
     - setup
     - +1.3
     - ``u_pipe.g_bank[0].u_bank.read_data[35]``
     - ``u_pipe.ins_time[1]``
   * - SS
     - hold
     - +19.7
     - ``u_pipe.g_bank[2].u_bank.row[7]``
     - ``u_pipe.g_bank[1].u_bank.read_data[2]``
   * - TT
     - setup
     - +322.5
     - ``cr_ready``
     - ``u_emitter.out_word[0][53]``
   * - TT
     - hold
     - +15.4
     - ``u_pipe.g_bank[1].u_bank.row[1]``
     - ``u_pipe.g_bank[0].u_bank.read_data[57]``
   * - FF
     - setup
     - +386.6
     - ``u_core_reset.settled``
     - ``cr_valid``
   * - FF
     - hold
     - +9.7
     - ``u_wheel.u_map.next_onehot[21]``
     - ``u_wheel.u_map.gen_group[29].gen_slot[21].fill[2]``

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run "Routed pass of the RTL after the second review" (``925e97b``)
     - This run (``4b5e695``)
   * - Setup at SS
     - +6.0 ps
     - +1.3 ps
   * - Hold at SS, TT, FF
     - -6.7, -4.9, -5.9 ps
     - +19.7, +15.4, +9.7 ps
   * - Delay cells on scan-in pins
     - 1,311 (below 5 ps)
     - 8,022 (below 20 ps)
   * - Cells after global route, SLVT share
     - 71,466, 8.2%
     - 79,126, 7.4%
   * - Utilisation
     - 54.4%
     - 56.4%
   * - Slew over the limit
     - none
     - one pin, 251.5 ps
   * - Power, worst static drop
     - 106.5 mW, 2.40%
     - 106.6 mW, 2.40% (VSS; VDD 1.32%)
   * - Sign-off
     - FAIL, slack open (hold)
     - FAIL, electrical (one slew pin)

The hold margin cost 6,711 more delay cells on shift paths and two points of utilisation, and
setup at SS came out 4.7 ps lower. The worst setup path of the earlier run was not recorded, so whether
the two runs share it was not checked.

ECO round on this design
------------------------

The ECO stage of ``1c37824`` ran alone on a copy of this run's routed database and
extraction (six threads), under ``make gds`` in a clone of that commit. It found the two
slew misses within the 2% margin and buffered them, routed the four touched nets with no
marker, and took 19 minutes:

::

    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
    eco: 2 new or resized cells
    eco: 4 nets to route again
    eco: 0 detailed-route violations, 0 antenna violations
