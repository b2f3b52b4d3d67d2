Release 1.0.2: scheduler and bridge mends, one bump grid, derated SRAM checks
==============================================================================

Release 1.0.2 mends three defects of release 1.0.1, feeds the power grid at the density that the
requirements give, and derates the SRAMs' setup and hold checks as the specification's timing
budget says. Each change touches RTL, constraints or the grid, so the block is laid out again from
synthesis. Two such builds ran here; neither reached sign-off (section "Layout builds").

RTL mends and their tests
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Defect
     - Cause and mend (``9416e44``)
     - Test, at ``dcf7662`` and after the mend
   * - A posted write accepted just after ``rst_n`` falls completes without
       ``apb_pslverr`` and is lost
     - The core side took the queue end in the first four cycles after its
       reset, when the pointer had crossed again with the writes accepted
       during the reset. It now notes the end seen in the last cycle before the
       reset takes effect and holds it until the read side is lined up.
     - ``test=core_reset`` sweeps a write over the first five ``pclk`` edges of
       a 100 ns core reset at nine phases (45 resets). Before: all 22 writes
       that completed without ``apb_pslverr`` 10.6 to 33.1 ns after the fall
       were lost. After: all 22 performed once, and the 14 that completed with
       ``apb_pslverr`` 35.2 to 49.7 ns after the fall were not performed.
   * - A flow served while its port is 48 to 63 leaves the wheel and is never
       served after its port is corrected
     - Rule 1 took ports 48 to 63 as closed and cleared ``in_wheel``. Such a
       flow is now refused like one whose port queue is full, so it stays in
       the wheel on the doubling backoff and counts in ``REFUSAL_COUNT``.
     - ``test=status``, flows 1220 (port 4 to 55 and back) and 1230 (port 49 to
       9). Before: ``in_wheel`` 0 after 60 slots on port 55, no credit in 300
       slots after the move back, 2 of 40 and 0 of 50 credits. After:
       ``in_wheel`` 1, balance 38 and 50, first credits 2 and 49 cycles after
       the moves, all credits sent.
   * - Flows held by ``fc_xoff`` retry far more often than once every 1,023
       slots, and the open ports starve
     - Every code-7 retry went to ``sp + SLOTS - 1``, the last slot of the
       window, which holds four flows. The spill search put the rest near
       ``sp``, where they were refused again. Code 7 now waits
       ``SLOTS - 256 + (f mod 256)`` slots for flow *f*.
     - ``test=retries`` in tests/throughput: 36 of 48 ports held, every flow
       at 860 slots, status at its budget, cycles 45,000 to 60,000. Before:
       open ports 77.2% of their demand, the wheel up to 520 slots behind.
       After: 101.5%, at most 15 slots behind, 1.75 refusals a slot.

The tag-rules test (tests/tags) had its own copy of rule 3 with the old code-7 wait and took ports
48 to 63 as open; on ``9416e44`` it failed with 63 errors, all code-7 refusals, and it passes
with the rule of the specification. The bench's short-core-reset step had expected the write in
flight at the fall of ``rst_n`` to be lost. Its setup phase is sampled before the fall and its
access phase completes after it, so the step now accepts it dropped or performed once, never
twice or in part.

Sign-off's function checks on ``c89c240`` (``make ci-function``): lock, design, bench (16 of 16
items, 422 s), coverage and mutants passed, the mutants at 27 of 30 at the default draw with 20
of 20 controls; ``figures: bench_credits_per_kcycle=681``. The own unit tests (``make ci-units``
at ``c5a553f``) passed but for the tag-rules test, which passed after its mend. Their throughput
figures::

    FIGURE blocked_open_credits_per_kcycle 318
    FIGURE blocked_open_demand_per_kcycle 301
    FIGURE retries_open_share_per_mille 1015
    FIGURE retries_refusals_per_kslot 1754
    FIGURE retries_most_lag_slots 15
    FIGURE credits_per_kcycle_bank_order 638

The placement gate, the floorplan check and the early sign-off (lock, placement, exceptions,
constrained, sdc) passed on the placed databases of both layout builds below.

