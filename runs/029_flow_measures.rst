029: the layout flow's measures: tile tree, downsizing and the power stage
==========================================================================

The tile holds 62% of the logic's power and its RTL has nothing left to gate,
so its share comes from the layout flow. Each idea was judged at CTS and
global route with ``make power-report``, which applies a sign-off run's
workload activity to a stage's database at TT. On release 1.2's final tile
it read 8.603 mW with sign-off's extraction, against sign-off's 8.606 mW.

Tile clock tree
---------------

Without BUFx16f and with a slew aim of 68 ps the tile's tree had 126 buffers
in five levels instead of 153 in four, and its clock power fell from 1.137 to
1.083 mW at CTS (0.067 mW at final). It also moved the tile's insertion, the
middle of the min and max tree paths in its views, from 151 to 162 ps at SS
and from 91 to 97 ps at FF. The top's tree meets the tile's inner arrival, so
every top register would follow, beyond the 5 ps at FF that the port
registers may move. The tree stays release 1.2's.

Downsizing
----------

The router's ``repair_timing -recover_power`` changed no cell on the tile.
``flow/common/downsize.tcl`` takes logic cells one size down where setup
slack stays above a margin at both corners and hold above the flow's margin,
and the timing repair runs after it:

- after the tile's tree, with 30 ps of setup margin: 467 cells, 0.051 mW;
- in the power stage on the routed tile, with 10 ps of margin: 108 cells and
  221 nets routed again, 0.010 mW (register drivers keep their size, since
  downsizing them raised the registers' internal power by as much);
- in the power stage on the routed top: 1,239 cells and 2,296 nets routed
  again.

At the top, downsizing after the tree (945 cells) was tried too. Its first
routing pass then left 4,921 markers and the seeds 1,612, against 1,460 and
44 without it, so the top keeps its cells after the tree. The route step's
rerouting of the nets at the markers raised 1,612 markers to 17,103 in three
rounds, so it now runs only below ``ROUTE_REPAIR_MARKERS`` (200) and stops
when a round gains nothing.

LVT to RVT: a trial at the tile's CTS swapped 2,516 cells and saved 0.018 mW,
0.003 mW of it leakage, because the typical tables give RVT cells about 10%
less internal power too. Leakage is 0.3% of the tile, and the swap was not
kept.

Result
------

The power stage starts from each level's routed database, and the sign-off
configurations hold it with a frozen check against that database's DEF (logic,
pins, pin order and outline), which passed at both levels.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.2
     - run 028
     - with the flow's measures
   * - tile ``power_mw``
     - 8.606 mW
     - 8.606 mW
     - 8.556 mW
   * - tile setup at SS, hold at FF
     - +21.5 ps, +9.0 ps
     -
     - +20.7 ps, +8.1 ps
   * - top's own cells
     - 42.47 mW
     - 30.09 mW
     - 29.92 mW
   * - block ``power_mw``
     - 151.31 mW
     - 138.93 mW
     - 138.37 mW

The block figure with the flow's measures adds eight times the tile's figure
and the SRAMs' 40 mW to the top's own cells, as the sign-off command forms it,
because the top's run beside a partial tile run counted the tiles at nothing
(run 031).

The block clock report of this layout missed at FF in every port group, each
group about 6 ps early::

  band        2312    180.1    191.5    198.6    186.0    205.1     -5.9     -6.5  over over
  trigger      196    174.9    186.2    193.1    184.9    200.0    -10.0     -6.9  over over

Run 030 takes this up.
