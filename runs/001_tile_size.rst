001: tile size and TAPS
=======================

The tile was synthesized at SS with LVT, RVT and SLVT cells, registers kept,
at each value of ``TAPS`` that the specification accepts above 5. Scan is a
one-for-one swap of flops, so the counts hold after scan.

.. list-table::
   :header-rows: 1

   * - TAPS
     - cells
     - registers
     - area (um2)
     - chains
   * - 6
     - 18,752
     - 2,060
     - 2,610
     - 8
   * - 7
     - 21,213
     - 2,244
     - 2,962
     - 9
   * - 8
     - 24,252
     - 2,428
     - 3,321
     - 9

``TAPS`` = 8 comes nearest the planned 24,000 cells and was set. The chain
count follows the plan's rule, 2,428 registers over 270, rounded up, which is
9. After run 003 moved a carry-save level into the third rank the tile
synthesizes to 23,649 cells (3,367 um2) with 2,652 flops, which fill the nine
chains to 295 flops at most (run 004).

The top synthesized to 13,838 cells of its own (5,070 registers), with the
tiles as black boxes and the SRAMs included (run 002). About 4,200 hold
buffers at the SRAM inputs come on top in layout, which brings it near the
planned 17,000.
