Release 1.0.1: repeatable rebuild and a convergent ECO round
=============================================================

Release 1.0 was signed off on one build. A ``make signoff`` from a clean clone of ``9a89abb``
(whose ``rtl/``, ``flow/``, ``scripts/``, ``tb/``, ``signoff/`` and ``design.json`` equal those of
``ee482f4``), on another machine of the same kind with the Makefile's defaults and an empty HOME,
repeated the release run through global route figure for figure but routed differently in detail:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run, ``ee482f4``
     - Rebuild on the other machine
   * - Detailed-route wire length, vias
     - 589,211 um, 829,696
     - 589,225 um, 829,383
   * - ECO round, slack before it (SS setup, SS hold, FF hold)
     - +1.3, +19.7, +9.7 ps
     - +0.2, +19.4, +6.8 ps
   * - ECO round's repairs
     - 2 slew buffers, 4 nets routed again
     - 3 slew buffers, 6 nets routed again

That round stopped once with
``[ERROR DRT-1231] Pin u_pipe.g_bank\[4\].u_bank.read_data\[95\]$_SDFF_PP0_/SE does not have access point``,
destroyed the wires of the pin's net (``net14024``, a scan-enable buffer's net with 27 loads) and
routed again. That pass began at 77 violations, fell to 9 in its second iteration and stayed at 9
through iteration 64: five M2 shorts of the new buffer's output net ``net23872`` along
y = 114.70 um, an M6 short and two corner spacings. ``flow/eco.tcl`` then stopped the make after
203 minutes, and no sign-off ran.

Detailed routing on this machine
--------------------------------

The global-route database of the release run (``5_1_grt.odb`` of the clean clone of ``ee482f4``)
was routed in detail again with ``flow/route.tcl`` of that commit, eight threads as the Makefile
pins them, twice (routing runs 1 and 2), and the results were compared with
``scripts/compare_routes.py``, which writes each database's DEF and compares components and nets
statement by statement.

Both runs gave the release run's routing exactly: every component and every net's DEF statement
equal, 589,211 um of signal wire and 829,696 vias, 0 markers, and the same violation count after
every iteration of the router's log (25,449 after the first, 0 after the last):

::

    compare_routes: cells differing or missing 0, cells added 0
    compare_routes: nets 79512 and 79512, 0 in one only, 0 routed differently
    compare_routes: signal wire length in DEF units 589211213 and 589211213, via statements 829696 and 829696
    compare_routes: same routing

