Release run
===========

``make signoff THREADS=8 SIGNOFF_ARGS="--release --record"`` ran from a clean clone of
``ee482f4``, the release candidate, with eight threads in every flow stage and nothing changed
in its work tree. Its committed views (``views/``) had been written by ``make handoff`` at
design commit ``1c37824`` from the final database of run "Closing run with the 20 ps hold
margin", before the ECO round buffered two slew pins.

The flow repeated that run's layout up to the ECO round, figure for figure:

::

    route: global, after repair: slow setup WNS -43.2 ps TNS -43.2 ps, hold WNS 27.4 ps TNS 0.0 ps
    route: global, after repair: fast setup WNS 359.3 ps TNS 0.0 ps, hold WNS 20.0 ps TNS 0.0 ps
    eco: before: slow setup WNS 1.3 ps TNS 0.0 ps, hold WNS 19.7 ps TNS 0.0 ps
    eco: before: fast setup WNS 383.8 ps TNS 0.0 ps, hold WNS 9.7 ps TNS 0.0 ps
    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
    eco: 2 new or resized cells
    eco: 4 nets to route again
    eco: 0 detailed-route violations, 0 antenna violations

The round took about 19 minutes and met no DRT-1231. The flow took about two and a half hours to the
views.

Sign-off
--------

The sign-off step of that ``make signoff`` stopped at once, because sign-off refuses
``--release`` and ``--record`` together:

::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The own checks ran on. ``signoff run signoff/ecs.toml --release -j 10`` was then run in the same
clone on the same build, with the work tree moved to ``f4c370e``, whose files differ from
``ee482f4`` only in documents, run records and ``runs/signoff.csv`` (written by the closing
run's ``--record``); no file under ``rtl``, ``flow``, ``scripts``, ``tb``, ``signoff`` or
``design.json`` differs, and the design commit of the views stays ``1c37824``.

::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 508 s
    PASS  electrical   19 of 19 items passed, 725 s
    PASS  slack        36 of 36 items passed, 726 s
    PASS  ir           2 of 2 items passed
            drop/VDD 1.3514 % (at most 3), 9.46 mV; drop/VSS 2.6374 % (at most 3), 18.5 mV
    PASS  drc          3 of 3 items passed, 1266 s
    PASS  mutants      2 of 2 items passed, 1403 s
    PASS  routing      7 of 7 items passed, 1439 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_credits_per_kcycle=681 synth_cells=67218 die_area_um2=40584 core_area_um2=38855 cell_area_um2=10490 wire_length_um=5.8917e+05 power_mw=106.57 period_ns=1.176 setup_slack_ns=0.001296 hold_slack_ns=0.00973 ...
    SIGNOFF PASS ecs: 30 passed; not applicable: frozen, antenna, levels, faults

The committed views equal the rebuilt ones: the LEF abstract and both SDCs byte for byte, and
the two models within a fraction of a picosecond, since the round's two buffers sit inside the
block. The record check held the figures to those of the closing run within 2%. The own checks
of the ``make signoff`` passed: the six unit tests, the scan shift through all nine chains, the
SLVT share (7.41% of 79,128 cells) and the floorplan check.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Closing run (``4b5e695``)
     - Release run (``ee482f4``)
   * - Slew over the limit
     - one pin, 251.5 ps
     - none
   * - Setup at SS, hold at FF
     - +1.32 ps, +9.75 ps
     - +1.30 ps, +9.73 ps
   * - Cells in the final netlist
     - 79,126
     - 79,128
   * - Static drop, VSS and VDD
     - 2.40%, 1.32%
     - 2.64%, 1.35%
   * - Sign-off
     - FAIL (electrical)
     - PASS (``--release``)

The drop moved because the sign-off configuration of ``ee482f4`` takes the feed points that
``flow/feed_points.tcl`` writes for the frozen outline, 0.135 um lower on the same straps than
those of ``4b5e695``. The layout picture in the README is that of the closing run, which differs
from this layout by the two buffers.

Not checked
-----------

The sign-off of the release was not made by the ``make signoff`` command itself, for the reason
above. The ECO round's reroute after DRT-1231 did not occur in this run. ``.ci/run`` passed
from a clean clone of ``ee482f4`` with an empty HOME (2,268 s, its parts held to 2, 2 and 3
threads beside this run).