Release 1.1's copy carries the same mends through its patches, rebased onto these tests
(``2d38e47``). ``make ci-eco1`` passed (bench 16 of 16, coverage, mutants 27 of 30 with 19 of 20
controls), and ``make eco1-throughput`` passed with the worked example at 599 credits per 1,000
cycles, its single port at 990 per mille, flows below one slot at 1,011 per mille of demand, the
blocked case at 1,086, the retries case at 1,015 and the bank order at 619. The same runs on the
copy before its port-scale rule was mended (the patches of ``8a90a2e``) gave 587 credits per
1,000 cycles with 379 refusals for the worked example, 1,146 of 1,250 credits for its single port
and 65.5% for the flows below one slot, and a flow on port 50 was refused 86 times in 1,000
cycles, where the mended copy allows at most 2. The bank order fell from 670 to 619 with the
mended rule.

Feed points and the power grid
------------------------------

The requirements give bump feed points on M7, 40 um apart. Release 1.0.1 put each rail on a
40 um grid of its own, VSS offset by 20 um, so a point of one rail stood 28.3 um from a point
of the other: one point per 812 um2 where a 40 um pitch gives one per 1,600 um2.
``flow/feed_points.tcl`` now places the bumps on one 40 um grid with VDD and VSS alternating in
both directions, 15 of each on this die, and feeds each rail at its M7 strap nearest to the
bump's centre (2.72 um east of it for VSS). The floorplan check holds sign-off's sources to M7
straps of their own net and at least 36 um apart; the sources of ``ca31bdd`` fail it with
28.3 um.

The estimate of ``flow/ir.tcl`` (typical corner, 120 mW) on the placed design of ``9d258b3``,
with the grid rebuilt on that placement for each row, showed how far the drop rose and which
straps bring it back:

.. list-table::
   :header-rows: 1

   * - Straps (um, per rail)
     - VDD
     - VSS
   * - M5 0.12, M6 0.544, M7 0.544 (release 1.0.1)
     - 4.07%
     - 4.00%
   * - M5 0.216
     - 3.70%
     - 3.54%
   * - M6 1.088
     - 3.04%
     - 3.24%
   * - M7 1.088
     - 3.31%
     - 3.59%
   * - M5 0.216, M6 1.088
     - 2.74%
     - 2.84%
   * - M6 1.088, M7 1.088
     - 2.60%
     - 2.80%
   * - M5 0.216, M6 1.088, M7 1.088
     - 2.34%
     - 2.44%

The worst cells sit at one spot of about 30 x 30 um at the die centre (96, 116 um), between four
bumps. At the estimate's uniform activity of 0.2 it draws 8.4 mW, three times the average power
density, in ordinary logic (NAND2x2 drivers of 20 loads in SLVT, among others). Binned by 20 um,
the estimate with the straps of release 1.0.1 reads at most 2.8% over the outer half of the die.
Three trials with M7 straps of 0.8 um kept VSS at 3.6% to 4.0% while VDD fell, for a cause not
found. Global routing of ``9d258b3`` had used 14% of the M6 tracks and 8% of the M7 tracks.

The widest grid (``1af42a3``) did not route: its global routing (section "Layout builds") had not
converged after 85 extra iterations. ``9826504`` therefore returns to the straps of release
1.0.1 under the new bump grid, which route globally with 0 congested cells, and leaves the drop to
sign-off, which reads it with the workload's activity.

SRAM check derate
-----------------

The SDCs derated the SRAMs' arcs by 10% but not their setup and hold checks. Both modes now
add ``-cell_check`` with ``-late 1.10`` (setup) and ``-early 1.10`` (hold, which OpenSTA derates
by ``-early``): an ``addr_in`` pin's setup and hold went from 50.0 to 55.0 ps. The placement
gate (``flow/ci_checks.tcl``) holds both checks at 1.10 times Liberty's and fails on the SDC of
``9416e44``.

Layout builds
-------------

Both builds ran ``make views THREADS=8`` from an empty build folder, side by side with the
function checks, the unit tests and the other build.

