Releases
========

Each release is one commit, built and signed off by one ``make release`` on a
fresh clone of that commit with an empty build folder and an empty home. Git
tags are not part of the delivered repository, so this list is the record of
which commit a release is.

.. list-table::
   :header-rows: 1
   :widths: 8 12 8 72

   * - release
     - commit
     - run
     - what changed
   * - 1.0
     - fc17173
     - 020
     - First release: both levels from RTL to GDS, signed off under the
       release bars, with the hand-off views.
   * - 1.1
     - 474ec4d
     - 022
     - A trigger holdoff on each channel (channel register ``HOLDOFF`` at
       address 5, ``ID`` 0x5452_4702), built into release 1.0's routed top by
       the ECO stage (run 021). The tile and its views are those of release
       1.0.

Release 1.0 stays buildable: the ECO stage of release 1.1 rebuilds it from
commit fc17173 in build/release_1.0 and checks that its final DEF of the top
is the released one.
