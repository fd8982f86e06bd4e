039: release 3.1
================

Release 3.1 is commit be9e729: release 3.0 with the register-port mend of run
038 and the SRAM's 10% derate on its setup and hold checks, the top laid out
anew by the flow, and the tile as in release 3.0.

Command
-------

``make release SIGNOFF_CORES=6`` on a fresh clone of be9e729 beside the
locked limits and bench, with an empty build folder and an empty home, on the
quiet machine. It took 5,260 s. Every step passed::

    PASS tile-layout (96 s)
    PASS tile-signoff (433 s)
    PASS tile-checks (105 s)
    PASS top-layout (821 s)
    PASS top-signoff (3587 s)
    PASS top-checks (380 s)
    PASS block-checks (543 s)
    sign-off: 7 steps passed, 0 failed, 5047 s
    PASS handoff-check: every view of build/handoff read back

A first run of the same command on another clone of be9e729, held to 7 cores
(``taskset -c 0-6``) while CI and a rebuild of release 3.0 ran on the
others, took 5,160 s and passed every step with the same figures, final DEFs
and layout picture. Its clone did not stand beside the locked limits, so its
lock check was not applicable; the run above is the release record for that
reason.

Sign-off
--------

::

    SIGNOFF PASS trig_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS trig_top: 31 passed; not applicable: antenna, rebuilt, faults

Among them the goals (tile 4 of 4 with ``power_mw`` 9.722 mW against 9.74;
top 5 of 5 with 155.27 mW against 155.4), the power stages' frozen checks,
and record 17 of 17 and 18 of 18 against runs/signoff.csv of be9e729. The
mutant check caught 30 of 30 and 20 of 20 in the tile and 30 of 30 and 18 of
20 at the top, with the same two survivors as release 3.0 (the gated logic's
enables stuck open in ``u_store1`` and ``u_refine2``). Coverage is 100% of
lines and branches at both levels. The top's bench check notes that its runs
took 65 s in all (58 s in the first run), against the 40 s after which it calls gatesim and
mutants slow; it does not fail on it.

The own checks, all passing: stage (the tile's ranks 2 to 6 as in release
3.0), latency 6 and 13 cycles, fanout 15 at both levels, utilization 58.4%
and 53.4%, SLVT 5.2% and 1.4% (340 of 24,954 cells), floorplan, scan shift
through 9 chains of the tile and 96 through the block, four-state runs of
both, the block clock report at SS and FF, and flat timing on sign-off's
extraction of both levels::

    PASS flat_timing trig_top func SS: setup 15.0 ps, hold 27.8 ps
    PASS flat_timing trig_top func FF: setup 179.2 ps, hold 10.5 ps
    PASS flat_timing trig_top shift SS: setup 454.8 ps, hold 27.8 ps
    PASS flat_timing trig_top shift FF: setup 631.9 ps, hold 10.5 ps

Both final DEFs equal those of the layouts recorded at be9e729 byte for byte
(tile 7dd025b08ef20948135eacf069910643, release 3.0's; top
5722ef4c2c6b7eea36bae61d4c58f9a4).

Against release 3.0
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 3.0 (run 037)
     - release 3.1
   * - setup slack at SS: top, flat
     - +30.2, +15.0 ps
     - +16.7, +15.0 ps
   * - hold slack at FF: top, flat
     - +5.8, +5.9 ps
     - +8.9, +10.5 ps
   * - SRAM inputs' hold at FF, flat on the flow's extraction
     - +11.3 ps against 50 ps, +6.3 ps against 55 ps
     - +14.3 ps against 55 ps
   * - block ``power_mw`` (TT, workload)
     - 155.31 mW
     - 155.27 mW
   * - top's own cells; SRAMs' Liberty power, store, clock tree, refinement
     - 33.06 mW; 16.74, 8.73, 3.48, 1.37 mW
     - 33.02 mW; 16.74, 8.78, 3.43, 1.37 mW
   * - SLVT share of the top
     - 2.2%
     - 1.4%
   * - clock insertion at SS, max: block; skew
     - 378 ps; 82 ps
     - 378 ps; 76 ps
   * - synthesized cells of the top
     - 15,569
     - 15,677
   * - cell area of the top
     - 3,988 um2
     - 3,993 um2
   * - utilization at the floorplan, top
     - 53.3%
     - 53.4%
   * - static drop, top
     - 1.48%
     - 1.48%