.. list-table::
   :header-rows: 1

   * - Stage
     - Straps of 1.0.1 (design inputs of ``dddcb6a``)
     - Wider straps (``1af42a3``)
   * - Synthesis
     - 67,261 cells, 19,182 um2
     - the same
   * - Detailed placement
     - 74,906 instances, 53.1% of the core
     - the same
   * - Clock tree, after its repairs (placement parasitics, SS / FF)
     - setup -19.0 ps (TNS -1.6 ns), hold +32.4 / +19.1 ps
     - the same
   * - Global routing
     - 0 congested cells after 9 extra iterations
     - not converged after 85 extra iterations (about 80 minutes); the
       non-default rule of ``clknet_0_u_pipe.g_bank[1].u_bank.data_clk`` was
       dropped; stopped
   * - Setup at global route before its repairs (SS)
     - -96.4 ps, TNS -47.3 ns, 1,984 endpoints, worst at
       ``u_pipe.write_data[54]`` (an SRAM input, now checked at 55 ps)
     -
   * - After the repairs at global route (SS / FF)
     - setup +0.1 ps; hold +32.8 / +19.8 ps; 498 cells resized, 26 buffers
       inserted; 79,263 cells, 9.0% SLVT
     -

The placement and the clock tree of both builds are the same instance for instance, because the
straps above M4 do not enter placement. The build with the straps of 1.0.1 ran in a work tree at
``dddcb6a``; the current design inputs differ from it only in a comment of ``flow/grid.tcl`` and in
the bench's data list in ``design.json``, which the synthesis stamp hashes, so ``make`` at the
current commit builds from synthesis again.

Release 1.0.1's release run read -43.2 ps setup after the same repairs and +1.3 ps at sign-off
(run "Release run"), so the mended design with the derated SRAM checks
starts detailed routing with more margin than release 1.0.1 did. Detailed routing ended with 0
violations (26,254 after the first iteration, 5,218 after the second) and 0 antenna violations,
and the ECO round read the routed design's extraction::

    eco: before: slow setup WNS -5.8 ps TNS -11.4 ps, hold WNS 19.0 ps TNS 0.0 ps
    eco: before: fast setup WNS 427.8 ps TNS 0.0 ps, hold WNS 13.0 ps TNS 0.0 ps

Release 1.0.1's round began at +1.3 ps.

That build was stopped inside its ECO round. The round ran again on the same routed database and
its extraction, with ``make -o build/ecs/5_route.odb -o build/ecs/5_route.spef views THREADS=8``
in the work tree at ``c8837e6``. The ``-o`` flags keep make from building the routed database
again: in this work tree, synthesis ran again for the bench's data list and gave the same netlist
(the same SHA-256), and the power grid ran again for the comment and gave a byte-identical
database, but the regenerated ``vars.tcl`` hashed differently from the one the build had used,
and no copy of the old file was kept to say which line changed. The routed database is therefore
the build of ``dddcb6a``'s design inputs, and the ECO round, fill, GDS and views ran with the
current ones. The views name design commit ``c0e28820221e``::

    eco: 4 new or resized cells, the new ones legalised with 2 free sites on each side
    eco: 9 nets to route again
    eco: pin u_emitter.g_port\[45\].timer\[2\]$_DFF_P_/SE has no access point and no new cell is near it, routing net6081 again
    eco: pass 2, 0 detailed-route violations
    eco: 79266 logic cells, 7131 SLVT (9.0%)
    views: SS: slow setup WNS 3.0 ps TNS 0.0 ps, hold WNS 4.6 ps TNS 0.0 ps
    views: FF: fast setup WNS 413.2 ps TNS 0.0 ps, hold WNS 2.4 ps TNS 0.0 ps

The round's own estimate after its repairs was +5.9 ps setup at SS. Its routing passes took 485
and 2,338 s.

Sign-off of that build
----------------------

