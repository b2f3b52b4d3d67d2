Hold margin from global-route estimates
=======================================

The repairs at the clock tree and at global route ran with a hold margin of 0 ps, kept from the
tree in which the SRAM clock pins still sat on late leaves. With each SRAM clock pin on a buffer
of its own (skew 55 ps, clock-pin slew 49 ps in run "Routed pass of the RTL after the second
review"), that reason is gone, and a margin of 0 leaves no room for the difference between the
global-route estimate and the extracted wires. Sign-off of that run found hold misses of 6.7 ps
at SS and 5.9 ps at FF, all on endpoints that the global-route repair had passed.

Measurement
-----------

The difference was measured endpoint by endpoint on the databases of ``925e97b``, at ``ffc8d00``.
``scripts/hold_estimates.tcl`` read the global-routed database (``5_1_grt.odb``), estimated
global-route parasitics and reported the hold slack of every endpoint at the slow and fast
corners. ``signoff run signoff/ecs.toml --only parasitics,slack`` ran on the filled database of
the same run, and repeated its figures (hold -6.7 ps at SS on 6 endpoints, -5.9 ps at FF on 18,
setup +6.0 ps). ``scripts/compare_hold.py`` set the two side by side for the functional mode:

::

    compare_hold: SS: estimate minus sign-off over all: mean 3.2 ps, 99th percentile 23.3 ps, max 49.7 ps, min -40.1 ps
    compare_hold: SS: over the 356 endpoints within 30 ps: mean 3.9 ps, 99th percentile 17.5 ps, max 20.8 ps
    compare_hold: SS:   u_wheel.u_map.gen_group[29].gen_slot[18].fill[1]$_DFF_P_/SI sign-off -6.7 ps, estimate 8.9 ps
    compare_hold: FF: estimate minus sign-off over all: mean 1.3 ps, 99th percentile 13.6 ps, max 25.9 ps, min -27.2 ps
    compare_hold: FF: over the 10007 endpoints within 30 ps: mean 0.6 ps, 99th percentile 6.8 ps, max 15.5 ps
    compare_hold: FF:   u_wheel.u_map.gen_group[29].gen_slot[18].fill[1]$_DFF_P_/SI sign-off -5.9 ps, estimate 3.8 ps

Every endpoint that fails at sign-off passed on the estimate, which lay 10.0 to 17.5 ps above
sign-off's slack on those endpoints at SS and 1.7 to 9.9 ps at FF. The largest excess on an endpoint near zero was 20.8 ps at
SS and 15.5 ps at FF. The hold margin of both repairs is therefore 20 ps, at both corners, since
``repair_timing`` takes one margin for all scenes. On the same estimate, 53 endpoints lay below
20 ps at SS and 6,646 at FF, of which 6,109 are scan-in pins, so the margin costs mainly delay
cells on shift paths.

The same comparison with the flow's own extraction of the routed database
(``flow/extract.tcl``, read at both corners) gave sign-off's hold figures exactly (-6.7 ps,
TNS -22.5 ps at SS; -5.9 ps, TNS -32.9 ps at FF), so the ECO round on the routed database
(``flow/eco.tcl``) needs a margin only for the nets that it routes again: 5 ps.

Scan-in delay cells
-------------------

``flow/cts_hold.tcl`` puts an HB4 delay cell on each scan-in pin below the margin before the
general repair, up to three cells deep. Shift paths run from QN straight to the next flop's
SI, and chain neighbours sit on different clock leaves, so at FF over a thousand of them miss by
up to the skew after the tree. These cells serve shift-path hold, not a worked-around skew. The
stage now inserts them only below the hold margin (it used 5 ps before). Left to
``repair_timing`` alone, on the tree of ``925e97b`` at a 15 ps margin, the repair had placed
1,617 buffers after 1,850 iterations in over six minutes, with TNS still at -571 ps and the
worst endpoint (a bank row register's SI) stuck at -32.4 ps, and was stopped. The count that the
new margin needs is in the record of the run that follows.

Not checked
-----------

The shift mode was not compared separately: its hold paths are the same scan-in pins, timed at
the same clock edges in the same tree. TT was not estimated, because the flow repairs at SS
and FF only.
