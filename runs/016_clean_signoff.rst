016: clean sign-off of both levels and the hand-off
===================================================

One run of ``make signoff handoff handoff-check`` (``SIGNOFF_CORES=6``) on a
fresh clone of commit e120885 with an empty build folder, in a shell with an
empty environment and home. It rebuilt both levels from RTL to GDS, ran the
sign-off command on each, every own script and the hand-off views with their
read-back.

A first attempt at commit 81e6dcf stopped after 48 s: the sign-off steps run
side by side, and the level makes inherited the parallel job slots, so the
stock flow ran its three placement stages at once and the tile's stage found
no input database. Each level's make now runs with ``-j 1`` (e120885).

Reproduction
------------

Both layouts came out byte for byte as in the project's own build: the tile's
final DEF and netlist equal those of run 006, and the top's those of run 013.
The ``record`` check of both levels compared the run's figures with
runs/signoff.csv and passed.

Verdicts
--------

The steps of the sign-off target::

    PASS tile-layout (183 s)
    PASS tile-checks (251 s)
    PASS tile-signoff (958 s)
    PASS top-layout (833 s)
    PASS top-checks (691 s)
    PASS block-checks (1196 s)
    FAIL top-signoff (3935 s)
    sign-off: 6 steps passed, 1 failed, 5076 s

Because the sign-off target failed, the same make did not go on to the
hand-off, which was run next in the same clone (below).

Tile::

    PASS  slack        30 of 30 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS trig_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Top::

    PASS  electrical   13 of 13 items passed
    PASS  slack        39 of 39 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    OPEN  goals        3 of 4 items passed
        fail die_area_um2: 75049 (at most 74400) [open: ...]
    FAIL  record       17 of 18 items passed
        fail power_mw: 151.2, recorded as 82.356 (within 1.65)
    SIGNOFF FAIL trig_top (not signed off): 27 passed; failed: record; open: goals

The ``record`` check failed on the power alone. Run 013 had recorded
82.4 mW because its ``levels`` check had failed: with no run of the tile's own
on that tile GDS, the power check left out the eight tiles' 8.6 mW each
(68.8 mW). Here the tile's own run came first, the tiles counted, and the
figure is 151.2 mW, as in run 010 (150.7 mW). The power figure was recorded
again with ``signoff run signoff/trig_top.toml --only power --record`` in the
same clone and build (``figures: power_mw=151.2``), and runs/signoff.csv now
holds it. The whole
sign-off of the top was then run once more on the same clean build with the
committed figures (commit b443002, 2,639 s on 12 cores)::

    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    OPEN  goals        3 of 4 items passed
        fail die_area_um2: 75049 (at most 74400) [open: ...]
    PASS  record       18 of 18 items passed
    SIGNOFF OPEN trig_top (not signed off): 28 passed; open: goals

The full ``make signoff`` from an empty build was not repeated after the
correction.

The ``lock`` check had nothing to compare in the clone, which lies outside
the project's usual place beside the locked limits; it passed in run 013 in
the project's checkout. The die-area goal stands in signoff/pending (runs 012
and 013), so with the power recorded again the top's verdict is SIGNOFF OPEN,
not PASS.

Own checks
----------

::

    PASS fanout trig_top: worst u_config.g_channel[0].refine_q[3]$_DFF_P_ with 14 loads, limit 16
    PASS latency trig_top: 7 cycles on every path from trig_tile/hit_valid* trig_tile/hit_index* to trig_valid* trig_time* (limit 20)
    PASS utilization trig_top: 51.8% at the floorplan, target 52% +/- 2
    PASS floorplan trig_top: pins, keep-outs, macros, scan chains and routing layers as planned
    PASS slvt trig_top: 277 of 24335 cells are SLVT (1.1%), limit 28%
    PASS scan shift trig_top: 96 chains, 27322 flops, 113894 bits checked
    PASS clock_report trig_top (SS and FF)
    PASS flat_timing trig_top func SS: setup 21.6 ps, hold 30.0 ps
    PASS flat_timing trig_top func FF: setup 249.2 ps, hold 10.5 ps
    PASS flat_timing trig_top shift SS: setup 525.9 ps, hold 30.0 ps
    PASS flat_timing trig_top shift FF: setup 713.3 ps, hold 10.5 ps

The tile's own checks (fanout 15 loads, latency 6 cycles, every coarse stage
at least 533.3 ps with no negative slack, utilization 58.4%, floorplan, SLVT
6.8%, scan shift through 9 chains, clock report at SS and FF) and the
four-state runs of both levels passed too.

In this run the top's clock report and flat timing ran beside the top's
sign-off run, before its extraction was written, so they read the layout's own
parasitics for the top (insertion 334.0 ps at SS, flat setup +21.6 ps). Run
013 read sign-off's extraction on the same layout (342.7 ps, +13.5 ps). Both
pass; the sign-off target now starts each level's own checks after its sign-off
run (1d65b3f), so they always read sign-off's extraction.

Hand-off
--------

``make handoff handoff-check`` then ran in the same clone (466 s) and wrote
every view under build/handoff: the GDS with the tiles merged and the SRAMs as
empty references to ``fakeram7_64x256``, the LEF, SS and FF Liberty written in
a session each, both levels' netlists in one file, the SPEF of each level,
stand-alone constraints of both modes and the three pin orders. The read-back
opened each view once::

    PASS handoff-check netlist func: 226439 instances, 8 tile copies, parasitics on every driven net,
         check_setup clean but for 2 bounded inputs, setup 13.5 ps and hold 30.0 ps at SS
    PASS handoff-check netlist shift: 226439 instances, 8 tile copies, parasitics on every driven net,
         check_setup clean but for 0 bounded inputs, setup 525.9 ps and hold 30.0 ps at SS
    PASS handoff-check views: trig_top 197.694 x 379.620 um, 2025 signal pins alike in the netlist,
         abstract, both models and the pin orders
    PASS handoff-check gds: trig_top with 8 trig_tile merged and 8 fakeram7_64x256 to merge
    PASS handoff-check: every view of build/handoff read back

The two bounded inputs are ``rst_n`` and ``reg_rst_n``, which have a maximum
delay to their synchronizers and no input delay. The constraints state the
insertion that the neighbours must match: ``clk`` 308.0 ps at SS and 175.8 ps
at FF, ``reg_clk`` 85.4 ps and 47.7 ps.

Release
-------

Release 1.0 was not cut and no tag was made. The release bars allow no open
item, and the die-area goal of the top is open: with the register copies that
the fanout rule needs, the strip at the specification's 52% gives 75,049 um2
against 74,400 um2.

Later change of the goal
------------------------

The 74,400 um2 die-area goal in this record was the block's outline with the
RTL frozen at e0f61f2. The locked goal is now at most 75,100 um2, the outline
at the same 52% with the register copies that the fanout rule needs at the
top (run 012), so the row in signoff/pending was removed. The layout is
unchanged.
