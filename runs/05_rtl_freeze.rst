RTL freeze
==========

The RTL is frozen at commit ``e065e81``. Every later RTL change needs a reason from a
report, a review or a failing test, and a record here.

At the freeze, synthesis (``make synth``) gives 64,364 cells including the 20 macros, and
8,084 um2 of standard cells by their LEF sizes. The floorplan script derives the outline
from that area, with 750 um2 for the scan swap, 15% growth, 1% for taps, 56% utilisation
of cells, taps and macros over the core, and a height of 1.2 times the width:

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
     - Area (um2)
   * - Die
     - 183.978 x 220.590
     - 40,584
   * - Core
     - 179.658 x 216.270
     - 38,855
   * - Macros (8 x 256x32, 12 x 256x64)
     -
     - 11,236

The same outline came out of a clean clone in CI. The placed utilisation was 52.9%.

At the freeze the testbench passes all eleven runs (692 credits per 1,000 cycles in
``test=workload``), coverage passes, and the default mutant draw passes with four
survivors. Three other mutant draws (seeds 1 to 3) caught 25, 23 and 23 of 30, below
the bar of 26; their survivors are mostly in the slot map's search and full-slot logic
and in clock-gate test pins.
