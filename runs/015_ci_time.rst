015: CI time
============

The CI ran its nine steps one after another, each on 4 threads, and took
1,727 s on a fresh clone of commit 4148440 with an empty build folder. The
top's function check took 1,147 s of that, while the CI used 4 of the
machine's 15 cores. Routing the tile for the top's early check was a smaller
part: the whole top-early step, with the tile routed on from global
placement, its views, the top's synthesis and the check, took 174 s.

Two changes were made. The steps now run as make jobs sized
from ``nproc``. Each step is held to 4 threads, the other steps share one
4-thread lane for every 8 cores, and the top's function check takes the
remaining cores (4 on 8 cores, 11 on 15). Steps that need the tile's layout
start once its flow has passed, and fail at once when it has not. The top is
now synthesized and checked early against views written from the tile's
globally placed database with estimated wires (flow/ci/placed_views.tcl,
8 s for the three corners). These views and the top's CI netlist are kept
under build/ci, so the signed-off views and the top's own build are left
alone.

The placed tile has no clock tree, so its clock is kept ideal and given the
routed tree's insertion at each corner (151, 113 and 91 ps at SS, TT and FF)
as latency. Against the signed-off views of the same commit, the LEF is
equal, and the arcs differ as below (medians over all ports, placed minus
signed-off). Setup is optimistic and hold pessimistic because the inputs'
hold buffers come only after the clock tree.

.. list-table::
   :header-rows: 1

   * - corner
     - clock to output
     - setup
     - hold
   * - SS
     - -5.3 ps
     - -65.0 ps
     - +28.5 ps
   * - TT
     - -3.7 ps
     - -44.3 ps
     - +20.2 ps
   * - FF
     - -2.7 ps
     - -33.8 ps
     - +13.9 ps

The top synthesized against them to 13,099 cells (13,105 against the
signed-off views), and its early check judged the same 19 constrained items::

    PASS  exceptions   3 of 3 items passed, 88 s
    PASS  constrained  19 of 19 items passed, 89 s
    PASS  sdc          21 of 21 items passed, 92 s

The sign-off configuration of the top names the signed-off views of the tile.
The early check therefore reads the placed views only through a ``[vars]``
entry ``tile_views`` in signoff/trig_top.toml, which the CI sets with ``-D``.
Without that entry the check leaves the tile's paths unjudged (12
constrained items instead of 19), so the top-early step then fails. The runs
below had the entry in their clones.

The change was measured twice, at commits 272c9e2 and 898ef2d, which differ
only in how a step run alone treats another's result. Both runs were held to
8 cores (``CI_CORES=8``), so the top's function check had 4 threads as
before. Other jobs ran on the machine during all three runs, and the function
check took 146 and 193 s longer with the other steps beside it.

.. list-table::
   :header-rows: 1

   * - step
     - before
     - after, 272c9e2
     - after, 898ef2d
   * - tile-function
     - 143 s
     - 150 s
     - 186 s
   * - top-function
     - 1,147 s
     - 1,293 s
     - 1,340 s
   * - tile-flow
     - 61 s
     - 78 s
     - 68 s
   * - tile-equiv
     - 23 s
     - 26 s
     - 22 s
   * - tile-early
     - 151 s
     - 172 s
     - 175 s
   * - tile-views
     - -
     - 8 s
     - 9 s
   * - top-early
     - 174 s
     - 114 s
     - 127 s
   * - tile-fourstate
     - 2 s
     - 3 s
     - 2 s
   * - top-fourstate
     - 5 s
     - 7 s
     - 8 s
   * - tile-floorplan
     - 21 s
     - 34 s
     - 33 s
   * - total
     - 1,727 s
     - 1,294 s
     - 1,340 s

All steps passed in all three runs. The lock check had nothing to compare in
any of the clones. On 8 cores the other steps were done after 590 and 630 s,
and the top's function check alone set the total, over the 20-minute aim. Run
by itself on 8 threads, that check took 961 s, so more cores shorten it
little. The sign-off command notes there that the top bench's runs, 42 s in
all, are over the 40 s past which the mutant check grows slow. The time on the
CI machine's own core count was not measured. The placed views' pulse width
and minimum period arcs (1,336 ps and 904 ps at SS) come from the unbuffered
clock nets and mean nothing. They are not among what the early check judges.