(Run 1 against run 2; run 2 against the release run's ``5_route.odb`` gave the same four lines.) Detailed
routing therefore repeats on this machine at the pinned eight threads, across sessions and with
other runs beside it. The cause of the other machine's difference was not found: thread count,
``FLOW_THREADS`` and ``BACKEND_THREADS`` are pinned by the Makefile on both, memory and CPU time are
unlimited here, and global routing, whose inputs come from the same floating-point placement,
matched there figure for figure. What is left are properties of that machine that could not be
read here, such as its processor model, whose instruction-set extensions the libraries that
OpenROAD loads may choose code by. The layout therefore repeats only on a machine like this one,
and the flow is built to close on any routing that the router gives: the ECO round below
converges on its own, and sign-off's ``rebuilt`` and ``record`` checks allow a Liberty figure 1%
and a slack 2% of the period from the committed ones.

The machine: 15 cores of an Intel Xeon (family 6, model 207, AVX-512 with FP16), 47 GB, Debian 13,
OpenROAD 26Q2, no limit on memory or CPU time (``ulimit -a``). Run 1 was first killed by the kernel
when four routing sessions of about 14 GB each were started side by side (``Out of memory: Killed
process ... (openroad.bin)``); it was started again alone.

ECO round
---------

The round was rewritten so that it closes on whatever the router gives. This is the round of
``054e0c7``, which the release builds below ran; since ``801d558`` its routing passes run in sessions
of their own (see "Routing passes in sessions of their own").


- New cells are legalised with two free sites on each side (``ECO_PADDING``), so that they do not
  abut an old cell. Resized cells keep their place.
- When the router stops with DRT-1231, the new cells within 2 um of the pin (in its row and the
  rows beside it) are legalised again with five free sites, their nets get new global routes and
  the router runs again. Only when no new cell is near is the pin's own net routed again, with its
  wires removed and a new global route, so that no net is left half routed. At most three such
  moves are made.
- When routing ends with markers, every signal net named in them gets a new global route
  (``grt::add_net_to_route`` between ``global_route -start_incremental`` and ``-end_incremental``)
  and is routed again, at most three times (``ECO_MARKER_ROUNDS``). The round fails if markers or
  unrouted nets remain.
- The clock nets' non-default rules are still taken off before the round's routing, on every clock
  net, because the earlier round that kept them ended with 640 markers on 165 clock nets while it
  had touched 214 nets, most of them the hold buffers' data nets. The reason is now in the script.

The round was run on the release run's routed database of ``ee482f4`` (with its own extraction),
each time in a session of its own:

.. list-table::
   :header-rows: 1

   * - Case
     - Settings
     - Result
   * - The round as ``make`` runs it
     - defaults (two free sites, three marker rounds)
     - 2 slew buffers, 4 nets routed again; 54 markers after the first iteration, 0 at the end;
       0 nets without wires
   * - Marker rounds
     - ``ECO_ROUTE_ITERATIONS=0``: the first routing pass stops after its first iteration
     - does not converge: the 54 markers of the first pass stay, see below
   * - Markers left
     - ``ECO_ROUTE_ITERATIONS=0 ECO_MARKER_ROUNDS=0``
     - the round fails: ``Error: eco.tcl, 291 eco: 0 nets without wires (), 54 routing violations``

::

    [INFO DRT-0199]   Number of violations = 54.
    eco: 54 routing violations, round 1 of 3 routes 19 nets again: _005162_ _005345_ _005438_ _016633_ _047614_ _064370_ net11264 net11271 net11293 net12185
    [INFO DRT-0199]   Number of violations = 152.
    [INFO DRT-0199]   Number of violations = 54.
    ... (54 after each of the remaining iterations)
    eco: 54 routing violations, round 2 of 3 routes 19 nets again: _005162_ _005345_ _005438_ _016633_ _047614_ _064370_ net11264 net11271 net11293 net12185

The marker rounds do not converge. The 54 markers after the cut first pass (22 shorts, 12
end-of-line keep-outs, 9 cut spacings, 5 corner spacings and others) are the same 54, at the same
places, after the first round's 64 iterations: most of them lie between the two new buffers'
output nets (``net23870``, ``net23871``) and their neighbours, among them four M4 shorts of
``net23871`` with ``net12493`` along y = 114.34 um from x = 119.6 to 127.8 um. In the round as
``make`` runs it, the same 54 markers of the first iteration are gone after the second. This is
the rebuild's failure on the other machine again: there, too, a second ``detailed_route`` in the
same session (after DRT-1231) stayed at 9 markers for 64 iterations, mostly shorts of a new
buffer's output net along one row, while every first call has converged. Every routing pass of
the round after the first therefore needs a session of its own, which the round does not have
yet; it is listed as open.

Routing passes in sessions of their own
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``801d558`` (with ``461e0b1``, which lets a pass make its reports folder) splits the round: ``flow/eco.tcl`` repairs, legalises, routes globally and writes the
database with the names of its new cells; ``flow/eco_passes.sh`` then runs ``flow/eco_route.tcl``,
one detailed-routing pass per OpenROAD session, up to ``ECO_MARKER_ROUNDS + 1`` passes. A pass
that ends with markers leaves them, with their wires, to the next session (the marker nets
no longer get new global routes); a pass that stops on DRT-1231 (after moving the new cells near the pin, or giving
the pin's net a new global route) or that repairs antennas writes its database and leaves the
routing to the next session; the round fails when the last pass is not clean. The same test, with
the first pass cut to one iteration, on the release run's routed database:

::

    eco: pass 1, 54 detailed-route violations
    eco: pass 1 ends: markers 54
    eco: routing pass 2 from .../5_2_eco_pass1.odb
    [INFO DRT-0199]   Number of violations = 54.
    [INFO DRT-0199]   Number of violations = 0.
    eco: pass 2, 0 detailed-route violations
    eco: 0 nets without wires
    eco: pass 2 ends: done

The second session cleared in one iteration the 54 markers that a second call in the first
session had kept through 64, as the first call of the round as ``make`` runs it does. With one
pass allowed the round fails (``eco: pass 1 ends: markers 54``, then
``eco: markers 54 after 1 routing passes`` and exit status 1). The release builds above ran ``054e0c7``'s round,
whose first pass was clean; the round of ``801d558`` has not yet run in a whole ``make release``.

A first test of the marker rounds had let the router keep the first pass's cut of iterations in
its later calls, which ran one iteration each; ``f737d60`` gives the later passes 64 iterations
again.

The DRT-1231 handling was not seen to act. A scripted case was sought that places a new buffer
beside a cell so that the router stops with DRT-1231: on a scratch design with the stack's LEFs
and tracks, 84 placements (BUFx2, BUFx3, BUFx4 and HB1 to HB4 of the SL flavour and BUFx2 of R, on
either side of the SDFHx1 flop, 0 to 2 sites away, R0 and MY) left no pin without an access
point in pin access; routed with the round's steps, these, 149 other masters abutting the flop
on either side and 28 offsets in the flipped row below all routed with no DRT-1231. On the routed
design, a BUFx2 in the free sites under the flop named in the rebuild's error did not stop the
router either. The SE pin of SDFHx1 has 31 access points, computed once for each master and
orientation, and in this build the message stands beside the router's set-up of a net's
terminals, not in pin access, so it probably depends on the old net's wiring where the new cell
lands, which the rebuild on the other machine had and this machine does not. The case is a miss;
the handling stays, and the rounds above are what was shown.

Other changes
-------------

- The ECO round's settings (``ECO_HOLD_MARGIN``, ``ECO_PADDING``, ``ECO_MARKER_ROUNDS``,
  ``ECO_EDIT_TCL``, ``ECO_ROUTE_ITERATIONS``) have a stamp of their own, so a new value reruns only
  the round. The hold margin had been in the clock tree's stamp.
- ``flow/extract.tcl`` reads the cut resistances from the platform's RC set-up (``set_layer_rc -via``,
  in kilohms) instead of a typed copy, and fails unless it finds V1 to V6; with a copy of the set-up
  that lacks V6 it stopped with ``extract: 5 cut resistances in .../setRC_noV6.tcl, expected V1 to
  V6``. The views now extract the final database once (``build/ecs/views/ecs_top.spef``), and both
  models are written from that file; before, the SS and FF sessions each extracted it.
