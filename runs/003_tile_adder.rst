003: ripple adder in the filter's third rank
============================================

The first placement of the tile with ``TAPS`` = 8 missed setup at SS by
67.2 ps (TNS -1,172.8 ps). The failing paths all ran from the carry-save
words registered at rank 2 into the filter result at rank 3::

    u_filter.phase[4].partial[28]$_DFF_P_ -> u_filter.phase[4].result[13]$_DFF_P_
    ... FAx1 CON/SN x 2, then 14 FAx1 cells in a chain ...
    897.4 arrival, -67.2 slack

Synthesis had mapped the 14-bit adder as a ripple of full adders, because it
met its own estimate by 1 ps, and placement added the wire. With five tree
levels in rank 2 and two in rank 3, a faster adder alone would have left rank
3 under the 533 ps that every stage must reach.

The adder was written as a Kogge-Stone prefix (``prefix_adder``) and the tree
split four levels into rank 2 and three into rank 3, at a cost of 224 flops.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - synthesized cells
   * - 003
     - -67.2
     - -1,172.8
     - 24,252
   * - 004
     - -19.6
     - -72.6
     - 23,649

The remaining failures of run 004 are in the same stage and in the level
registers feeding the qualifier's runt and glitch flags, within the 44 ps
that the trial netlist allows before the clock tree and its repair.
