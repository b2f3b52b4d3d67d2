Release 1.1 layout ECO: placement, routing and the patch's setup
=================================================================

This record covers the layout part of release 1.1 (the per-port scale on the weight step,
specification, section "Port scale") as an ECO on the routed database of release 1.0.1. The
function checks of the patched copy, its bench figures and the model are in the README's section
"Release 1.1" and were not rerun here. No sign-off of ``ecs_eco1`` ran: the ECO did not reach a
final database that meets setup, and the section "Where 1.1 stands" gives what remains.

The 1.0 database
----------------

``make views THREADS=8`` in the working tree of ``bb31973`` (its ``rtl/``, ``flow/`` with
``flow/eco.tcl`` in its default path, ``scripts/`` and ``design.json`` are those of ``055048d``
in effect) rebuilt release 1.0.1 on this machine from an empty build folder in 113 minutes (11:31 to
13:24, with the placement comparison below sharing the machine).
It repeated the release run: detailed routing with 829,696 vias and 0 violations, the ECO round
with 2 new cells and 4 nets routed again from ``+1.3`` ps setup at SS and ``+19.7`` / ``+9.7`` ps
hold at SS and FF, and the LEF abstract and both constraint files byte for byte equal to
``views/``. The Liberty models differ from the committed ones in the fifth significant digit of
a few values (``215.32433`` against ``215.32530`` ps), as in the release 1.0.1 builds. This
database (``build/ecs/5_3_eco.odb``, before fill) is the start of every ECO run below; the
runs used copies of it in build folders of their own.

Release 1.0.1 from a clean clone
--------------------------------

A clone of ``5114dbc``, moved to ``e3f4a90`` after global placement and to ``2d24406`` after global
routing (only ``eco/`` files changed between these commits, so no 1.0 stage ran again for the
moves), built 1.0.1 and ran ``make release RELEASE_CONFIGS=ecs RELEASE_DEPS= RELEASE_CHECKS=
THREADS=8``, the release of 1.0.1 alone at design commit ``055048d``. Sign-off:

::

    SIGNOFF PASS ecs: 30 passed; not applicable: frozen, antenna, levels, faults

with setup +1.257 ps at SS, hold +19.39, +15.37 and +9.73 ps at SS, TT and FF, 79,128 placed
cells, 589,168 um of wire, 106.6 mW and an IR drop of 2.64%, as in the release 1.0.1 builds.
The ECO round of ``801d558`` (routing passes in sessions of their own) ran in this whole
``make release`` for the first time, with one pass: 2 new cells and 4 nets routed again.
The own checks then passed: the unit tests, the scan test of all nine chains (0 mismatches), the
SLVT share (7.41% of 79,128 cells against 35%) and the floorplan check, and make ended with
status 0.

The patch
---------

``eco/eco1/layout/ecs_eco1_patch.sv`` synthesised with 1.0's cells and settings
(``synth_patch.tcl``) gives 5,561 gates and 399 registers, 641.4 um2, and
``patch_netlist.py`` writes 47 moved D pins and 50 scan insertion points. The gates are the
per-port scale counters beside the emitter's port state (48 ports), the P2 scaled step
(configuration select of the eight banks, the port-scale lookup, the product and the shift into
``u_pipe.p3_step``), the P3 grant with the scaled step and the final selects of the insert time,
the finish time and the backoff.

Placing the new cells
---------------------

The round first placed each new cell at the mean of the cells it connects to and legalised the
new cells alone beside the fixed 1.0 cells. On the routed database a global route of every net
then ended with 21,938 overflow after two iterations, and the incremental global route of the
round, which takes the routed wires as blockages, had not ended after an hour (runs on the
same kind of database before ``e28e4e3``, not kept).
To see why, the patch was applied to 1.0.1's placed database (``detail_place.odb``) with two
placements of the new cells, and every net was routed globally with ``flow/route.tcl``'s layer
adjustments and ten extra iterations (``eco/eco1/layout/probes/place_compare.tcl``):