- ``make release`` builds everything and runs ``signoff run --release`` on each configuration of
  ``RELEASE_CONFIGS`` and the own checks. ``make record`` writes ``runs/signoff.csv`` in a run of its
  own, since sign-off takes ``--release`` and ``--record`` only apart.
- The committed views were handed off again for design commit ``809ba7d`` from the final database
  of the release run of ``ee482f4`` (commit ``e915206``).

Release builds
--------------

``make release THREADS=8`` ran in two clones of ``e915206`` side by side (builds A and B), each
with an empty HOME and nothing changed in its work tree. Both repeated the release run of
``ee482f4`` through detailed routing exactly: the same global-route figures, and detailed routing
equal to it net for net.

::

    route: global, after repair: slow setup WNS -43.2 ps TNS -43.2 ps, hold WNS 27.4 ps TNS 0.0 ps
    route: global, after repair: fast setup WNS 359.3 ps TNS 0.0 ps, hold WNS 20.0 ps TNS 0.0 ps
    eco: before: slow setup WNS 1.3 ps TNS 0.0 ps, hold WNS 19.7 ps TNS 0.0 ps
    eco: before: fast setup WNS 383.8 ps TNS 0.0 ps, hold WNS 9.7 ps TNS 0.0 ps
    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
    eco: 2 new or resized cells, the new ones legalised with 2 free sites on each side
    eco: 4 nets to route again
    [INFO DRT-0199]   Number of violations = 54.
    [INFO DRT-0199]   Number of violations = 0.
    eco: 0 detailed-route violations, 0 antenna violations
    eco: 0 nets without wires