``make record THREADS=8`` (``signoff run signoff/ecs.toml --record``) on that build, after
``make handoff`` had copied its views into the work tree, gave **SIGNOFF FAIL**: 27 checks passed,
``slack`` and ``electrical`` failed, and ``frozen``, ``antenna``, ``levels``, ``faults`` and
``record`` were not applicable. Excerpt of its report::

    FAIL  electrical   17 of 19 items passed, 1026 s
            fail slew/func/SS: 5 pins over; worst place11811/A 0.2665 ns (at most 0.25), _103289_/B1 0.2635 ns (at most 0.25)
            fail slew/shift/SS: 5 pins over; worst place11811/A 0.2665 ns (at most 0.25), _103289_/B1 0.2635 ns (at most 0.25)
    FAIL  slack        35 of 36 items passed, 1037 s
            fail setup/func/SS: -0.001686 ns (at least 0), u_wheel.u_map.pick_second_group[0]$_DFF_P_/QN to u_wheel.u_map.gen_group[4].gen_slot[14].fill[2]$_DFF_P_/D; 8 of 21943 endpoints miss, by 0.00493 ns in all
    PASS  power        4 of 4 items passed, 1390 s
    PASS  ir           2 of 2 items passed, 1928 s
            note: static, with ideal supplies: VDD at the 15 points of power.sources; VSS at the 15 points of power.sources
    PASS  drc          3 of 3 items passed, 2123 s
    PASS  mutants      2 of 2 items passed, 2205 s
    figures: bench_credits_per_kcycle=681 synth_cells=67241 die_area_um2=40584 core_area_um2=38855 cell_area_um2=10602 wire_length_um=6.0988e+05 power_mw=106.63 period_ns=1.176 setup_slack_ns=-0.001686 hold_slack_ns=0.003145 timed_endpoints=44040 exceptions=20 excepted_endpoints=336 max_delays_ns=11.176

The other slew pins over 250 ps are ``_103112_/B1`` (262.4 ps), ``_103121_/B1`` (262.2 ps) and
``_102426_/Y`` (259.9 ps). From ``report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Static drop, VDD / VSS (15 feed points each, 40 um bump grid)
     - 2.78% (19.5 mV) / 2.62%
   * - Power with the workload's activity, of which macros
     - 106.63 mW, 90.40 mW
   * - Setup slack at SS / TT / FF (func)
     - -1.7 / +328.2 / +413.2 ps
   * - Hold slack at SS / TT / FF (func)
     - +5.4 / +6.5 / +3.1 ps
   * - Clock skew, port skew, clock slew
     - 65.8 ps, 25.7 ps, 57.0 ps
   * - Cells placed, cell area, utilisation
     - 79,266; 10,602 um2; 56.7%
   * - Router violations, DRC violations
     - 0, 0

The drop passes with the straps of release 1.0.1: the macros take 90.4 mW of the 106.6 mW, and
the logic at the die centre, where the estimate of ``flow/ir.tcl`` at a uniform activity of 0.2
put 4.07%, draws far less with the workload's activity. An earlier ``signoff run --only
power,ir`` on the routed database before the ECO round, with its supply pins connected by
``global_connect`` in a scratch copy, read the same 2.78% and 2.62%.

The flow's extraction read +3.0 ps setup at SS where sign-off reads -1.7 ps, and the ECO round
repaired slew with a margin of 2%, while sign-off reads five pins 4% to 7% over 250 ps. The
round's setup margin (0 ps) and slew margin (2%) are below that spread; the next round needs
margins that cover it. ``make record`` wrote ``runs/signoff.csv`` from that failing run; the file
and the views were put back to release 1.0.1's and not committed.

A clean clone of ``c8837e6`` ran ``make views THREADS=8`` from an empty build folder beside these
runs. Its global routing and the repairs there gave the same figures as the first build (-96.4 ps
before, +0.1 ps setup and +32.8 / +19.8 ps hold after, 79,263 cells) in 1,971 s, where the first
build's took about three hours beside two other builds. Detailed routing (3,354 s, 0 violations)
did not repeat the first build's: the ECO round read -7.5 ps setup (TNS -13.1 ps) and +20.1 /
+14.1 ps hold before its repairs, against -5.8 ps, and resized or added 3 cells. After fill, the
views' extraction read +0.4 ps setup and +3.1 ps hold at SS and +2.4 ps hold at FF. No sign-off
ran on that build.

``b70cb3e`` gives the ECO round a setup margin of 8 ps and a slew margin of 10%
(``ECO_SETUP_MARGIN``, ``ECO_SLEW_MARGIN``), which cover the spread seen above. The round ran again
with them on the routed databases of both builds, and had not finished when this record was
written.

Sign-off with the margins of ``b70cb3e``
----------------------------------------

