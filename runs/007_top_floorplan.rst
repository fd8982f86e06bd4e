007: top floorplan and placement
================================

The top was floorplanned and placed against views of the placed tile, then
against the routed tile's views. Tiles and SRAMs stand on a 2.16 um grid, so
the channels came out at 5.40 um and the SRAM gaps at 0.72 um. A first
placement let the placer fill the port buffer column with logic (over 1,300
cells) and one path missed by 494 ps. A soft blockage over the column keeps
logic out and still lets the legalizer put port buffers there.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 196.02 x 379.62 um
   * - setup WNS at SS, ideal clocks
     - +79.5 ps
   * - hold at SS
     - +33.5 ps
   * - placed cells
     - 17,850 (5,090 flops, 1,849 port buffers)
   * - utilization of the free area
     - 52.5% placed, 49.5% at the floorplan with taps
   * - scan chains
     - 19 of 263 flops on ``clk``, one of 69 on ``reg_clk``

The strip was sized for the top's cells and about 308 um2 of SRAM hold cells
at 52%. Those cells come only after the clock tree, so the utilization check
reads 49.5% at the floorplan against 52 +/- 2. The miss is listed in
signoff/pending.
