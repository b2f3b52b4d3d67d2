ECO rounds: the routed result judged before sign-off
=====================================================

``make signoff`` from a clean checkout of ``2663620`` failed on other machines of this kind with
setup at SS of -5.5 ps on the path from ``u_wheel.u_map.pick_second_group[0]`` to
``u_wheel.u_map.gen_group[4].gen_slot[14].fill[2]`` (10 of 21,943 endpoints, -24.6 ps in all).
This record gives the cause, the mend of the ECO round (``b0de54f``) and the build that it made.

Reproduction on this machine
----------------------------

``make signoff THREADS=8`` in a clean clone of ``2663620`` with an empty build folder: synthesis
154 s, global placement 691 s, clock tree 301 + 194 s, global routing 1,104 s, detailed routing
1,670 s, ECO round 155 s with routing passes of 245 and 1,305 s. Every figure up to the ECO round
equals the release build of run "Release 1.0.2" (-19.0 ps after the clock tree, +0.1 ps after the
repairs at global route, -7.5 ps before the ECO round, 38 cells changed, 79,278 cells), and so did
sign-off::

    figures: ... setup_slack_ns=0.000219 hold_slack_ns=0.003824 ...
    SIGNOFF PASS ecs: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks passed too. The failure did not repeat here, on the same path: it was the worst
setup path of this build as well, at +0.2 ps.

Cause
-----

On the routed database (``5_route.odb``) and its extraction, that path read +11.2 ps at SS, and
the ECO round, whose setup margin was 8 ps, did not touch it. On the final database it read
+0.2 ps, and on the failing machines -5.5 ps. The cells of the path were the same; its launching
register's clock arrived 13.0 ps later (305.0 against 318.0 ps) and the capturing register's 8.6 ps
later, and the data path was 6.7 ps slower.

- The detailed router routes every net again from its guide, not only the nets whose wires the
  round removed. The round's first routing pass stopped at pin access with DRT-1231 on
  ``u_emitter.g_port[45].timer[2]$_DFF_P_/SE``, whose access the neighbours' old wires blocked;
  the database that it wrote had no wire on any of its 79,676 nets with two pins or more, and
  the second pass routed the whole design from the guides (25,058 markers after its first
  iteration, 0 at the end).