.. list-table::
   :header-rows: 1

   * - Placed database
     - Patch nets, half-perimeter
     - All signal nets, half-perimeter
     - Largest legalisation move
     - Global route: demand, wire, overflow
   * - 1.0.1, no patch
     -
     - 519,727 um
     -
     - 960,963, 683,793 um, 0
   * - patch at the mean places
     - 184,468 um
     - 687,844 um
     - 25 um
     - 1,542,629, 1,073,547 um, 7,319
   * - patch spread by global placement around the fixed 1.0 cells
     - 89,974 um
     - 593,350 um
     - 3 um
     - 1,129,997, 797,980 um, 0

The mean places stacked most of the 5,960 cells on a few spots between x = 80 and 160 um and
y = 80 and 140 um, and legalisation spread them along the rows, which doubled the patch's wire.
``e28e4e3`` spreads the new cells with ``global_placement`` from the mean places, with every
1.0 cell fixed (FIRM), and then legalises them as before. On the routed database the round's
incremental global route of the 7,674 touched nets then ended within the round (345 s for the
whole round), and ``055048d`` takes the whole-design reroute (``ECO_ROUTE_ALL``) out of
``flow/eco.tcl`` again, since it was not needed and never ran to the end.

Routing the patch
-----------------

The round of ``e28e4e3`` (run "routed patch" below) on the 1.0.1 database:

::

    eco1: 5960 cells added, 50 scan insertion points
    eco1: new cells spread by global placement around 79128 fixed cells
    eco1: new cells legalised, largest move 12.0 um
    [INFO RSZ-0038] Inserted 25 buffers in 18 nets.
    [INFO RSZ-0094] Found 48 endpoints with setup violations.
        final |       0 |      67 |        0 |      2 |    12 |    +0.0% |    0.616 | ...
    [INFO RSZ-0032] Inserted 1 hold buffers.
    eco: 6031 new or resized cells, the new ones legalised with 2 free sites on each side
    eco: 7674 nets to route again
    [INFO DRT-0199]   Number of violations = 22310.
    [INFO DRT-0199]   Number of violations = 4867.
    [ERROR DRT-1231] Pin u_emitter.g_port\[29\].timer\[5\]$_DFF_P_/SI does not have access point
    eco: pin u_emitter.g_port\[29\].timer\[5\]$_DFF_P_/SI has no access point, legalising eco1_cell_2545 eco1_cell_2570 with 5 free sites
    eco: pass 1 ends: access
    eco: routing pass 2 from build/eco1/layout/5_2_eco_pass1.odb
    [INFO DRT-0199]   Number of violations = 35894.
    ...
    eco: pass 2, 0 detailed-route violations
    eco: 0 nets without wires
    eco: 85116 logic cells, 7089 SLVT (8.3%)
    eco: pass 2 ends: done

This is the first time the round's DRT-1231 handling was seen to act: the router stopped on a
scan-in pin of a 1.0 register beside two new cells in its second iteration, the round moved the
two cells (at most 1.7 um) with five free sites each and routed again in a new session, which
ended clean. The first pass took 983 s and the second about 20 minutes, since the second
routed the 7,674 nets from their global routes again. Of the 1.0 cells, 43 were resized by the
repairs and 7 of those moved by up to 0.65 um to fit (``_093453_``, ``_093560_``, ``_093619_``,
``_093622_``, ``_093701_``, ``place8049``, ``place8315``), which ``[frozen]``'s ``placement``
would list. The scan chains that the round wrote have 1,258, 1,258, 1,259, 1,258, 1,296, 1,372,
1,410, 1,355 and 249 flops (chains 0 to 8; 1.0: 1,258 or 1,259 and 249); the 399 new registers
sit after 50 registers of the emitter and P3 on chains 4 to 7. The file's headers came out as
Tcl lists (``{scan_in[4]}``), which the scan test's reader refuses; ``c979edd`` writes them as
text.

.. image:: ../doc/eco1_layout.png