The SRAM rows come from flat timing at FF with the flow's extraction of each
release's layout (``report_checks -path_delay min`` to every SRAM input),
release 3.0's from a rebuild of 29a4b51 timed once with its own constraints
and once with the two ``-cell_check`` lines added. The derate takes 5 ps off
every SRAM input's hold check, and release 3.0's layout still meets it.

Port registers' clock arrival
-----------------------------

From the block clock report, in ps from ``clk``, against release 2.0's
(scripts/port_arrival_release_2_0.txt):

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 14 14 14 14

   * - group
     - corner
     - min
     - mean
     - max
     - min against 2.0
     - max against 2.0
   * - band (in the tiles)
     - SS
     - 345.1
     - 353.1
     - 361.0
     - +32.9
     - +23.5
   * - reconstruction
     - SS
     - 340.1
     - 349.0
     - 361.0
     - +30.2
     - +30.0
   * - triggers
     - SS
     - 337.6
     - 352.9
     - 359.2
     - +27.7
     - +29.6
   * - ``time_clear``
     - SS
     - 343.3
     - 343.3
     - 343.3
     - +32.4
     - +32.4
   * - band (in the tiles)
     - FF
     - 204.9
     - 212.2
     - 219.1
     - +19.6
     - +12.0
   * - reconstruction
     - FF
     - 199.3
     - 206.2
     - 215.1
     - +17.1
     - +17.0
   * - triggers
     - FF
     - 197.5
     - 208.7
     - 213.1
     - +15.1
     - +16.6
   * - ``time_clear``
     - FF
     - 202.0
     - 202.0
     - 202.0
     - +19.0
     - +19.0

Each figure lies within 6 ps of release 3.0's (run 037).

Pins
----

``make check-pins PINS_REFERENCE=`` the build folder of a rebuild of 29a4b51
(release 3.0, ``make handoff``, whose final DEFs equal run 037's)::

    PASS pins build/handoff/trig_top.lef: 2027 pins, as in .../handoff/trig_top.lef
    PASS pins build/trig_tile/views/trig_tile.lef: 195 pins, as in .../trig_tile/views/trig_tile.lef
    PASS pins build/handoff/pins_controller.txt: 332 pins in order, as in .../handoff/pins_controller.txt
    PASS pins build/handoff/pins_decimators.txt: 664 pins in order, as in .../handoff/pins_decimators.txt
    PASS pins build/handoff/pins_dsp.txt: 1029 pins in order, as in .../handoff/pins_dsp.txt
    PASS pins: 5 files give every pin at the place, layer and shape of the reference

CI
--

CI of be9e729 (``.ci/run`` on a fresh clone) passed 12 of 12 steps both
times. Held to 8 cores (``taskset -c 7-14``) while the first release run held
the other seven, it took 1,360 s; on all 15 cores of the quiet machine, 1,059
s, inside the 20-minute aim. The top's mutant check was the last to end each
time::

    8 cores:  06:48:04 PASS top-bench (636 s)   06:50:32 PASS top-coverage (784 s)   07:00:04 PASS top-mutants (1356 s)
    15 cores: 08:23:05 PASS top-bench (438 s)   08:25:34 PASS top-coverage (587 s)   08:33:24 PASS top-mutants (1057 s)
    12 passed, 0 failed

What was not run
----------------

The extra bench of the register port's resets does not count at a release,
so the release bars rest on the locked bench, which has no such case; CI and
the coverage and mutant checks of the sign-off run do run it. Releases 1.0 to
2.0 were not timed again with the SRAM's derated checks.