- The round had taken the non-default rules off every clock net before routing. Routed without
  them, the clock trunk nets gained 20 to 70% of capacitance (``clk`` 13 to 16 fF,
  ``clknet_2_1_0_clk_regs`` 6 to 10 fF, the group clocks' root nets 8 to 12 fF), 0.104 pF over
  the 1,302 clock nets in all.
- Nothing read the routed result before sign-off. The views' extraction read +4.9 ps, but the
  views are timed with the constraints of ``flow/views.tcl``, which leave out the clock port's
  driving cell, so that figure is not sign-off's.

The 4.7 ps by which sign-off read below the views' extraction in run "Release 1.0.2" was the same
difference of constraints, not of extraction: read with the flow's constraints, the final
database's own extraction gives sign-off's setup slack (below).

Reading a routed database as sign-off reads it
----------------------------------------------

Sign-off reads the parasitics, then the constraints, whose port delays count from the mean clock
arrival, then the parasitics again. The ECO round read the constraints first, and so timed the
scan inputs against a clock arrival without parasitics. On the final database of the reproduction,
with ``flow/views.tcl``'s extraction:

.. list-table::
   :header-rows: 1

   * - Reading
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - Constraints, then parasitics (the ECO round of ``2663620``)
     - +0.2
     - +427.3
     - +17.5
     - +8.6
   * - Parasitics, constraints, parasitics (``flow/parasitics.tcl``)
     - +0.2
     - +415.1
     - +6.8
     - +4.5
   * - Sign-off
     - +0.2
     - +415.1
     - +6.3
     - +3.8

Trials on the routed database
-----------------------------

Both trials ran the round of ``2663620`` with a setup margin of 16 ps on the reproduction's routed
database and extraction, at 8 threads, in folders of their own, beside the reproduction's sign-off
and each other. The round repaired 67 endpoints below 16 ps (26 cells to a faster threshold
voltage, 1 larger) and 11 slew nets (15 buffers, 1 cell resized): 42 cells, 106 nets.

.. list-table::
   :header-rows: 1

   * - Trial
     - Routing
     - Setup SS after routing
     - Hold after routing
     - Clock nets' capacitance
   * - Rules taken off the clock nets, as at ``2663620``
     - DRT-1231 in the first pass (257 s), the whole design in the second (1,505 s), 0 markers
     - +10.1 ps
     - +4.5 ps
     - +0.104 pF
   * - Rules kept
     - DRT-1231 in the first pass (347 s), the whole design in the second (1,849 s), 0 markers
     - +16.9 ps
     - +2.1 ps
     - +0.002 pF

Setup and hold after routing are ``flow/eco_check.tcl``'s reading of the routed database's own
extraction; the round's own estimate before routing was +19.7 ps. With the rules kept, routing
again cost the round 2.8 ps of setup; with them off, 9.6 ps.

Mend (``b0de54f``)
------------------

- ``flow/eco.tcl`` keeps the clock nets' rules, and removes every signal wire itself after the
  repairs, so that the first routing pass routes the design.
- ``flow/parasitics.tcl`` reads a routed database as sign-off does; the round and the check use it.
- ``flow/eco_check.tcl`` reads setup at SS, hold at both corners and the slew, capacitance and
  fanout violators of a routed database on its own extraction. It was seen to count violators:
  with limits of 60 ps slew, 5 fF and a fanout of 4 set over the constraints it counted 76,551,
  10,617 and 8,291.
- ``flow/eco_rounds.sh`` checks the routed design, and while the check misses setup or hold of
  2 ps or finds a violator, runs a round from the last routed database and its extraction, at most
  three. When none meets the limits it keeps the routed database with the fewest violators and then
  the best slack, and says so; sign-off then judges it.
- The setup margin of a round is 16 ps.

The build of ``b0de54f``
------------------------

``make views THREADS=8`` in the clone of the reproduction, from its routed database (the stages
before the ECO round are unchanged, and make kept them), beside ``.ci/run`` for the first
40 minutes::

    eco: build/ecs/5_route.odb: setup -7.5 hold 5.4 slew 0 capacitance 0 fanout 0
    eco: round 1 from build/ecs/5_route.odb
    eco: 42 new or resized cells, the new ones legalised with 2 free sites on each side
    eco: wires of 79570 nets removed for routing
    eco: pass 1, 0 detailed-route violations
    eco: routing pass 1 done in 1829 s
    eco: build/ecs/eco/round1.odb: setup 15.4 hold 1.1 slew 0 capacitance 0 fanout 0
    eco: round 2 from build/ecs/eco/round1.odb
    eco: 2 new or resized cells, the new ones legalised with 2 free sites on each side
    eco: pass 1, 0 detailed-route violations
    eco: routing pass 1 done in 1762 s
    eco: build/ecs/eco/round2.odb: setup 11.5 hold 7.4 slew 0 capacitance 0 fanout 0
    eco: build/ecs/eco/round2.odb meets setup >= 2 ps and hold >= 2 ps with no electrical violation after 2 rounds
    backend: eco done in 4578 s

The hold of 1.1 ps after round 1 is at FF, from ``scan_in[1]`` to the scan input of
``u_wheel.u_map.gen_group[7].gen_slot[13].fill[1]``, which read +5.4 ps before the round's
routing; round 2 repaired it. Round 2 changed 2 cells and still moved setup at SS from +15.4 to
+11.5 ps, so routing the whole design again moves the worst setup path by about 4 ps with the rules
kept. The rounds took 76 minutes, where the round of ``2663620`` took 28 (155 s and passes of 245
and 1,305 s); the build from an empty folder is longer by about that much, and by half an hour
more for each further round.

``make handoff`` then copied the views of design commit ``b0de54f``: the LEF abstract and both
SDCs differ from those of run "Release 1.0.2" only in the commit that their header names, and the
Liberty models in their timing. The models' clock insertion delay at SS fell from 209.1 to 297.2 ps
to 205.1 to 291.3 ps.

Sign-off of that build
----------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on that build, after ``make handoff``::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 348 s
    PASS  slack        36 of 36 items passed, 349 s
    PASS  ir           2 of 2 items passed, 942 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_credits_per_kcycle=681 synth_cells=67241 die_area_um2=40584 core_area_um2=38855 cell_area_um2=10603 wire_length_um=6.1002e+05 power_mw=106.62 period_ns=1.176 setup_slack_ns=0.011464 hold_slack_ns=0.006383 timed_endpoints=44040 exceptions=20 excepted_endpoints=336 max_delays_ns=11.176
    SIGNOFF PASS ecs: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own checks passed (unit tests, scan shift of all nine chains, SLVT 9.03% of 79,279 cells, the
floorplan check). From ``report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release build of run "Release 1.0.2"
     - Build of ``b0de54f``
   * - Setup at SS, TT, FF (func)
     - +0.2, +329.6, +415.1 ps
     - +11.5, +332.9, +416.5 ps
   * - Hold at SS, TT, FF (func)
     - +6.3, +5.3, +3.8 ps
     - +12.5, +11.3, +6.4 ps
   * - Worst slew at SS
     - 229.7 ps
     - 223.5 ps
   * - Core clock latency at SS, TT, FF
     - 280.6, 216.6, 184.0 ps
     - 271.0, 209.6, 178.3 ps
   * - Clock skew, port skew, clock-pin slew at TT
     - 65.2, 25.6, 56.8 ps
     - 60.5, 23.8, 58.0 ps
   * - Drop VDD, VSS; power
     - 2.78%, 2.62%; 106.63 mW
     - 2.78%, 2.62%; 106.62 mW
   * - Cells, wire length
     - 79,278; 609,575 um
     - 79,279; 610,016 um
   * - Mutants, control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20

The rounds' check read the final routed database (``round2.odb``) at setup +11.5 ps at SS and
hold +12.1 / +7.4 ps at SS / FF; sign-off read +11.5 ps and +12.5 / +6.4 ps. On the two databases
compared (the reproduction's final database and this one), the check read sign-off's setup at SS
and hold at FF 0.7 and 1.0 ps above sign-off's.

``make handoff`` and this run's record are committed in ``68b5fc0`` with the layout picture of
this build's final database (``doc/layout.png``).

``make release THREADS=8`` in the same clone at ``68b5fc0`` on the same build (no stage rebuilt)::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1157 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ecs: 30 passed; not applicable: frozen, antenna, levels, faults

and the own checks passed (scan shift of all nine chains, SLVT 9.03% of 79,279 cells, the floorplan
check, the unit tests).

Not run
-------

- The rounds ran on this machine only. Neither the failing build of ``2663620`` nor a build of
  ``b0de54f`` was run on the machines where the failure was seen, so whether their routing needs
  one, two or three rounds there is not known. The build here started from the reproduction's
  routed database; make kept the stages before the ECO rounds, whose inputs are unchanged.
- The rounds' acceptance limit of 2 ps rests on two comparisons of its check with sign-off.
- The trials' and the rounds' routing ran beside other runs (sign-off, the other trial,
  ``.ci/run``), with the router's thread count pinned at 8.

CI
--

``.ci/run`` from a clean clone of ``b0de54f`` with an empty HOME: ``ci: PASS in 1974 s``.
