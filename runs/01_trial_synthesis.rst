Trial synthesis and wheel size
==============================

The first synthesis of the full design (ORFS, slow corner, LVT, RVT and SLVT, no adder map,
``-noabc``) was repeated at three wheel sizes to set ``SLOTS``. Each count is the
``cells`` line of ``synth_stat.txt`` and includes the 20 macros.

.. list-table::
   :header-rows: 1

   * - ``SLOTS``
     - Wheel banks
     - Cells
     - Cell and macro area (um2)
   * - 768
     - 3
     - 58,445
     - 17,690
   * - 1,024
     - 4
     - 64,538
     - 19,111
   * - 1,536
     - 6
     - 79,220
     - 22,242

768 slots come nearest the estimate of 50,000 cells, but they cannot hold the weighted
workload. With half the 2,048 flows at twice the weight of the other half, the demand is
1,536 / s services a slot for a heavy step of s slots. The light step 2s must stay under
``SLOTS - 1``, so the demand is at least 3,072 / (``SLOTS`` - 1): 4.005 a slot at 768,
above the four entries of a slot, and 3.003 at 1,024. ``SLOTS`` therefore stays at 1,024,
and the cell count is 29% over the estimate and within the limit of 100,000.

The slot map is the largest unit (about 26,000 cells in a synthesis of the wheel alone),
followed by the credit emitter (about 22,000, of which 2,304 flops are the port queues).

Not run: a synthesis at 1,280 slots, which the one-bank-per-256-slots rule allows but which
is further from the estimate than 1,024.
