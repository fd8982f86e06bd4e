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
   * - 3.1
     - be9e729
     - 039
     - Release 3.0 with two faults mended, at the same outline, pins, pin
       orders, ports and latency: a request that ``reg_req`` holds over a
       register-port reset is never taken after it, and an access whose
       request is withdrawn raises no ``reg_ack`` (run 038). The SRAM's 10%
       derate applies to its setup and hold checks as well as to its read
       delay. The top is laid out anew, and the tile is release 3.0's.

Known faults
------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - fault
     - releases
     - replaced by
   * - A request that ``reg_req`` holds at a ``reg_clk`` edge while
       ``reg_rst_n`` is low is taken after the reset when the port had not
       sampled it before the reset, and its acknowledge answers the next
       access with the lost access's data. A write in that place is
       acknowledged and never performed (run 038).
     - 1.0, 1.1, 1.2, 2.0 and 3.0, which have the same register port
     - 3.1 for the 20 GS/s grade. No release of the 18 GS/s grade (1.125
       GHz) carries the mend: releases 1.0 to 1.2 are replaced by 2.0, which
       carries the fault too, and a mended 18 GS/s part is not built. Until
       then the controller must hold ``reg_req`` low at every ``reg_clk``
       edge at which ``reg_rst_n`` is low, and ignore a ``reg_ack`` that
       rises while ``reg_req`` is low.
   * - The SRAM's derate scaled its read delay but not its setup and hold
       checks, so the SRAM inputs were timed against the typical view's
       50 ps in place of 55 ps.
     - 1.0 to 3.0, signed off with those constraints
     - 3.1. Release 3.0's layout, timed flat at FF with the derated
       checks, holds its SRAM inputs by +6.3 ps, and release 3.1's by
       +14.3 ps (run 039). Releases 1.0 to 2.0 were not timed again.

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
for release 1.2, 8abe9f9 for release 2.0, 29a4b51 for release 3.0 and
be9e729 for release 3.1. Release 1.1's ``make release`` also needs ``git archive`` of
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
