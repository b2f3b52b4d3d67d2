Repeatable build: the scan outputs' ties removed by name
=========================================================

``make signoff THREADS=8`` in a clean checkout of ``f04f056`` (design commit ``b0de54f``), with an
empty build folder, on another machine of this kind (8 CPUs of an AMD EPYC with AVX2 and no
AVX-512, 23 GB) failed ``rebuilt``: ``SIGNOFF FAIL ecs (not signed off): 28 passed; failed:
rebuilt``. Every figure through global routing equalled run "ECO rounds"; the rounds' check of the
routed design read setup -8.2 ps, hold +5.1 ps and 7 slew violators there, against -7.5 ps,
+5.4 ps and none in run "ECO rounds"; one round (37 cells) was accepted at +17.8 / +3.8 ps, where
the committed build took two; and sign-off gave setup +17.8 ps and hold +2.9 ps at FF. The LEF and
both SDCs were equal, but ``views/ecs_top_SS.lib`` differed at 269 entries and ``ecs_top_FF.lib``
at 215, for instance at SS:

.. list-table::
   :header-rows: 1

   * - Figure
     - Committed views (build of run "ECO rounds")
     - Rebuild on the other machine
   * - ``scan_in[1]`` hold, rise / fall
     - 93.3 / 91.5 ps
     - 169.5 / 194.0 ps
   * - ``scan_in[1]`` setup, rise / fall
     - -57.0 / -41.2 ps
     - -136.1 / -146.7 ps
   * - ``apb_penable`` capacitance
     - 1.631 fF
     - 1.201 fF
   * - ``apb_prdata[22]`` capacitance
     - 0.416 fF
     - 0.276 fF
   * - Worst hold of ``scan_in[7:0]``
     - 188.3 ps
     - 194.0 ps

This record finds a cause, mends it (``9839e83``), adds a check that names the first stage at
which a build leaves the committed one, and lays the block out again.

The machines
------------

The committed views were built on a 15-core Intel Xeon (family 6, model 207, AVX-512). The
machine of this record is a 15-core AMD EPYC (family 25, model 1: AVX2, no AVX-512) under KVM, 47 GB,
Debian 13, OpenROAD 26Q2. The build folder of run "ECO rounds" was on its disk, so each stage of
the committed build could be compared here. "8 CPUs" below means each OpenROAD session ran under
``taskset`` on eight cores (OpenMP's default count) with a preloaded library that made
``std::thread::hardware_concurrency``, ``get_nprocs`` and ``sysconf`` report 8, written for this
experiment and not committed.

Processor and CPU count
-----------------------

``flow/route.tcl`` (detailed routing, eight threads as the Makefile pins them) on the committed
build's global-route database, here, three times: alone; on eight cores; and with 8 CPUs reported.
``scripts/compare_routes.py`` found each equal to the committed build's ``5_route.odb``::

    compare_routes: nets 79663 and 79663, 0 in one only, 0 routed differently
    compare_routes: signal wire length in DEF units 610236871 and 610236871, via statements 842768 and 842768
    compare_routes: same routing

``flow/extract.tcl`` and the rounds' check (``flow/eco_check.tcl``) of the committed
``5_route.odb`` with 8 CPUs gave the committed ``5_route.spef`` byte for byte apart from its date
line, and ``setup -7.5 hold 5.4 slew 0 capacitance 0 fanout 0``, the committed round 0. The AMD
processor and the count of CPUs therefore do not change routing or extraction.

Two rebuilds of ``b0de54f``
---------------------------

Two clean clones of ``b0de54f`` in other folders, each built to global routing from an empty build
folder side by side, one with the machine's 15 CPUs and one with 8 CPUs. Stage by stage against
the committed build (``md5sum`` of each database; DEF and global routes by
``scripts/stage_fingerprints.py``):

.. list-table::
   :header-rows: 1

   * - Stage
     - 15 CPUs
     - 8 CPUs
   * - synthesis netlist, floorplan, pins, grid, taps, scan swap, global placement
     - equal files
     - equal files
   * - scan stitching
     - equal file
     - file differs in 72 bytes; DEF equal
   * - detailed placement
     - equal file
     - file differs; DEF equal
   * - clock tree
     - equal file
     - DEF differs in SPECIALNETS
   * - global routing
     - file differs in 114 bytes; DEF, global routes and preferred access points equal
     - DEF differs in SPECIALNETS

At the clock tree, the 8-CPU build connected nine of the tree's repair buffers (``load_slew12672``
to ``load_slew12679``, ``wire12673``, ``wire12676``, ``wire12680``) to VDD and VSS in another
order; their names and places were equal. Its detailed routing then differed from the first
iteration on (16,407 markers at 80% of iteration 0, against 16,572), and its routed design read,
by extraction and the rounds' check, ``setup -11.1 hold 4.8 slew 5 capacitance 0 fanout 0``.