On the first build, the round with the margins resized 2 cells and added 11 slew buffers (15 new
or resized cells), routed them in two passes with 0 violations, and the views' extraction read
+1.0 ps setup and +4.4 / +2.1 ps hold at SS / FF. ``make handoff`` copied its views, and ``make
record THREADS=8`` (``signoff run signoff/ecs.toml --record``) on that build gave::

    SIGNOFF PASS ecs: 29 passed; not applicable: frozen, antenna, levels, faults, record
    figures: bench_credits_per_kcycle=681 synth_cells=67241 die_area_um2=40584 core_area_um2=38855 cell_area_um2=10603 wire_length_um=6.0959e+05 power_mw=106.63 period_ns=1.176 setup_slack_ns=0.000657 hold_slack_ns=0.002696 timed_endpoints=44040 exceptions=20 excepted_endpoints=336 max_delays_ns=11.176

That is setup +0.7 / +330.4 / +415.6 ps and hold +5.2 / +6.2 / +2.7 ps at SS / TT / FF, drop VDD 2.78 % and VSS 2.62 % at 106.6 mW, 79,274 placed cells, clock skew 65.7 ps, port skew 25.4 ps. On the clean clone, the same round changed 38 cells, and its views' extraction
read +4.9 ps setup and +5.5 / +3.1 ps hold at SS / FF; no sign-off ran on it.

Release from a clean clone
--------------------------

``make release THREADS=8`` ran in a clean clone of ``1eb61f3`` with an empty build folder, on
another machine of the same kind. The build took 93 minutes to the GDS (synthesis 127 s, global
placement 576 s, global routing 931 s, detailed routing 1,607 s, ECO round 121 s and routing
passes of 286 and 1,243 s). Before its ECO round it read -7.5 ps setup at SS, and the round
changed 38 cells, as the clean rebuild of ``c8837e6`` had on the earlier machine::

    eco: before: slow setup WNS -7.5 ps TNS -13.1 ps, hold WNS 20.1 ps TNS 0.0 ps
    eco: 38 new or resized cells, the new ones legalised with 2 free sites on each side
    eco: pass 2, 0 detailed-route violations

Its sign-off with ``--release`` failed one check: the committed Liberty models were the first
build's, and its own differed from them by more than 1%::

    FAIL  rebuilt      3 of 5 items passed, 0 s
            fail views/ecs_top_SS.lib: 262 entries differ from build/ecs/views/ecs_top_SS.lib: ecs_top/apb_penable/capacitance (1.2305 against 1.6503), ...
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL ecs (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

The own checks passed. ``make handoff`` then copied this build's views, ``make record
THREADS=8`` on it gave SIGNOFF PASS (29 passed), and ``6689bed`` commits its models, record and
layout picture. ``make release THREADS=8`` again on the same clone and build at ``6689bed``::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1072 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=106.63 period_ns=1.176 setup_slack_ns=0.000219 hold_slack_ns=0.003824 ...
    SIGNOFF PASS ecs: 30 passed; not applicable: frozen, antenna, levels, faults

and the own checks passed (scan shift of all nine chains, SLVT 9.03% of 79,278 cells, the
floorplan check, the unit tests). That is setup +0.2 / +329.6 / +442.9 ps and hold +6.3 / +5.3 /
+3.8 ps at SS / TT / FF, worst slew 229.7 ps at SS, clock-pin slew 56.8 ps at TT, port skew
25.6 ps, drop VDD 2.78% and VSS 2.62% at 106.6 mW, and mutants 27 of 30 and control 20 of 20.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First build, ``make record``
     - Release build, ``make release``
   * - Setup at SS
     - +0.7 ps
     - +0.2 ps
   * - Hold at SS, TT, FF
     - +5.2, +6.2, +2.7 ps
     - +6.3, +5.3, +3.8 ps
   * - Cells of the final netlist
     - 79,274
     - 79,278
   * - Wire length
     - 609,589 um
     - 609,575 um

Not run
-------

- Detailed routing did not repeat between the two builds of the same placement and global
  route on the earlier machine, with the thread count pinned at 8, for a cause not found. The
  release build agrees with the clean rebuild of that machine before the ECO round, but the two
  were not compared cell for cell.
