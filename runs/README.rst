Runs
====

One row for each run that decided something. Slack is at the slow corner (SS, 0.63 V,
100 C) with 5% derates, 10% on the SRAMs and the specification's uncertainty. Hold is the
worst of both corners. Area is the standard cells' LEF area unless the row says otherwise. A record of each run stands
beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - trial synthesis, SLOTS 768, 1,024, 1,536
     - ``bebe5c5``
     - synthesis
     -
     -
     -
     -
     -
     - 17,690 / 19,111 / 22,242 with macros (Yosys)
     - `Trial synthesis and wheel size <01_trial_synthesis.rst>`_
   * - first placement
     - ``16f78c5``
     - detailed placement
     - +2.7 (-103.0 before repair)
     - 0
     - +14.3 (ideal clocks)
     -
     -
     - 8,103 synthesised, 53.1% utilisation
     - `First placement <02_first_placement.rst>`_
   * - first clock tree
     - ``16f78c5``
     - clock tree
     - -261.4 before repair
     - -69.3
     - -99.3
     -
     -
     -
     - `First clock tree <03_first_clock_tree.rst>`_
   * - second placement, gate enables from registers
     - ``e065e81``
     - detailed placement
     - +0.3 (-98.0 before repair)
     - 0
     - +11.7 (ideal clocks)
     -
     -
     - 52.9% utilisation
     - `First clock tree <03_first_clock_tree.rst>`_
   * - second clock tree, setup repair
     - ``e065e81``
     - clock tree
     - -24.7 (-78.1 before repair)
     - -3.6
     - -117.4 before hold repair
     -
     -
     -
     - `Second clock tree and hold repair <04_second_clock_tree.rst>`_
   * - RTL freeze
     - ``e065e81``
     - synthesis
     -
     -
     -
     -
     -
     - 8,084; die 183.978 x 220.590 um
     - `RTL freeze <05_rtl_freeze.rst>`_
   * - second clock tree with the hold stage
     - ``e065e81``
     - hold repair
     - -24.8
     - -3.7
     - -1.1
     -
     -
     - 55% utilisation (OpenROAD)
     - `First global route <06_first_global_route.rst>`_
   * - first global route
     - ``e065e81``
     - global route, repair unfinished
     - -188.7 before repair
     - -411.1
     - -9.0
     - 0
     -
     -
     - `First global route <06_first_global_route.rst>`_
   * - global route without timing repair
     - ``e065e81``
     - global route
     - -111.5 (repair_design only)
     - -183.7
     - -9.0
     - 0
     -
     - 55% utilisation
     - `First global route <06_first_global_route.rst>`_
   * - first routed design and sign-off run
     - ``e065e81``
     - sign-off (FAIL)
     - -110.7
     - -191.6
     - -16.9
     - 0
     - 0
     - 9,810; 54.7% utilisation
     - `First routed design and sign-off run <07_first_signoff.rst>`_
   * - make signoff from a clean checkout
     - ``ca4d495``
     - sign-off (FAIL)
     - -119.1
     - -197.2
     - -47.8
     - 0
     - 0
     - 9,807; 54.7% utilisation
     - `One make signoff from a clean checkout <08_make_signoff.rst>`_
   * - default ABC script, RTL after the second review
     - ``ad495fe``
     - global route (stopped in repair)
     - -177.2
     - -265.7
     - -25.1
     - 0
     -
     - 52.7% utilisation placed
     - `Routed pass of the RTL after the second review <09_routed_after_review.rst>`_
   * - ``ABC_AREA = 1``, make signoff from a clean checkout
     - ``925e97b``
     - sign-off (FAIL on two stale pending rows; slack open on hold)
     - +6.0
     - 0
     - -6.7
     - 0
     - 0
     - 9,710; 54.4% utilisation
     - `Routed pass of the RTL after the second review <09_routed_after_review.rst>`_
   * - ECO round after fill
     - ``34f6a49``
     - sign-off (FAIL: 611 open nets)
     - +5.9 (flow's extraction)
     - 0
     - -3.3 (FF, one endpoint)
     -
     - 0 router markers
     - 72,079 cells
     - `ECO round on the routed database <10_eco_round.rst>`_
   * - hold margin from global-route estimates (measurement)
     - ``ffc8d00``
     - sign-off parasitics and slack of ``925e97b``
     - +6.0
     - 0
     - -6.7 (estimate +8.9 on that endpoint)
     -
     -
     -
     - `Hold margin from global-route estimates <12_hold_margin.rst>`_
   * - ECO stage on the incremental router path, routed design of ``925e97b``
     - ``fa6877e``
     - ECO routing (stopped: 640 clock-net spacing markers)
     - +6.0 (before)
     - 0
     - -6.7 (before)
     -
     - 640
     - 107 cells added
     - `ECO stage on the incremental router path <13_eco_stage.rst>`_
   * - 20 ps hold margin, make signoff from a clean checkout
     - ``4b5e695``
     - sign-off (FAIL: one slew pin at 251.5 ps)
     - +1.3
     - 0
     - +9.7
     - 0
     - 0
     - 10,490; 56.4% utilisation
     - `Closing run with the 20 ps hold margin <14_closing_run.rst>`_
   * - release run, make signoff from a clean checkout and sign-off with ``--release``
     - ``ee482f4``
     - sign-off (PASS)
     - +1.3
     - 0
     - +9.7
     - 0
     - 0
     - 10,490; 56.4% utilisation
     - `Release run <15_release_run.rst>`_
   * - detailed routing of the release run's global route, twice at eight threads
     - ``ee482f4``
     - detailed route (equal to the release run net for net)
     -
     -
     -
     - 0
     - 0
     -
     - `Release 1.0.1 <16_release_1_0_1.rst>`_
   * - release 1.0.1, make release in two clones (built from ``e915206``, moved to ``054e0c7`` at the views)
     - ``054e0c7``
     - sign-off with ``--release`` (PASS in both)
     - +1.3
     - 0
     - +9.7
     - 0
     - 0
     - 10,490; 56.4% utilisation
     - `Release 1.0.1 <16_release_1_0_1.rst>`_
   * - release 1.1 layout ECO on the rebuilt 1.0.1 database: patch routed, then repairs
     - ``e28e4e3`` to ``421d79e``
     - ECO round routed (0 violations); no sign-off
     - -508.6 on the routed extraction; -122.4 after repairs on placement estimates
     - -44.7; -1.7
     - +7.3 (FF, routed)
     - 0 (placed patch, global placement)
     - 0 router markers
     - 641 patch (Yosys), 5,960 cells
     - `Release 1.1 layout ECO <17_release_1_1_layout_eco.rst>`_
   * - release 1.0.1 alone from a clean clone, make release for ``ecs``
     - ``2d24406`` (design commit ``055048d``)
     - sign-off with ``--release`` (PASS)
     - +1.3
     - 0
     - +9.7
     - 0
     - 0
     - 79,128 placed cells
     - `Release 1.1 layout ECO <17_release_1_1_layout_eco.rst>`_
   * - release 1.0.2, mended RTL, derated SRAM checks, 40 um bump grid, straps of 1.0.1
     - routed from the design inputs of ``dddcb6a``; ECO round, fill and views at ``c8837e6``
     - sign-off with ``--record`` (FAIL: slack, electrical)
     - -1.7 (-5.8 on the routed extraction before the ECO round)
     - -0.005
     - +3.1
     - 5 slew pins over 250 ps
     - 0
     - 79,266 placed cells; IR 2.78% / 2.62%
     - `Release 1.0.2 <18_release_1_0_2.rst>`_
   * - release 1.0.2 with straps of 0.216 um on M5 and 1.088 um on M6 and M7
     - ``1af42a3``
     - global routing did not converge (85 extra iterations); stopped
     - -19.0 after the clock tree
     - -1.6
     - +19.1 (FF, clock tree)
     - not converged
     -
     - the same placement
     - `Release 1.0.2 <18_release_1_0_2.rst>`_
   * - release 1.0.2 from a clean clone, ``make views``
     - ``c8837e6``
     - views (no sign-off); the ECO round then ran again at ``b70cb3e``
     - +0.4 on the views' extraction (-7.5 before the ECO round)
     - 0
     - +3.1 (SS, views' extraction)
     - not measured
     - 0 router markers
     - global route the same as the first build
     - `Release 1.0.2 <18_release_1_0_2.rst>`_
   * - release 1.0.2, ECO round again with 8 ps setup and 10% slew margin
     - ``b70cb3e`` on the routed database of the first build
     - sign-off with ``--record`` (PASS)
     - +0.7
     - 0
     - +2.7
     - 0
     - 0
     - 79,274 placed cells; IR 2.78%
     - `Release 1.0.2 <18_release_1_0_2.rst>`_
   * - release 1.0.2 from a clean clone, ``make release``
     - ``1eb61f3``
     - sign-off with ``--release`` (FAIL: ``rebuilt``, Liberty models of the first build)
     - +0.2
     - 0
     - +3.8
     - 0
     - 0
     - 79,278 cells; IR 2.78%
     - `Release 1.0.2 <18_release_1_0_2.rst>`_
   * - release 1.0.2, the same build with its own views and record
     - ``6689bed`` (design ``b70cb3e``)
     - sign-off with ``--release`` (PASS, 30 checks) and the own checks
     - +0.2
     - 0
     - +3.8
     - 0
     - 0
     - 79,278 cells; IR 2.78%
     - `Release 1.0.2 <18_release_1_0_2.rst>`_
   * - release 1.1 port scale, patched copy's testbench and model
     - ``c12f265``
     - testbench (``make eco1-throughput``, ``make ci-eco1``)
     -
     -
     -
     -
     -
     - worked example with grouped flows 598 (595 before); bank order 670 (619 before)
     - `Release 1.1 port scale <19_release_1_1_port_scale.rst>`_
   * - release 1.1 at a small overfill, and the throughput floors
     - ``0c0b73b``, ``6567fff``
     - testbench (``make eco1-throughput``, ``make ci-eco1``) and model
     -
     -
     -
     -
     -
     - weights 2:1:1 at 1.25 times a port's rate: flow 200 at 492 to 498 per mille (400 before); floors of 99% of demand and 640 for the bank order
     - `Release 1.1 at a small overfill <20_release_1_1_overfill.rst>`_
   * - ECO rounds: the routed result judged before sign-off, release 1.0.2 laid out again
     - ``b0de54f``, ``68b5fc0``
     - sign-off with ``--record`` (PASS, 29 checks), then ``make release`` (PASS, 30 checks) and the own checks
     - +11.5
     - 0
     - +6.4
     - 0
     - 0
     - 79,279 cells; IR 2.78%; two ECO rounds
     - `ECO rounds <21_eco_rounds.rst>`_
   * - Repeatable build: scan ties removed by name, stage fingerprints, release 1.0.2 laid out again
     - ``9839e83``, ``e14fca5``, ``2f6b5b2``
     - two builds from empty folders (15 and 8 CPUs) with equal results; sign-off with ``--record`` (PASS, 29 checks), then ``make release``
     - +10.7
     - 0
     - +7.3
     - 0
     - 0
     - 79,276 cells; IR 2.78%; one ECO round
     - `Repeatable build <22_repeatable_build.rst>`_
