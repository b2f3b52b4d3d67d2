ECO stage on the incremental router path
========================================

The ECO round of run "ECO round on the routed database" left 611 nets open. Its database
(``6_final.odb`` of that round) was read again in OpenROAD and the nets that sign-off had found
without parasitics were listed with their wires, guides and pins:

::

    _000021_ wire=NULL guides=0 pins={hold16325 A HB4xp67_ASAP7_75t_R} {place13351 A BUFx2_ASAP7_75t_SL} {{u_wheel.u_map.group\[1\]$_SDFFE_PN0P_} QN SDFHx1_ASAP7_75t_L} ...
    old nets: wire=1 guides=1: 62274
    old nets: wire=0 guides=0: 613
    new nets: wire=1 guides=1: 9578

Every open net is an existing driver's net that had gained the input of a new hold buffer, and
each has neither wires nor guides. All new nets were routed. The round ran a full
``global_route`` while those nets still had their old wires, so the global router treated them as
routed and gave them no guides; their wires were removed only afterwards, and the detailed router
skips a net without guides. The cause is the order of the steps, not the second copy of the stage
that ran at the same time.

The stage
---------

``flow/eco.tcl`` now follows the tool's incremental path and renames no tool procedure:

1. ``flow/extract.tcl`` extracts the routed database with the platform's rules and cut
   resistances, and the round reads that SPEF at both corners. On the routed design of
   ``925e97b`` it gave sign-off's hold figures exactly (-6.7 ps, TNS -22.5 ps at SS; -5.9 ps,
   TNS -32.9 ps at FF).
2. ``global_route -start_incremental``, then setup and hold repair (hold margin 5 ps, see run
   "Hold margin from global-route estimates").
3. Only new and resized cells are legalised. Every other placed cell is locked around
   ``detailed_placement``.
4. ``odb::dbWire_destroy`` on every net whose pins changed or moved, then
   ``global_route -end_incremental``. A touched net left without guides stops the stage.
5. ``detailed_route``. If it stops with DRT-1231, the pin is read from the router's log, its
   net's wires are removed and the router runs again, up to three times.
6. A net with two or more pins and no wires stops the stage.

The round runs on the routed database before fill (``5_route.odb`` to ``5_3_eco.odb``), and
fill follows as before. A round that changes nothing writes the routed design back without routing. The
make rule runs it under ``flock --nonblock``, so a second copy in the same build folder exits at
once with code 75 (seen while the test below ran).

Test on the routed design of ``925e97b``
-----------------------------------------

The first run of the new stage, alone on the routed database of ``925e97b`` at a 10 ps hold
margin and four threads, added 614 cells, removed the wires of 1,225 nets, and gave every one
of them guides. The detailed router then stopped in its second optimisation iteration, about
40 minutes in:

::

    [ERROR DRT-1231] Pin u_emitter.g_port\[32\].entry\[0\]\[0\]$_DFFE_PP_/SE does not have access point

The catch in that version did not see the pin in the error text, so the stage stopped. It now
reads the pin from the log.

The second run, with the sign-off margin of 5 ps, added 107 cells and removed the wires of 214
nets. The router stopped on the same pin, and the stage removed the wires of its net
(``net13847``, a branch of the scan-enable tree) and routed again:

::

    eco: detailed routing stopped on 1 pins without access, routing net13847 again
    [INFO DRT-0199]   Number of violations = 640.
    eco: 640 detailed-route violations, 0 antenna violations
    Error: eco.tcl, 156 eco: 0 nets without wires (), 640 routing violations

No net was left open, but 640 spacing markers (635 metal spacing on M1 and M2) stayed through
all 64 iterations. Every one involves a clock net, a tree buffer's or a clock gate's output, and
415 of them lie against a rail. Those nets carry the tree's double-spacing rule, which the
first route had met or accepted there (it ended with no marker), and the round's routing never
cleared them. The stage now takes the clock nets' non-default rules off before its routing, as the
earlier round did.

Round on the closing run's design
---------------------------------

On a copy of the routed database of run "Closing run with the 20 ps hold margin", the stage of
``1c37824`` (slew repair first, clock nets' spacing rule taken off) buffered the two pins that
lay within 2% of the slew limit, routed the four touched nets with no marker and no DRT-1231,
and took 19 minutes on six threads. Fill and the GDS followed under ``make gds``, and
``signoff run signoff/ecs.toml --only lvs,parasitics,slack,electrical,routing,drc`` on the
result passed every check it ran:

::

    PASS  lvs          7 of 7 items passed, 208 s
    PASS  electrical   19 of 19 items passed, 361 s
    PASS  parasitics   3 of 3 items passed, 364 s
    PASS  slack        36 of 36 items passed, 364 s
    PASS  routing      7 of 7 items passed, 889 s
    PASS  drc          3 of 3 items passed, 1826 s
    figures: wire_length_um=5.8917e+05 period_ns=1.176 setup_slack_ns=0.001296 hold_slack_ns=0.00973
    SIGNOFF PARTIAL ecs (not signed off): 6 passed; not run: ...

Setup at SS moved from +1.32 to +1.30 ps and hold from +9.75 to +9.73 ps.

The DRT-1231 path was exercised only on the design of ``925e97b``, and the spacing-rule
removal only on this design, with four touched nets. Neither has been seen in a whole
``make signoff`` yet.