Cause
-----

``flow/scan_stitch.tcl`` removes the tie cells that drove the nine scan outputs before stitching
(nets ``net`` and ``net200`` to ``net207``). It took them in the order of ``lsort -unique`` over the
nets' Tcl handles. A handle holds the object's address, low byte first (``_009d3f0684550000_p_odb__dbNet``),
so that order follows the memory layout. The nine nets lie 128 bytes apart, and where the second
address byte passes 0xff, which address-space randomisation decides at each run, the order
changes. A probe that read the scan-stitching input and sorted the nine handles as the stage does,
64 times on this machine::

     55 ORDER net net201 net203 net205 net207 net200 net202 net204 net206
      9 ORDER net205 net207 net net201 net203 net206 net200 net202 net204

The stage run with the ties removed in the second order on purpose wrote the 8-CPU build's
scan-stitched database byte for byte (``0e56c2268146``, against ``c2aac87ded9e`` in the first
order). The order of removal decides the free entries that later stages reuse when they create
cells and connections, so the clock tree's buffers joined the supply nets in another order, and
detailed routing, from a global-route database whose text differed only in that order, routed
differently. Single runs with the 8-CPU settings, in the other folder and with extra environment
(100, 3,000 and 7,777 bytes) drew the first order, so the 8-CPU build's draw is taken for chance,
which the probe puts at about one session in seven here.

Which order the other machine's build drew was not read there. Its routed check (-8.2 ps, +5.1 ps,
7 slew violators) matches neither build here. With the nine nets at another offset in memory (the
low address byte 80 rather than 00, or another second byte) the lexicographic order of the handles
differs even without a wrap, so a machine whose memory layout differs draws other orders; that
the other machine's difference came from this cause alone is therefore likely but not shown.

``flow/eco_route.tcl``, in its handling of DRT-1231, took the nets of a pin without access point in
the order of their handles too.

Mend and check
--------------

``9839e83``:

- ``flow/scan_stitch.tcl`` keeps the tie nets' names and removes them in the order of their names;
  ``flow/eco_route.tcl`` takes those nets by name. The stage run with the mend wrote the same file
  (``85806a851c18``) with 15 CPUs, with 8 CPUs, from the other folder and with each of the three
  environments above.
- ``scripts/stage_fingerprints.py`` writes a fingerprint of every stage (the netlist; each DEF
  section of a database, its global routes and its file; the parasitics without their date).
  ``make handoff`` commits the build's set as ``views/ecs_top_stages.txt``; ``make stages-check``
  (one of the own checks of ``make signoff`` and ``make release``) prints each stage as equal or
  not, names the first stage that differs and fails; a stage whose file alone differs is printed
  with a note and passes, since the global-route stage wrote a different file from equal inputs
  above. CI's part ``repeat`` holds synthesis, floorplan, global placement and scan stitching.
- Seen to fail: on the 8-CPU build of ``b0de54f`` against the committed build's set, it passed
  synthesis to detailed placement (with a note that the scan-stitched and placed files differ) and
  failed at the clock tree (``differs in specialnets, file``); on a set with one hash changed, on a
  clock-tree database with one cell moved one site (``differs in components``), on a build folder
  without the routed database (``not read``), and on a set with a line it cannot parse.

