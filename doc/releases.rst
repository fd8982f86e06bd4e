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
   * - 2.0
     - 8abe9f9
     - 032
     - Power recovery at the same clock, outline, pins, pin orders, ports,
       function and latency: the SRAM banks clocked only for their writes and
       for the reads that a hit can use, the refinement's registers loaded
       only behind a hit, downsizing after the tile's tree and in a power
       stage on both routed databases. Both levels laid out anew from rtl/,
       which holds the holdoff, with release 1.2's locked bench (runs 026 to
       031).
   * - 3.0
     - 29a4b51
     - 037
     - The 20 GS/s grade of the scope: the core clock at 1.25 GHz (800 ps)
       with the port budgets at the same share of the period, at the same
       outline, pins, pin orders, ports, function and latency in cycles.
       Both levels synthesized at release 2.0's period and laid out anew at
       800 ps, with a balanced tile tree and a routing cut on the top's M5
       and M6 (runs 034 to 036). Release 2.0 stays the part for the 18 GS/s
       grade at 1.125 GHz.

Rebuilding a release
--------------------

A release is rebuilt and signed off from a clone of its commit, with build/
made a link to an empty folder with room and an empty home:

.. code-block:: sh

   git clone REPOSITORY trigger && cd trigger
   git checkout COMMIT
   mkdir -p /var/cache/trigger/build && ln -s /var/cache/trigger/build build
   HOME=$(mktemp -d) make release

with ``COMMIT`` fc17173 for release 1.0, 474ec4d for release 1.1, 93096bc
for release 1.2, 8abe9f9 for release 2.0 and 29a4b51 for release 3.0. Release 1.1's ``make release`` also needs ``git archive`` of
fc17173, which its ECO rebuilt release 1.0 from, so its clone must hold that
commit. Release 1.2 builds release 1.0's top from its own tree and checks its
final DEF against the released one before the ECO starts.

The sign-off command's lock check compares a checkout with the limits and the
bench that are locked when it runs. From release 2.0 on, the bench of release
1.2 is locked, so the lock check of releases 1.0 to 1.2, whose tb/ is release
1.0's bench, fails against it, while every other check judges the release as
it was signed off.

From release 2.0 on, rtl/ and tb/ hold release 1.2's function with the
holdoff built in, exactly as the patches of release 1.2 gave it, and both
levels are laid out anew from them. The ECO level of releases 1.1 and 1.2 is
no longer in the tree.

Releases 2.0 and 3.0 are the two grades of one design, and both stay
buildable. The lock check of release 2.0 fails against the limits that are
locked from release 3.0 on (the clock of 0.8 ns, the port budgets and the
SRAM arrays at 5.56 mW), while every other check judges release 2.0 as it was
signed off.