The picture is the routed run's database after its round (``5_3_eco.odb``, before fill), with
the round's 5,988 new cells (the patch and its repair buffers, from ``5_2_eco.cells``)
highlighted. It was written by ``eco/eco1/layout/picture.tcl`` in OpenROAD's GUI, the commands of
``make eco1-picture`` pointed at that database, and reduced with ImageMagick; signal and supply
nets are hidden. The patch gathers between the emitter's port logic on the east side and P3 in
the middle, at about x = 95 to 150 um and y = 75 to 155 um.

The patch's setup
-----------------

The extraction of the routed patch (``5_3_eco.spef``) gave, before any further repair:

::

    eco: before: slow setup WNS -508.6 ps TNS -44714.7 ps, hold WNS 16.7 ps TNS 0.0 ps
    eco: before: fast setup WNS 121.8 ps TNS 0.0 ps, hold WNS 7.3 ps TNS 0.0 ps

The round's repairs had timed the placed patch at +0.6 ps because the extraction that
``flow/eco.tcl`` reads has no parasitics for new nets: the patch's nets were timed without
wires. The worst path (``eco/eco1/layout/report_patch.tcl`` on the routed database and its
extraction) runs from ``u_pipe.p2_bank[0]`` (clock pin at 336.6 ps) through a tree of the
patch's own fanout buffers (``BUFx4f``, ``BUFx3``, ``BUFx2`` driving 45 to 56 fF at slews of
155 to 290 ps), the configuration select of the eight banks (``AO21x1`` cells driving 15.5 and
17.7 fF, 318 and 190 ps), then 25 cells of the product and shift, to ``u_pipe.p3_step[3]``:
arrival 1,943.1 ps against 1,434.5 ps required.

``report_patch.tcl`` at ``12521f5`` gave the same figures on that database and extraction
(``report_patch: slow setup on 446 patched endpoints, worst -508.6 ps at
u_pipe.p3_step[3]$_SDFF_PP0_/D``; hold +80.6 ps at SS on those endpoints), and with an edit record
naming a register that the database lacks it stopped with ``report_patch: register
u_pipe.no_such_register[0] not in the database`` and status 1.

Three repairs of that were tried:

