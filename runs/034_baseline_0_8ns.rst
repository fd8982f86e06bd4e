034: release 2.0's layouts at 0.8 ns
====================================

Release 2.0's routed layouts (run 032's build of 8abe9f9, final DEFs
be63049377ccfafcacabda5af2ce126f for the tile and
72cdc31dc959bc665c805350bf771eb1 for the top) were timed at the limits of
release 3.0 with no other change: the constraints of b1e68d3 (800 ps, band
320 ps, reconstruction 360 ps, triggers 400 ps) and the SRAM arrays at
5.56 mW. The commands were ``signoff run ... --only slack,clocks,electrical``
at each level, ``make check-stage`` on the tile, ``make report-groups`` at
both levels (worst path of each group and the cells on the failing paths, on
the flow's extraction, flat at the top), ``signoff run ... --only power`` and
``make power-units``.

Timing
------

::

    FAIL  slack  setup/func/SS: -0.068194 ns, u_config.phase[6].tap[5].value[6]$_SDFF_PP0_/QN to
                 u_filter.phase[6].partial[29]$_DFF_P_/D; 797 of 5378 endpoints miss, by 21.98 ns in all   (tile)
    FAIL  slack  setup/func/SS: -0.031793 ns, u_config.g_channel[1].delay_q[2]$_DFF_P_/QN to
                 u_refine1.current_levels[13]$_DFF_P_/D; 21 of 15422 endpoints miss, by 0.1625 ns in all   (top)
                 min_period/func/SS: -0.078206 ns, u_tile0/clk                                              (top)

Hold held at FF (tile +8.1 ps, top +6.5 ps) and the electrical checks passed
at both levels. The top's ``min_period`` miss is the tile's own worst path as
its timing model records it. Flat, on the flow's extraction, setup missed by
77.7 ps on 3,200 endpoints inside the tiles.

Stages of the tile, on the flow's extraction::

    rank registers    delay    slack verdict  start -> end
       2       442    789.4    -77.7    fail  u_config.phase[3].tap[5].value[3]$_SDFF_PP0_/QN -> u_filter.phase[3].partial[32]$_DFF_P_/D
       3       113    790.7    -65.9    fail  u_config.phase[5].tap[6].value[8]$_SDFF_PP0_/QN -> u_filter.phase[5].result[13]$_DFF_P_/D
       4        32    789.9    -70.9    fail  u_config.scale_copies[3]$_SDFF_PP0_/QN -> u_levels.low_b[1]$_DFF_P_/D
       5        74    794.1    -70.6    fail  u_levels.high_a[0]$_DFF_P_/QN -> u_qualifier.glitch_ok_q[7]$_DFF_P_/D
       6        32    672.7     76.4    pass  u_qualifier.fall_a_q[0]$_SDFF_PP0_/QN -> hit_index_q[18]$_SDFF_PP0_/D

Four of the five stages miss by 66 to 78 ps, more evenly than the slack at
888.9 ps suggested: release 2.0's repairs had stopped at about 20 ps of slack
in every rank. Of the tile's ports, ``rst_n`` into the configuration's clock
gate enables misses by 68.7 ps against its 400 ps budget.

Groups of the top's paths, flat (worst slack in ps and failing endpoints)::

    band ports                              2312        0        52.3
    reconstruction ports                    1028        0        39.1
    trigger ports                            196        0        52.4
    time_clear port                            1        0       154.3
    register and scan ports                  295        0        21.9
    clock-gate enables                        48        3       -34.1   delay_q[2] -> u_store1.u_bank0_gate ENA
    band capture                             272        0       240.1
    hit qualification                        104        0        96.5
    store                                   7107        0        18.6
    issue                                   1329        3       -19.5   u_core_reset.stage[1] -> u_refine3.trig_time_n[36]
    refinement                              2186       28       -44.7   delay_q[2] -> u_refine1.current_levels[13]
    register port and configuration         2514        0        58.8

The port budgets hold on release 2.0's layout. The top's misses start at the
channel's delay setting and at the core reset, both high-fanout registers.

Cells on the failing paths, by threshold and drive::

    tile   3,411: LVT 1,069 (x1 907, x2 149), RVT 2,003 (x1 1,664, x2 303), SLVT 339 (x1 242, x2 87)
    flat  21,634: LVT 7,255 (x1 6,147, x2 1,020), RVT 12,284 (x1 9,737, x2 2,372), SLVT 2,095

Two thirds of them are RVT and most are the smallest size, so threshold swaps
and sizing on the failing cones have room before any logic moves between
ranks.

Power
-----

With the workload at 0.8 ns and the arrays at 5.56 mW, release 2.0's layouts
draw 153.37 mW: the top's own cells 32.94 mW (the SRAMs' Liberty power 16.74
of it), eight tiles at 9.494 mW and the arrays' 44.48 mW. Scaled from 138.5 mW
at 1.125 GHz this was expected at about 153.8 mW. The tile's units, in mW:
filter 6.60, clock tree 1.20, configuration 0.92, qualifier 0.40, scaling 0.21,
comparators 0.16. The top's: SRAMs 16.74, reconstruction store 8.70, clock
tree 3.45, refinement 1.35, issue and holdoff 1.10, configuration 0.74, port
buffers 0.44, band registers 0.22, hit qualification 0.11, register port 0.08.

The power check of the top, run with ``--only`` beside a partial tile run,
gave ``power_mw=77.419``, the tiles counted at 0 mW; ``make power-units`` adds
them at the tile run's figure (153.373 mW).
