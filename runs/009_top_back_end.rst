009: top clock tree, routing and sign-off
=========================================

The top's tree was built as the plan draws it: a trunk of BUFx12f buffers
from the east ``clk`` pin to the middle of the strip, matched halves north and
south, and one row buffer a tile. Each row buffer also drives a ladder of up
to eight delay buffers, and the top's register groups, clock gates and SRAMs
are moved to the tap nearest their target after the tree builder has built
the trees below them. The target is the tile's pin arrival plus its inner
insertion read from its Liberty view, about 321 ps.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - reached
     - WNS SS (ps)
     - hold FF (ps)
     - overflow
     - DRC
   * - 1
     - own trunk, stock global-route adjustment 0.25
     - global route
     - +45.2
     - +8.9
     - 2,890
     - -
   * - 2
     - adjustment 0.10
     - detailed route
     - +83.8
     - +11.0
     - 8
     - 1
   * - 3
     - seeded repair pass of the router
     - sign-off
     - +119.8
     - +9.3
     - 8
     - 0
   * - 4
     - slew margin 15%
     - sign-off checks
     - +57.3
     - +4.9
     - 10
     - 0

Run 1 overflowed at the SRAM data pins, which fill every M4 track of the
macros' west edges, and in the strip between y = 220 and 240 um. Run 2 routed
with one marker in the ``rd_out`` field of one SRAM, which a seeded
incremental pass of the router cleared. The whole sign-off of run 3 failed
``electrical`` on 36 pins of one scan-enable net (0.347 ns against 0.32 ns)
and ``ir`` on VSS (2.90% against 2% at the south-east SRAM), besides the bench,
structure, crossing and record items that the configuration and tests
answered later. Run 4 raised the slew margin, and the bump grid was centred on
the block. On run 4 slack, electrical, ir (1.52%), placement, routing and
clocks pass.

Clock figures of run 4 at SS: mean latency 312.8 ps, skew 38.6 ps among the
top's registers, SRAMs 30 to 50 ps ahead of them. Across the block, tile
registers and SRAM clock pins included, the flat clock report gives an
insertion of 342 ps at most and a skew of 70 ps (limits 595 and 100 ps). Flat timing of the routed
block gives setup +21.6 ps at SS and hold +10.5 ps at FF in ``func``.

Only 184 of the 2,112 SRAM inputs took a hold cell, not the two a pin that
review finding R7 budgeted, because the inputs already carried repair buffers
before hold repair. The remaining 8 to 10 global-route overflows lie under the
reduced capacity of the 0.10 adjustment with tracks still free, so "no
overflow" was strictly not reached before detailed routing. The router warns
that at 9 SRAM pins no wire ends half a width inside the pin, which a real
SRAM layout could show as an open.