.. list-table::
   :header-rows: 1

   * - Run
     - Timing basis of the repair
     - Setup at SS before, after the repair (by the repair's own timing)
     - Cells changed
     - Outcome
   * - second repair round on the routed patch (``flow/eco.tcl`` without the patch, on
       ``5_3_eco.spef``)
     - the routed extraction; the repair's own new nets without wires
     - -508.6 ps, 308 endpoints; -159.2 ps, 26 endpoints
     - 895 resized (271 up, 624 threshold swaps), 19 cloned, 90 pin swaps; 2,468 nets to route
     - stopped before its routing: not closed by its own estimate
   * - round with the repairs on placement estimates of every net (``2d24406``)
     - ``estimate_parasitics -placement`` after the patch is placed
     - -319.6 ps, 322 endpoints (after 471 buffers in 198 nets for slew, fanout and
       capacitance); -132.5 ps at its 480th iteration
     - 277 resized, 97 buffers, 5 cloned, 65 pin swaps by then
     - the round stopped: ``[ERROR GRT-0703] No segment was found in the routing that connects
       to the pin position`` inside ``repair_timing``, from the incremental global route that
       the round keeps open
   * - the same repairs outside the round (``eco/eco1/layout/probes/repair_estimated.tcl``: the
       patch, its placement and
       ``estimate_parasitics -placement``, then ``repair_design`` and ``repair_timing -setup``
       as in ``flow/eco.tcl``, without the incremental global route), SS corner only
     - placement estimates
     - -421.9 ps as placed; -319.6 ps after 470 buffers and 36 resized cells for slew, fanout
       and capacitance; -122.4 ps (TNS -1.67 ns) after ``repair_timing``
     - 683 resized (199 up, 484 threshold swaps), 165 buffers inserted and 5 removed, 6 cloned,
       101 pin swaps
     - ran to the end: 14 endpoints fail, all of them ``u_pipe.p3_step``

The last run shows that sizing and buffering cannot carry the patch: every other endpoint of the
design meets setup on the estimates, and the 14 bits of the P2 scaled step miss by up to
122.4 ps. Its worst path (``u_pipe.p3_step[7]``, times in ps):

::

    445.6  clock at u_pipe.g_bank[0].u_bank.u_config.u_ram/clk (fakeram7_256x32)
    685.4  rd_out[25], 239.8 ps of macro access
    940.6  configuration select of the eight banks and its fanout buffers
    1554.2 the port-scale lookup, the product and the shift, 26 cells, at p3_step[7]/D
    1431.8 required: clock at 1497.4 less 35.0 uncertainty and 30.6 setup
    -122.4 slack

The configuration macros sit at the die's west and east edges, so their clock arrives 124 ps
after that of ``u_pipe.p3_step`` (445.6 against 321.4 ps), and the macro's access takes another
240 ps, before the select, the lookup from the emitter's 48 port registers and the product
start. The same path limited a probe build of the patched RTL through 1.0's whole flow (the
RTL patch applied to ``0b01e99``, stopped after the clock tree's hold repair, not kept):
-33.9 ps at placement (14 endpoints, all ``u_pipe.p3_step``) and -117.0 ps, TNS -2.2 ns,
after the clock tree.

Useful skew was tried on the database of the last run (``eco/eco1/layout/probes/p3_step_skew.tcl``): the 14
``u_pipe.p3_step`` registers moved behind a chain of delay cells on their leaf clock net, timed
on placement estimates, one corner a session:

.. list-table::
   :header-rows: 1

   * - Chain on the clock of ``u_pipe.p3_step``
     - Clock at the registers, SS
     - Setup into ``p3_step`` (SS)
     - Setup out of ``p3_step`` (SS, worst ``u_pipe.ins_time[19]``)
     - Hold into ``p3_step`` (SS, FF)
   * - none
     - 321.4 ps
     - -122.4 ps
     - +161.7 ps
     - +161.4 ps, not read
   * - ``HB3xp67``, ``BUFx4f``
     - 468.7 ps
     - -42.5 ps
     - +66.4 ps
     - +68.5 ps, +30.7 ps
   * - ``HB4xp67``, ``BUFx4f``
     - 487.8 ps
     - -25.5 ps
     - +47.2 ps
     - +49.3 ps, +21.1 ps
   * - ``HB4xp67``, ``HB4xp67``, ``BUFx4f``
     - 570.7 ps
     - +47.4 ps
     - -38.8 ps
     - -38.2 ps, -21.2 ps

The two cycles on either side of ``u_pipe.p3_step`` share about 10 to 20 ps of slack at SS on
these estimates: a delay between the third and fourth rows would leave roughly +8 ps into and out
of the registers and a few picoseconds of hold at FF, before routing, which has so far cost the
patch tens of picoseconds against placement estimates. That is not a closure that the round can
keep, and the skew would add clock cells that ``[frozen]``'s ``clock_tree`` would have to list.

Where 1.1 stands
----------------

The ECO routes (attempt 2) but cannot meet setup on the patched endpoints by sizing and
buffering (attempt 3, and the repairs on the routed extraction); the first placement of the patch
did not route at all (attempt 1, at the mean places). The cause is in the RTL patch, not in the
layout: its P2 scaled step puts the configuration select of the eight banks, the 48-port scale
lookup, the product and the shift into the one cycle after a configuration macro's access, and a
build of the patched RTL on 1.0's floorplan misses at the same registers. Closing 1.1 needs that
step split or moved in ``eco/eco1/rtl.patch`` (with its model, bench and mutant figures run again
on the new RTL), then the layout patch written again from it. Two faults of the round also need
mending before a final run:

- The round's repairs timed the patch's nets without wires, so the round reported +0.6 ps for a
  patch that routed at -508.6 ps. ``2d24406`` timed them on placement estimates, but inside the
  round that stopped ``repair_timing`` with ``[ERROR GRT-0703] No segment was found in the routing
  that connects to the pin position`` after 480 iterations, from the incremental global route
  that the round opens before the patch. With ``global_placement -timing_driven`` for the new
  cells in the same round, the resizer stopped earlier with ``[ERROR RSZ-0074] Failed to build
  tree from global routes for pin 'place7403/Y'``. Outside the round the same repairs run to the
  end. ``421d79e`` mends it (run "round with the hook's repairs" below): the hook closes the
  incremental route, applies and repairs the patch on placement estimates (setup -132.7 ps at SS,
  14 endpoints, all ``u_pipe.p3_step``; hold +8.9 ps), opens the route again and makes each of
  the 8,464 changed nets again under its name, since a first try that only reconnected their pins
  left 3,119 of them without guides (``eco: 3119 nets to route have no global route, for example
  eco1_net_1452 ...``: nets made while the route was closed stay unknown to it). Every cell and
  net is held through the round's own repairs, which changed nothing; after the route was opened
  again their timing saw no setup violation and 14 hold violations down to -31.1 ps at
  ``u_pipe.scale_raise``, against the hook's +8.9 ps, so the timing basis after the reopening is
  not the estimates', and which it is was not found. The round then ended with all 8,464 nets
  globally routed (1,865 s, of which about 15 minutes of repairs).
- The repairs resize and move 1.0 cells: 43 resized and 7 moved in the routed run's round, 683
  resized in the estimated repairs. ``[frozen]`` keeps ``placement``, so moved 1.0 cells must be
  listed or kept in place.

- ``make eco1-own-checks`` runs the floorplan check on the patched layout, whose rule "core chains
  balanced within 2 flops" the routed run's chains (1,258 to 1,410 flops) would fail: the patch
  puts its 399 registers behind emitter and P3 registers of chains 4 to 7 only. The new registers
  need to be spread over the eight core chains, or the rule stated for 1.1 with its reason.
  This was found by reading the check, not by running it.

No ``signoff run signoff/ecs_eco1.toml`` ran on a layout, so ``[frozen]``, ``equiv``, the 1.1
views, the scan test of the new chains and the layout picture of the patched design do not
exist yet. The scan chain, DRT-1231 and placement figures above come from the routed run's
database, which is in a build folder outside the repository and not committed.

Runs
----

All runs started from the 1.0.1 database of the first section, with eight threads for routing:

- "placement comparison": ``e28e4e3``'s ``apply_patch.tcl`` with and without its global
  placement, on ``detail_place.odb``, ``probes/place_compare.tcl``, two threads each.
- "routed patch": a work tree of ``e28e4e3`` with ``ECO_ROUTE_ALL`` off in ``eco/eco1.mk``,
  equal in effect to ``055048d`` before the scan-file fix: ``make build/eco1/layout/5_3_eco.odb``,
  then the second repair round of ``eco/eco1.mk``, stopped before its routing.
- "estimated repairs in the round": ``2d24406``'s ``apply_patch.tcl`` and ``eco/eco1.mk`` on the
  same tree, ``make eco1-views``, stopped by GRT-0703; a copy with timing-driven placement of the
  new cells, stopped by RSZ-0074.
- "estimated repairs outside the round" and the skew table: ``probes/repair_estimated.tcl`` and
  ``probes/p3_step_skew.tcl`` on that tree's patch,
  four and two threads.
- "round with the hook's repairs": ``421d79e``'s ``apply_patch.tcl``, ``release_hold.tcl`` and
  ``eco/eco1.mk`` on the same tree, ``make build/eco1/layout/5_3_eco.odb``. Its first routing
  pass stopped on DRT-1231 at the same pin as the routed run's, after iterations at 24,233 and
  4,961 markers (876 s); its second pass was at 7,056 markers after three iterations when it was
  stopped to free the machine, so its routed timing was not measured.