The global-route stage's file differed between the 15-CPU rebuild and the committed build in 114
bytes, and between the two builds of ``9839e83`` below in 48: in each, one list of eight object
numbers in another order, with equal DEF, global routes, nets' pin orders and instance numbers.
Detailed routing of the 15-CPU rebuild's global-route database was started and ended without
writing its database, so it was not compared; the two builds below routed their differing files
to equal databases, byte for byte. Where in the database that list lies was not found.

New layout
----------

Two builds of ``9839e83`` from empty build folders, side by side on this machine: build A in the
project's checkout with the machine's 15 CPUs, build B in another checkout with 8 CPUs (cores 7
to 14). Each took about 2 hours 26 minutes (synthesis 232 s, global placement 1,074 s, clock tree
395 + 232 s, global routing 1,440 s, detailed routing 1,930 s, ECO rounds 2,382 s, for A).

- Every stage database, extraction and view of B equals A's: the same files at every stage but
  global routing (48 bytes, see above), the same stage fingerprints but that file, the same
  LEF, Liberty models, SDCs and netlist byte for byte, the same SPEF apart from its date line, and
  the same GDS apart from its date records. ``make stages-check`` of B against the committed set
  passed all 11 stages.
- Global routing: 0 congested cells, setup +0.1 ps and hold +32.8 / +19.8 ps after repair, as in
  run "ECO rounds"; 79,263 cells. Detailed routing: 26,403 markers after the first iteration, 0 at
  the end. The rounds' check of the routed design read ``setup -13.7 hold 4.9 slew 2``; round 1
  changed 24 cells, routed every net again, and read ``setup 10.7 hold 8.3 slew 0 capacitance 0
  fanout 0``, which ended the rounds after one. 79,276 cells.
- ``make handoff`` on A; ``e14fca5`` commits the views and ``views/ecs_top_stages.txt``. Against
  the views of run "ECO rounds" the Liberty models differ in their timing (``scan_in[7:0]`` hold at
  SS 187.2 ps against 188.3 ps), and the LEF and SDCs only in the design commit of their header.

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on A::

    figures: bench_credits_per_kcycle=681 synth_cells=67241 die_area_um2=40584 core_area_um2=38855 cell_area_um2=10603 wire_length_um=6.1e+05 power_mw=106.62 period_ns=1.176 setup_slack_ns=0.010696 hold_slack_ns=0.007315 timed_endpoints=44040 exceptions=20 excepted_endpoints=336 max_delays_ns=11.176
    SIGNOFF PASS ecs: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup +10.7 ps at SS (+335.4 at TT, +417.1 at FF), hold +13.2 / +11.8 / +7.3 ps at SS / TT / FF,
clock latency 270.8 ps at SS, skew 60.8 ps, port skew 23.9 ps, clock-pin slew 57.7 ps at TT,
drop 2.78% (VDD) and 2.62% (VSS) at 106.6 mW, 610,001 um of wire. The own checks passed: unit
tests, ``make stages-check`` (11 stages equal), scan shift of all nine chains, SLVT 9.01% of 79,276
cells, and the floorplan check. ``2f6b5b2`` commits the record and the layout picture.

``make release THREADS=8`` at ``2f6b5b2`` on the same build::

    SIGNOFF PASS ecs: 30 passed; not applicable: frozen, antenna, levels, faults

with the record compared equal; the own checks passed again (``make stages-check`` 11 of 11
equal, scan shift, SLVT 9.01%, floorplan). Worst slew at SS 224.8 ps (``place10993/A``, limit
250 ps).

``.ci/run`` in a clean clone of ``2f6b5b2`` with an empty HOME, beside the release run: PASS in
2,098 s; its part ``repeat`` held synthesis, floorplan, global placement and scan stitching equal
to the committed fingerprints (5 s).

Not run
-------

- No build ran on the machine where the failure was seen, so the mend is not shown to repeat
  there; the check names the stage where a build there leaves the committed one.
- The change to ``flow/eco_route.tcl`` was not exercised: neither build's round met DRT-1231.
- The two builds of ``9839e83`` are two draws; that no other order of the tool's or the flow's
  depends on the memory layout rests on them and on the probe of the tie order, not on a search
  of every stage. The Tcl in flow/ and scripts/ was searched for lsort and array over object handles; the
  two found are mended.
