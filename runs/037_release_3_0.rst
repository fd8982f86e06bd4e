037: release 3.0
================

Release 3.0 is commit 29a4b51: the block at 1.25 GHz with release 2.0's
outline, pins, pin orders, ports, function and latency in cycles, laid out
anew with the measures of runs 035 and 036.

Command
-------

``make release SIGNOFF_CORES=6`` on a fresh clone of 29a4b51 beside the
locked limits and bench, with an empty build folder and an empty home, held
to 7 of the machine's 15 cores (``taskset -c 0-6``) because CI held to 8 cores
ran on the others. It took 6,125 s. Every step passed::

    PASS tile-layout (93 s)
    PASS tile-signoff (567 s)
    PASS tile-checks (102 s)
    PASS top-layout (1217 s)
    PASS top-signoff (4122 s)
    PASS top-checks (335 s)
    PASS block-checks (482 s)
    sign-off: 7 steps passed, 0 failed, 5914 s
    PASS handoff-check: every view of build/handoff read back

Sign-off
--------

::

    SIGNOFF PASS trig_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS trig_top: 31 passed; not applicable: antenna, rebuilt, faults

Among them the goals (tile 4 of 4 with ``power_mw`` 9.722 mW against 9.74;
top 5 of 5 with 155.31 mW against 155.4), the power stages' frozen checks,
and record 17 of 17 and 18 of 18 against runs/signoff.csv of 29a4b51. The
mutant check caught 30 of 30 and 20 of 20 in the tile and 30 of 30 and 18 of
20 at the top, with release 2.0's two survivors (the gated logic's enables
stuck open in ``u_store1`` and ``u_refine2``). Coverage is 100% of lines and
branches at both levels.

The own checks, all passing: stage (ranks 2 to 6 at 685, 721, 708, 678 and
640 ps of path, 10.3 ps the least slack on the flow's extraction), latency 6
and 13 cycles, fanout 15 at both levels, utilization 58.4% and 53.3%, SLVT
5.2% and 2.2%, floorplan, scan shift through 9 chains of the tile and 96
through the block, four-state runs of both, the block clock report at SS and
FF, and flat timing::

    PASS flat_timing trig_top func SS: setup 15.0 ps, hold 27.8 ps
    PASS flat_timing trig_top func FF: setup 206.1 ps, hold 5.9 ps
    PASS flat_timing trig_top shift SS: setup 428.5 ps, hold 27.8 ps
    PASS flat_timing trig_top shift FF: setup 622.6 ps, hold 5.9 ps

Both final DEFs equal those of the layouts recorded at 29a4b51 byte for byte
(tile 7dd025b08ef20948135eacf069910643, top
645b36eb0c5681bc7ca69f5b04f12561).

Against release 2.0
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.0 (run 032), 888.9 ps
     - release 3.0, 800 ps
   * - setup slack at SS: tile, top, flat
     - +20.7, +57.1, +20.7 ps
     - +15.0, +30.2, +15.0 ps
   * - hold slack at FF: tile, top, flat
     - +8.1, +6.5, +9.8 ps
     - +10.1, +5.8, +5.9 ps
   * - worst path of tile ranks 2 to 6
     - 789, 791, 790, 794, 673 ps
     - 685, 721, 708, 678, 640 ps
   * - block ``power_mw`` (TT, workload)
     - 138.5 mW (153.37 mW at 0.8 ns, run 034)
     - 155.31 mW
   * - tile ``power_mw``; filter, clock tree, configuration
     - 8.556 mW; 5.95, 1.08, 0.83 mW
     - 9.722 mW; 6.73, 1.22, 0.97 mW
   * - top's own cells; SRAMs' Liberty power, store, clock tree, refinement
     - 30.05 mW; 15.27, 7.96, 3.12, 1.25 mW
     - 33.06 mW; 16.74, 8.73, 3.48, 1.37 mW
   * - SLVT share: tile, top
     - 6.0%, 1.1%
     - 5.2%, 2.2%
   * - clock insertion at SS, max: tile, block
     - 189, 365 ps
     - 215, 378 ps
   * - clock skew at SS: tile, block
     - 27, 64 ps
     - 23, 82 ps
   * - port registers' arrival against release 2.0 (SS, FF)
     - 0
     - +22.9 to +38.1 ps, +11.4 to +22.8 ps
   * - synthesized cells: tile, top
     - 23,595, 15,570
     - 23,590, 15,569
   * - cell area: tile, top
     - 3,686, 3,965 um2
     - 3,713, 3,988 um2
   * - die area: tile, block
     - 6,130, 75,049 um2
     - 6,130, 75,049 um2
   * - utilization at the floorplan: tile, top
     - 58.4%, 53.3%
     - 58.4%, 53.3%
   * - static drop: tile, top
     - 0.28%, 1.33%
     - 0.35%, 1.48%

Release 2.0's power is at 1.125 GHz with the arrays at 5 mW; at 0.8 ns with
5.56 mW arrays the same layouts draw 153.37 mW (run 034), so release 3.0 adds
1.94 mW: 1.82 mW in the tiles (0.23 mW each) and 0.12 mW in the top's own
cells. The block's figure rests on the SRAMs' typical-only view and assumed
array power, so it is an estimate.

Pins
----

``make check-pins PINS_REFERENCE=`` run 032's build folder (release 2.0)::

    PASS pins build/trig_tile/views/trig_tile.lef: 195 pins, as in .../trig_tile/views/trig_tile.lef
    PASS pins build/handoff/pins_controller.txt: 332 pins in order, as in .../handoff/pins_controller.txt
    PASS pins build/handoff/pins_decimators.txt: 664 pins in order, as in .../handoff/pins_decimators.txt
    PASS pins build/handoff/pins_dsp.txt: 1029 pins in order, as in .../handoff/pins_dsp.txt
    PASS pins: 5 files give every pin at the place, layer and shape of the reference

CI
--

CI of 29a4b51 (``.ci/run`` on a fresh clone) passed 12 of 12 steps both
times. Held to 8 cores (``taskset -c 7-14``) while this release ran on the
other seven, it took 1,410 s; on all 15 cores of the quiet machine after the
release, 1,233 s, 33 s over the 20-minute aim. The top's mutant check was the
last to end each time::

    8 cores:  16:44:17 PASS top-bench (622 s)   16:47:14 PASS top-coverage (799 s)   16:57:22 PASS top-mutants (1407 s)
    15 cores: 18:26:37 PASS top-bench (577 s)   18:29:48 PASS top-coverage (768 s)   18:37:30 PASS top-mutants (1230 s)
    12 passed, 0 failed

Against release 2.0's CI (1,706 s on 15 cores beside the release's top
sign-off, and no 8-core time) the three sign-off runs of the top's function
check took 473 s off on 15 cores. What is left is the mutant check's own
chain (run 033).
