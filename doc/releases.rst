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
   * - 1.2
     - 93096bc
     - 025
     - No change of function or layout. Release 1.0's RTL, bench and top
       scripts stand in the tree again, the holdoff is a pair of patches in
       eco/holdoff/ and a level of its own (``trig_top_holdoff``) with its own
       sign-off configuration, and the bench kills the mutants that further
       draws left alive and compares the triggers around register reads (runs
       023 and 024).

From release 1.2 on, rtl/ and the flow scripts of both levels are release
1.0's, ``make top-final`` builds its routed top from them, and the ECO checks
that top's final DEF against the released one before it starts. tb/ is
release 1.0's bench with the later tests of release 1.0's logic, which release
1.0's sign-off configuration reads. Release 1.1 had rebuilt release 1.0 from
an archive of commit fc17173 instead.
