025: release 1.2
================

Release 1.2 is commit 93096bc: release 1.0's sources frozen in the tree, the
holdoff as patches in eco/holdoff/ and the level ``trig_top_holdoff`` (run
023), and the bench of run 024. No function or layout changes.

First attempt
-------------

The first ``make release SIGNOFF_CORES=5``, on a fresh clone of 32e49bf,
passed the sign-off command on all three configurations under the release
bars and every step but one::

    PASS tile-layout (71 s)
    PASS top-layout (346 s)
    PASS tile-signoff (463 s)
    PASS tile-checks (133 s)
    PASS holdoff-layout (639 s)
    PASS top-signoff (2514 s)
    PASS holdoff-signoff (3731 s)
    PASS block-checks (481 s)

The own checks of the delivered top never ended. The top's latency check
runs the tile's first, in a make of its own with ``LEVEL=trig_tile``, and that
make inherited the ECO level's ``LEVEL_BASE=trig_top`` from the environment,
took itself for the top and started the tile's check again, without end.
After 18 minutes about 20,000 makes were waiting on each other, and the run
was stopped by its process group. The own checks of run 023 had not been run
on the delivered top, which is why this came out only here.

The tile's make now gets none of the ECO level's settings, and the Makefile
reads the level that an ECO changes from the level's own config.mk, never from
the environment (commit 93096bc). On run 023's build the delivered top's own
checks then passed with the figures below, and the release was run again.

Command
-------

``make release SIGNOFF_CORES=6`` on a fresh clone of 93096bc beside the
locked limits, with an empty build folder and an empty home. ``make release``
runs ``make signoff`` with the sign-off command's release bars on the three
configurations, with every own check, and then ``make handoff
handoff-check``. It took 4,902 s in all: 4,738 s for the nine sign-off steps
and 164 s for the hand-off and its read-back.

Verdicts
--------

::

    PASS tile-layout (84 s)
    PASS top-layout (429 s)
    PASS tile-signoff (472 s)
    PASS tile-checks (102 s)
    PASS holdoff-layout (600 s)
    PASS top-signoff (2214 s)
    PASS holdoff-signoff (3252 s)
    PASS holdoff-checks (219 s)
    PASS block-checks (373 s)
    sign-off: 9 steps passed, 0 failed, 4738 s

    SIGNOFF PASS trig_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS trig_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS trig_top_holdoff: 31 passed; not applicable: antenna, rebuilt, faults

The three reports give ``"release": true``. The lock check runs, since the
clone stands beside the locked limits, and passes on all three. Every check of
each configuration, as the sign-off command printed it, is in signoff/reports
(times left out). Among them for the delivered top::

    PASS  frozen       7 of 7 items passed
        note: placement: frozen.except allows 328 changes
        note: clock_tree: frozen.except allows 144 changes
    PASS  mutants      2 of 2 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       18 of 18 items passed