Both then stopped at the SS model of the views:

::

    [INFO RCX-0137] Can't open file "build/ecs/views/ecs_top.spef" to write spef.
    extract: wrote build/ecs/views/ecs_top.spef
    Error: views.tcl, 83 cannot read file build/ecs/views/ecs_top.spef.

The new extraction of the final database ran before the views folder existed, and the extractor
only warned. ``c43e05f`` makes the folder first and has ``flow/extract.tcl`` fail when no file was
written; ``054e0c7`` renames the committed views for that design commit (their bodies are
unchanged). Both clones were moved to ``054e0c7`` and ``make release THREADS=8`` ran again, which
repeated only the stages whose inputs had changed: the extraction of the routed design, the ECO
round (its input SPEF carries a date), the views and sign-off. The ECO round gave the same lines
as above, and fill found its input unchanged.

Both builds gave SIGNOFF PASS with ``--release`` (30 checks; frozen, antenna, levels and faults not
applicable), and their final databases are equal component for component and net for net
(``compare_routes.py`` on both ``6_final.odb``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run, ``ee482f4``
     - Build A, ``054e0c7``
     - Build B, ``054e0c7``
   * - Setup slack at SS (ps)
     - +1.296
     - +1.257
     - +1.257
   * - Hold slack at SS, TT, FF (ps)
     - +19.33, +15.37, +9.73
     - +19.39, +15.37, +9.73
     - +19.39, +15.37, +9.73
   * - Signal wire after the ECO round (um), vias
     - 589,170, 829,781
     - 589,168, 829,753
     - 589,168, 829,753
   * - ECO round: cells added, nets routed again
     - 2, 4
     - 2, 4
     - 2, 4
   * - Power (mW), VSS drop
     - 106.57, 2.64%
     - 106.57, 2.64%
     - 106.57, 2.64%
   * - Worst slew at SS (limit 250 ps)
     -
     - 240.9 ps
     - 240.9 ps
   * - Cells placed, utilisation
     - 79,128, 56.44%
     - 79,128, 56.44%
     - 79,128, 56.44%
   * - rebuilt, record
     - 5 of 5, 16 of 16
     - 5 of 5, 16 of 16
     - 5 of 5, 16 of 16

The ECO round's two slew buffers now keep two free sites on each side, which moved them from the
places that the release run gave them, and setup changed by 0.04 ps; the worst setup path is the
same, from ``u_pipe.g_bank[0].u_bank.read_data[35]`` to ``u_pipe.ins_time[1]``.

Two clones made at ``054e0c7`` itself then ran ``make release THREADS=8`` from scratch (builds C
and D, side by side with other runs; both were paused for a while with SIGSTOP to keep the
machine's memory for CI and the ECO tests). Build C gave SIGNOFF PASS with ``--release`` and
passed the own checks (``release_build: exit 0 after 9716 s``), with every figure of the table
above equal to builds A and B, and its final database equal to build A's net for net
(``compare_routes.py``). Build D also gave SIGNOFF PASS with ``--release`` and passed the own checks
(``release_build: exit 0 after 12726 s``, with pauses), with the same figures and its final
database equal to build A's net for net.
