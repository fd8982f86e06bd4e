022: release 1.1
================

Release 1.1 is commit 474ec4d: the trigger holdoff (RTL 1096751), its
specification, model and bench, and the top built into release 1.0's routed
top by the ECO stage of run 021, with runs/signoff.csv renewed by that run.
The tile's RTL, scripts and settings are those of release 1.0.

Command
-------

``make release SIGNOFF_CORES=8`` on a fresh clone of 474ec4d beside the
locked limits, with an empty build folder and an empty home. ``make release``
runs ``make signoff`` with the sign-off command's release bars (``signoff run
--release``) on both levels, with every own check, and then ``make handoff
handoff-check``. The top's layout step rebuilds release 1.0 from fc17173
(its top's final DEF md5 38caa11288c9f05f7728c4f7af8c6872, checked) and runs
the ECO stage on it. It took 3,930 s in all: 3,729 s for the seven sign-off
steps and 201 s for the hand-off and its read-back.

Verdicts
--------

::

    PASS tile-layout (57 s)
    PASS tile-signoff (280 s)
    PASS tile-checks (82 s)
    PASS top-layout (870 s)
    PASS top-signoff (2329 s)
    PASS top-checks (296 s)
    PASS block-checks (473 s)
    sign-off: 7 steps passed, 0 failed, 3729 s

    SIGNOFF PASS trig_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS trig_top: 31 passed; not applicable: antenna, rebuilt, faults

Both reports give ``"release": true``. The lock check runs here, since the
clone stands beside the locked limits, and passes at both levels. Every check
of each level, as the sign-off command printed it, is in signoff/reports
(times left out). Among them at the top::

    PASS  frozen       7 of 7 items passed
        note: placement: frozen.except allows 328 changes
        note: clock_tree: frozen.except allows 144 changes
    PASS  mutants      2 of 2 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       18 of 18 items passed

The frozen check gives ``cells_added=918 cells_removed=328 cells_resized=0
cells_moved=0 nets_rerouted=6195`` against release 1.0's routed top. The top's
sign-off took 2,329 s against 1,284 s in run 020: its bench and gate
simulation have twelve runs in place of seven (16 and 24 items, 11 and 14 in
run 020), one of them the 65,535-cycle holdoff.

The own checks::

    PASS fanout trig_tile: worst u_config.level_b_copies[14]$_SDFF_PP0_ with 15 loads, limit 16
    PASS latency trig_tile: 6 cycles on every path from band_valid band_data* to hit_valid* hit_index* (limit 10)
    PASS stage trig_tile: every stage into ranks 2 to 6 reaches 533.3 ps with no negative slack
    PASS utilization trig_tile: 58.4% at the floorplan, target 58% +/- 2
    PASS floorplan trig_tile: pins, keep-outs, macros, scan chains and routing layers as planned
    PASS slvt trig_tile: 1723 of 25261 cells are SLVT (6.8%), limit 28%
    PASS scan shift trig_tile: 9 chains, 2653 flops, 8237 bits checked
    PASS clock_report trig_tile (SS and FF)
    PASS eco-frozen: signoff/trig_top.eco.toml names what the ECO removed and added
    PASS fanout trig_top: worst u_config.g_channel[2].refine_q[5]$_DFF_P_ with 15 loads, limit 16
    PASS latency trig_top: 7 cycles on every path from trig_tile/hit_valid* trig_tile/hit_index* to trig_valid* trig_time* (limit 20)
    PASS utilization trig_top: 53.1% at the floorplan, target 52% +/- 2
    PASS floorplan trig_top: pins, keep-outs, macros, scan chains and routing layers as planned
    PASS slvt trig_top: 362 of 24925 cells are SLVT (1.5%), limit 28%
    PASS scan shift trig_top: 96 chains, 27454 flops, 113762 bits checked
    PASS clock_report trig_top (SS and FF)
    PASS flat_timing trig_top func SS: setup 21.6 ps, hold 30.0 ps
    PASS flat_timing trig_top func FF: setup 250.0 ps, hold 7.7 ps
    PASS flat_timing trig_top shift SS: setup 529.7 ps, hold 30.0 ps
    PASS flat_timing trig_top shift FF: setup 714.9 ps, hold 7.7 ps

    trig_tile four-state resets: PASS
    trig_tile four-state workload: PASS
    trig_top four-state resets: PASS
    trig_top four-state workload: PASS

The block clock report gives 274.0 to 362.0 ps of insertion at SS (88.1 ps of
skew) and 160.3 to 210.9 ps at FF (50.6 ps). Inside a tile it gives at most
161.7 ps at SS and 98.9 ps at FF from the tile's pin, with skews of 26.3 ps
and 17.4 ps. The tile alone gives 163.0 to 189.3 ps at SS and 92.2 to
109.5 ps at FF, as in run 020.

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

The three pin order files, ``trig_top.lef`` and ``trig_tile.spef`` equal run
020's byte for byte, so the neighbours' pin orders are those of release 1.0.
The hand-off constraints name ``u_store2.read_bank[23]$_DFF_P_`` as the
reference register of ``clk`` (311.8 ps at SS, 177.8 ps at FF), where release
1.0 named ``u_store2.data_near_n[39]$_DFF_P_`` (308.0 and 175.8 ps), and the
same register of ``reg_clk`` (85.4 and 47.8 ps).

Layouts
-------

The tile's final DEF and database and its LEF and three timing views are
those of run 020 byte for byte (DEF md5 e43135882ebcc920d9a8522814a461a8); its
GDS differs only in the date stamps of its records. The top's final DEF is the
one of run 021 (md5 175f4901203347465b09e61383cc2d76), and its GDS differs
from that run's only in date stamps.

Figures
-------

========================  ==============  ==============
figure                    trig_tile       trig_top
========================  ==============  ==============
setup slack, SS           +21.5 ps        +62.7 ps
hold slack, FF            +9.0 ps         +7.4 ps
static drop               0.29%           1.56%
power                     8.6 mW          151.3 mW
die area                  6,129.7 um2     75,048.6 um2
die-area goal             6,200 um2       75,100 um2
placed cells              25,261          24,925 (top's own)
synthesized cells         23,595          15,450
cell area                 3,702 um2       4,009 um2
wire length               129,317 um      384,038 um
latency                   6 cycles        13 cycles (block)
mutants caught            30 and 20       30 and 20
lines and branches        100%            100%
DRC                       0               0
========================  ==============  ==============

CI
--

``.ci/run`` on a fresh clone of 474ec4d (its package step, then ``make ci``
on all 15 cores of the machine: two steps at a time with 4 threads each, and
11 threads for the top's function check), with an empty home and nothing else
on the machine::

    PASS tile-function (72 s)
    PASS top-function (709 s)
    PASS tile-flow (27 s)
    PASS tile-equiv (8 s)
    PASS tile-early (55 s)
    PASS tile-views (2 s)
    PASS top-early (37 s)
    PASS tile-fourstate (1 s)
    PASS top-fourstate (3 s)
    PASS tile-floorplan (11 s)
    10 passed, 0 failed

It took 712 s in all, the package step included, against 427 s in run 020.
The top's function check sets the time: its mutants each run the bench, which
has twelve runs in place of seven, among them the long holdoff run.