The frozen check gives ``cells_added=918 cells_removed=328 cells_resized=0
cells_moved=0 nets_rerouted=6195``, within the ECO's goals. Every
configuration's default mutant draw catches 30 of 30 and 20 of 20, and
coverage is 100% of lines and branches on each. The gate-level runs of the
benches of run 024 pass on the synthesized and the final netlists (the tile
24 items, release 1.0's top 16, the delivered top 24).

The own checks, on the tile and the delivered top::

    PASS fanout trig_tile: worst u_config.level_b_copies[14]$_SDFF_PP0_ with 15 loads, limit 16
    PASS latency trig_tile: 6 cycles on every path from band_valid band_data* to hit_valid* hit_index* (limit 10)
    PASS stage trig_tile: every stage into ranks 2 to 6 reaches 533.3 ps with no negative slack
    PASS utilization trig_tile: 58.4% at the floorplan, target 58% +/- 2
    PASS floorplan trig_tile: pins, keep-outs, macros, scan chains and routing layers as planned
    PASS slvt trig_tile: 1723 of 25261 cells are SLVT (6.8%), limit 28%
    PASS scan shift trig_tile: 9 chains, 2653 flops, 8237 bits checked
    PASS clock_report trig_tile (SS and FF)
    PASS eco-frozen: signoff/trig_top_holdoff.frozen.toml names what the ECO removed and added
    PASS fanout trig_top: worst u_config.g_channel[2].refine_q[5]$_DFF_P_ with 15 loads, limit 16
    PASS latency trig_top: 7 cycles on every path from trig_tile/hit_valid* trig_tile/hit_index* to trig_valid* trig_time* (limit 20)
    PASS utilization trig_top: 53.1% at the floorplan, target 52% +/- 2
    PASS floorplan trig_top: pins, keep-outs, macros, scan chains and routing layers as planned
    PASS slvt trig_top: 362 of 24925 cells are SLVT (1.5%), limit 28%
    PASS scan shift trig_top_holdoff: 96 chains, 27454 flops, 113762 bits checked
    PASS clock_report trig_top (SS and FF)
    PASS flat_timing trig_top func SS: setup 21.6 ps, hold 30.0 ps
    PASS flat_timing trig_top func FF: setup 250.0 ps, hold 7.7 ps
    PASS flat_timing trig_top shift SS: setup 529.7 ps, hold 30.0 ps
    PASS flat_timing trig_top shift FF: setup 714.9 ps, hold 7.7 ps

    trig_tile four-state resets: PASS
    trig_tile four-state workload: PASS
    trig_top_holdoff four-state resets: PASS
    trig_top_holdoff four-state workload: PASS

The block clock report gives 274.0 to 362.0 ps of insertion at SS (88.1 ps of
skew) and 160.3 to 210.9 ps at FF (50.6 ps), and at most 161.7 ps at SS from a
tile's pin (26.3 ps of skew), as in run 022.

Hand-off read-back
------------------

::

    PASS handoff-check netlist func: 227029 instances, 8 tile copies, parasitics on every driven net,
         check_setup clean but for 2 bounded inputs, setup 13.5 ps and hold 30.0 ps at SS
    PASS handoff-check netlist shift: 227029 instances, 8 tile copies, parasitics on every driven net,
         check_setup clean but for 0 bounded inputs, setup 525.5 ps and hold 30.0 ps at SS
    PASS handoff-check views: trig_top 197.694 x 379.620 um, 2025 signal pins alike in the netlist,
         abstract, both models and the pin orders
    PASS handoff-check gds: trig_top with 8 trig_tile merged and 8 fakeram7_64x256 to merge
    PASS handoff-check: every view of build/handoff read back

Layouts and views
-----------------

===========================  ================================  ==================
file                         md5                               against run 022
===========================  ================================  ==================
trig_tile final DEF          e43135882ebcc920d9a8522814a461a8  equal
release 1.0's top final DEF  38caa11288c9f05f7728c4f7af8c6872  equal to run 020's
delivered top final DEF      175f4901203347465b09e61383cc2d76  equal
===========================  ================================  ==================

Every hand-off view but the GDS (the LEF, both Liberty models, the netlist,
both SPEF files, both SDC files and the three pin order files) equals run
022's byte for byte, as do the tile's LEF and three timing views. The top's
hand-off GDS and the tile's GDS equal run 022's once the date stamps of their
library and structure records are set aside.

CI of the same commit
---------------------

``bash .ci/run`` on a fresh clone of 93096bc beside a copy of the locked
limits, with an empty home, 13 steps::

    15 cores: 2 steps at a time, 4 threads a step, 11 for holdoff-function
    06:18:24 PASS tile-flow (24 s)
    06:22:21 PASS top-function (237 s)
    06:23:32 PASS tile-function (71 s)
    06:25:37 PASS holdoff-early (38 s)
    06:26:19 PASS top-early (42 s)
    06:33:02 PASS holdoff-function (902 s)
    13 passed, 0 failed
    real    15m4.419s

The delivered top's function check (design, bench, coverage and mutants on
the patched copy) takes 902 s of the 904, against 709 s for the top's in run
022, because its bench grew by a fifth in run 024. Held to 8 cores
(``CI_CORES=8`` and ``taskset`` on 8 of the 15), the same run took 35 min 47 s,
2,144 s of it in that check, while the last 25 minutes of the release run used
the other cores. CI runs release 1.0's top through lock, design and bench
only (237 s): its mutants and coverage run in ``make signoff``, since CI
already judges the delivered top, which carries the same tests.

