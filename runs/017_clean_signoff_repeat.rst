017: clean sign-off repeated with the power recorded
====================================================

Run 016 ended with the top's ``record`` check failed on the power figure,
which was recorded again and confirmed by a second sign-off of the top on the
same build, but the whole clean run was not repeated. This run repeats it: one
``make signoff SIGNOFF_CORES=8`` on a fresh clone of commit ebd9488 with an
empty build folder and an empty home.

Verdicts
--------

::

    PASS tile-layout (90 s)
    PASS tile-signoff (483 s)
    PASS tile-checks (137 s)
    PASS top-layout (543 s)
    PASS top-signoff (2097 s)
    PASS top-checks (385 s)
    PASS block-checks (686 s)
    sign-off: 7 steps passed, 0 failed, 3416 s

Tile::

    PASS  record       17 of 17 items passed
    SIGNOFF PASS trig_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Top::

    PASS  slack        39 of 39 items passed
    PASS  mutants      2 of 2 items passed, 1915 s
        note: survivor 22 (all): rtl/trig_qualifier.v:273: u_tile4.u_qualifier.negative_seen[3] inverted ...
    PASS  drc          3 of 3 items passed, 2094 s
    PASS  levels       1 of 1 items passed
    OPEN  goals        3 of 4 items passed
        fail die_area_um2: 75049 (at most 74400) [open: ...]
    PASS  record       18 of 18 items passed
    SIGNOFF OPEN trig_top (not signed off): 28 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults

Both layouts came out as in runs 006 and 013 (the same final DEF and netlist),
and every figure of both levels lies within the record's 2%. The tile is
signed off. The top's one open item is the die-area goal in signoff/pending,
so the block is not signed off.

Own checks
----------

Every own check ran after its level's sign-off run and read sign-off's export
and extraction of both levels::

    PASS fanout trig_top: worst u_config.g_channel[0].refine_q[3]$_DFF_P_ with 14 loads, limit 16
    PASS latency trig_top: 7 cycles on every path from trig_tile/hit_valid* trig_tile/hit_index* to trig_valid* trig_time* (limit 20)
    PASS utilization trig_top: 51.8% at the floorplan, target 52% +/- 2
    PASS scan shift trig_top: 96 chains, 27322 flops, 113894 bits checked, 1 s
    PASS flat_timing trig_top func SS: setup 21.6 ps, hold 30.0 ps
    PASS flat_timing trig_top func FF: setup 251.7 ps, hold 10.4 ps
    PASS flat_timing trig_top shift SS: setup 530.2 ps, hold 30.0 ps
    PASS flat_timing trig_top shift FF: setup 715.1 ps, hold 10.4 ps

The block clock report at SS gives 272.2 to 342.0 ps of insertion from
``clk`` (69.9 ps of skew) and 134.3 to 161.7 ps inside a tile (26.3 ps); at FF
159.0 to 209.6 ps (50.6 ps). The tile's own checks and the four-state runs of
both levels passed as in run 016.

Run 013 gave 13.5 ps of flat setup at SS on the same layouts. The check reads
sign-off's export and extraction of a level unless the routed database is
newer, and then the flow's own. Run again on a copy of this build with both
databases newer (``make check-flat LEVEL=trig_top``), it reads the flow's
netlists and parasitics of both levels and gives 13.5 ps again (FF hold
10.5 ps). By the same rule run 016 read the top's parasitics from the flow and
the tile's from sign-off, and it also gave 21.6 ps, so the 8.1 ps lie between
the tile's two extractions, the flow's being the more pessimistic. Run 013's
record names sign-off's extraction for its 13.5 ps, which equal the figure
with the flow's extraction of the tile::

    parasitics build/trig_top/final.spef, build/trig_tile/final.spef for each copy
    PASS flat_timing trig_top func SS: setup 13.5 ps, hold 30.0 ps

Not run
-------

The hand-off was not written in this run; run 016 wrote and read it back on
the same layouts. The ``lock`` check had nothing to compare in the clone, as
in run 016.

Later change of the goal
------------------------

The 74,400 um2 die-area goal in this record was the block's outline with the
RTL frozen at e0f61f2. The locked goal is now at most 75,100 um2, the outline
at the same 52% with the register copies that the fanout rule needs at the
top (run 012), so the row in signoff/pending was removed. The layout is
unchanged.
