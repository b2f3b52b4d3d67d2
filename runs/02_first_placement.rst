First placement
===============

The full design was taken through the floorplan, power grid, taps, scan swap, timing-driven
global placement, scan stitching and detailed placement (``make place``, eight threads,
RTL of commit ``bebe5c5`` with the flow of ``16f78c5``).

Outline
-------

The synthesised standard-cell area is 8,103 um2 (LEF sizes), against 7,400 um2 planned, and
the scan swap adds about 750 um2. With 15% growth and 1% for taps, 56% utilisation and a
height of 1.2 times the width give a core of 179.766 x 216.540 um (38,927 um2) and a die of
184.086 x 220.860 um (40,657 um2), larger than the planned 166 x 200 um. Placement measured
53.1%.

Power grid
----------

The first grid used the stock widths (M6 0.288 um every 4.096 um, one M7 strap per rail).
With the feed points of the specification (M7, 40 um per rail, VSS offset by 20 um) and
the macro powers of the requirements, OpenROAD's estimate at placement was:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
   * - stock widths
     - 4.34%
     - 5.75%
   * - M6 0.544 um every 3.072 um, paired M7 straps every 8 um, M5 every 2.688 um
     - 2.21% (15.5 mV)
     - 2.50% (17.5 mV)

The second grid is kept. It costs about half the M6 tracks and a third of the M7 tracks.
The estimate used an input activity of 0.2, not the workload's, and the platform's RC
set-up. The figure that counts is sign-off's ``ir`` check, which was not run here.

Timing
------

::

    detail_place: before timing repair, setup WNS -103.0 ps, TNS -13031.2 ps
    detail_place: setup WNS 2.7 ps, TNS 0.0 ps, hold WNS 14.3 ps (SS, placement parasitics, ideal clocks)

.. list-table::
   :header-rows: 1

   * - Unit
     - WNS before repair (ps)
     - WNS after repair (ps)
     - Worst path
   * - ``u_emitter``
     - -101.0
     - 3.4
     - ``out_valid[1]`` to ``ready[45]``, about 26 levels
   * - ``u_pipe``
     - -52.3
     - 2.7
     - bank 7 read data through P3 to ``write_data``
   * - ``u_wheel``
     - -51.9
     - 6.5
     - ``pick_first_group`` to the group clock-gate enables

The trial target (-59 ps) is met only after ``repair_timing`` (32 Vt swaps, 8 upsizes),
which leaves no margin for the clock tree. SLVT is 16.4% of cells after repair.

The early sign-off of this database failed ``sdc`` on the scan ports, which the limits do
not budget in functional mode. Entries for them in the configuration (the core budget on
chains 0 to 7, the APB budget on chain 8) gave SIGNOFF PARTIAL with lock, placement,
sdc, constrained and exceptions passing.

Not checked here: routing, clock tree, DRC, LVS, and IR with the workload's activity.
