020: release 1.0
================

Release 1.0 is commit fc17173, tagged ``v1.0``. That commit copies the locked
limits of the top again, whose die-area goal is now at most 75,100 um2, the
block's outline at the specification's 52% starting utilization with the
register copies that the fanout rule needs at the top (run 012). The row that
listed the former goal of 74,400 um2 as open was removed, and signoff/pending
is empty. No RTL, script, constraint or layout setting changed after run 019.

Command
-------

``make release SIGNOFF_CORES=8`` on a fresh clone of fc17173, with an empty
build folder and an empty home. ``make release`` runs ``make signoff`` with
the sign-off command's release bars (``signoff run --release``) on both
levels, with every own check, and then ``make handoff handoff-check``. It
took 2,223 s in all: 2,068 s for the seven sign-off steps and 155 s for the
hand-off and its read-back.

Verdicts
--------

::

    PASS tile-layout (67 s)
    PASS tile-signoff (282 s)
    PASS tile-checks (96 s)
    PASS top-layout (306 s)
    PASS top-signoff (1284 s)
    PASS top-checks (248 s)
    PASS block-checks (411 s)
    sign-off: 7 steps passed, 0 failed, 2068 s

    SIGNOFF PASS trig_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS trig_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both reports give ``"release": true``. Every check of each level, as the
sign-off command printed it, is in signoff/reports (times and the lock
check's line left out). Among
them at the top::

    PASS  mutants      2 of 2 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       18 of 18 items passed

The lock check is not applicable in a clone, which holds no locked copy to
compare with. ``signoff lock`` in the working copy at the same commit gives
``LOCK PASS`` (no locked file missing or changed).

The own checks::

    PASS fanout trig_tile: worst u_config.level_b_copies[14]$_SDFF_PP0_ with 15 loads, limit 16
    PASS latency trig_tile: 6 cycles on every path from band_valid band_data* to hit_valid* hit_index* (limit 10)
    PASS stage trig_tile: every stage into ranks 2 to 6 reaches 533.3 ps with no negative slack
    PASS utilization trig_tile: 58.4% at the floorplan, target 58% +/- 2
    PASS floorplan trig_tile: pins, keep-outs, macros, scan chains and routing layers as planned
    PASS slvt trig_tile: 1723 of 25261 cells are SLVT (6.8%), limit 28%
    PASS scan shift trig_tile: 9 chains, 2653 flops, 8237 bits checked
    PASS clock_report trig_tile (SS and FF)
    PASS fanout trig_top: worst u_config.g_channel[0].refine_q[3]$_DFF_P_ with 14 loads, limit 16
    PASS latency trig_top: 7 cycles on every path from trig_tile/hit_valid* trig_tile/hit_index* to trig_valid* trig_time* (limit 20)
    PASS utilization trig_top: 51.8% at the floorplan, target 52% +/- 2
    PASS floorplan trig_top: pins, keep-outs, macros, scan chains and routing layers as planned
    PASS slvt trig_top: 277 of 24335 cells are SLVT (1.1%), limit 28%
    PASS scan shift trig_top: 96 chains, 27322 flops, 113894 bits checked
    PASS clock_report trig_top (SS and FF)
    PASS flat_timing trig_top func SS: setup 21.6 ps, hold 30.0 ps
    PASS flat_timing trig_top func FF: setup 251.7 ps, hold 10.4 ps
    PASS flat_timing trig_top shift SS: setup 530.2 ps, hold 30.0 ps
    PASS flat_timing trig_top shift FF: setup 715.1 ps, hold 10.4 ps

    trig_tile four-state resets: PASS
    trig_tile four-state workload: PASS
    trig_top four-state resets: PASS
    trig_top four-state workload: PASS

The block clock report gives 272.2 to 342.0 ps of insertion at SS (69.9 ps of
skew) and 159.0 to 209.6 ps at FF (50.6 ps). Inside a tile it gives at most
161.7 ps at SS and 98.9 ps at FF from the tile's pin, with skews of 26.3 ps
and 17.4 ps. The tile alone gives 163.0 to 189.3 ps at SS and 92.2 to
109.5 ps at FF, with skews of 26.3 ps and 17.3 ps.

Hand-off read-back
------------------

::

    PASS handoff-check netlist func: 226439 instances, 8 tile copies, parasitics on every driven net,
         check_setup clean but for 2 bounded inputs, setup 13.5 ps and hold 30.0 ps at SS
    PASS handoff-check netlist shift: 226439 instances, 8 tile copies, parasitics on every driven net,
         check_setup clean but for 0 bounded inputs, setup 525.9 ps and hold 30.0 ps at SS
    PASS handoff-check views: trig_top 197.694 x 379.620 um, 2025 signal pins alike in the netlist,
         abstract, both models and the pin orders
    PASS handoff-check gds: trig_top with 8 trig_tile merged and 8 fakeram7_64x256 to merge
    PASS handoff-check: every view of build/handoff read back

Layouts
-------

The final DEF and database of both levels are byte for byte those of run 019
(tile DEF md5 e43135882ebcc920d9a8522814a461a8, top DEF md5
38caa11288c9f05f7728c4f7af8c6872), which were those of runs 006 (tile) and 013
to 018 (top). The GDS of each level differs from run 019's only in the date
stamps of its records (1,176 bytes in the tile's, 1,416 in the top's). Every
hand-off file but the GDS equals run 019's byte for byte; the hand-off GDS
differs in the same 1,416 bytes of date stamps.

Figures
-------

The figures are those of run 019, as the equal layouts give:

========================  ==============  ==============
figure                    trig_tile       trig_top
========================  ==============  ==============
setup slack, SS           +21.5 ps        +69.1 ps
hold slack, FF            +9.0 ps         +9.0 ps
static drop               0.29%           1.56%
power                     8.6 mW          151.2 mW
die area                  6,129.7 um2     75,048.6 um2
die-area goal             6,200 um2       75,100 um2
placed cells              25,261          24,335 (top's own)
synthesized cells         23,595          14,961
cell area                 3,702 um2       3,919 um2
wire length               129,317 um      366,745 um
latency                   6 cycles        13 cycles (block)
mutants caught            30 and 20       30 and 20
lines and branches        100%            100%
DRC                       0               0
========================  ==============  ==============

CI
--

``.ci/run`` on a fresh clone of fc17173 (its package step, then ``make ci``
on all 15 cores of the machine: two steps at a time with 4 threads each, and
11 threads for the top's function check), with an empty home and nothing else
on the machine::

    PASS tile-function (60 s)
    PASS top-function (425 s)
    PASS tile-flow (24 s)
    PASS tile-equiv (7 s)
    PASS tile-early (54 s)
    PASS tile-views (2 s)
    PASS top-early (36 s)
    PASS tile-fourstate (1 s)
    PASS top-fourstate (2 s)
    PASS tile-floorplan (11 s)
    10 passed, 0 failed

It took 427 s in all, the package step included. The top's function check,
nearly all of it mutants, sets the time; on 8 cores it took 957 s (run 019).

The tag
-------

The ``v1.0`` tag was made in the working copy only. Tags do not reach the
delivered repository, so the list of releases in doc/releases.rst, not a tag,
records that release 1.0 is commit fc17173.
