032: release 2.0
================

Release 2.0 is commit 8abe9f9: release 1.2's function in rtl/ and tb/, laid
out anew with the power measures of runs 027 to 031.

Command
-------

``make release SIGNOFF_CORES=6`` on a fresh clone of 8abe9f9 beside the
locked limits and bench, with an empty build folder and an empty home. It
took 4,749 s. Every step passed::

    PASS tile-layout (92 s)
    PASS tile-signoff (452 s)
    PASS tile-checks (116 s)
    PASS top-layout (754 s)
    PASS top-signoff (3289 s)
    PASS top-checks (295 s)
    PASS block-checks (438 s)
    sign-off: 7 steps passed, 0 failed, 4573 s
    PASS handoff-check: every view of build/handoff read back

Sign-off
--------

::

    SIGNOFF PASS trig_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS trig_top: 31 passed; not applicable: antenna, rebuilt, faults

Among them: goals 5 of 5 at the top (``power_mw`` 138.5 mW against 140.1)
and the tile's power goal (8.556 mW against 8.56), the frozen checks of both
power stages (the tile's 168 cells resized, none moved or removed), record 18
of 18, and coverage at 100% of lines and branches with the extra bench. The
own checks passed as in the release 1.2 run, and the block clock report gave
the port registers within +8.7 ps at SS and -4.3 ps at FF of release 1.2's::

    recon       1028    309.9    322.0    331.0    301.2    329.9     +8.7     +1.1  met met
    time_clear     1    183.0    183.0    183.0    187.3    187.3     -4.3     -4.3  met met

Flat timing: setup +20.7 ps at SS and hold +9.8 ps at FF in ``func``. The
hand-off netlist read back with setup +11.2 ps and hold +30.2 ps at SS on the
flow's own extraction.

Both final DEFs equal those of runs 030 and 031's layouts byte for byte (tile
be63049377ccfafcacabda5af2ce126f, top 72cdc31dc959bc665c805350bf771eb1), so
the figures recorded in runs/signoff.csv from those layouts are this run's.

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2 (run 025)
     - release 2.0
   * - block ``power_mw`` (TT, workload)
     - 151.3 mW
     - 138.5 mW
   * - top's own cells, SRAMs' Liberty power among them
     - 42.47 mW
     - 30.05 mW
   * - SRAMs' Liberty power
     - 25.77 mW
     - 15.27 mW
   * - reconstruction store, refinement, clock tree of the top
     - 8.19, 2.53, 3.46 mW
     - 7.96, 1.25, 3.12 mW
   * - tile ``power_mw``
     - 8.606 mW
     - 8.556 mW
   * - tile filter, clock tree, configuration
     - 5.96, 1.08, 0.85 mW
     - 5.95, 1.08, 0.83 mW
   * - setup slack at SS: tile, top, flat
     - +21.5, +62.7, +21.6 ps
     - +20.7, +57.1, +20.7 ps
   * - hold slack at FF: tile, top, flat
     - +9.0, +7.4, +7.7 ps
     - +8.1, +6.5, +9.8 ps
   * - clock insertion at SS, max: tile, block
     - 189, 362 ps
     - 189, 365 ps
   * - clock skew at SS: tile, block
     - 26, 88 ps
     - 27, 64 ps
   * - port registers' arrival against release 1.2 (SS, FF)
     - 0
     - -0.6 to +8.7 ps, -4.3 to +2.2 ps
   * - synthesized cells: tile, top
     - 23,595, 15,450
     - 23,595, 15,570
   * - die area: tile, block
     - 6,130, 75,049 um2
     - 6,130, 75,049 um2
   * - utilization at the floorplan: tile, top
     - 58.4%, 53.1%
     - 58.4%, 53.3%
   * - static drop: tile, top
     - 0.29%, 1.56%
     - 0.28%, 1.33%

Power by unit comes from ``make power-units`` on these layouts. Leakage at TT
is 0.023 mW a tile (0.27%) and 1.23 mW in the block (0.89%), of which the
SRAMs' views give 1.03 mW. Against release 1.2 the block saves 12.8 mW: 10.5
in the SRAMs' clock pins, 1.3 in the refinement, 0.3 in the top's clock tree
0.4 in the tiles and 0.3 in the rest, most of it in the store.

Pins
----

``make check-pins PINS_REFERENCE=`` the build folder of run 025 (a fresh clone
of 93096bc) compared the hand-off LEFs of the block and the tile and the three
pin-order files::

    PASS pins build/handoff/trig_top.lef: 2027 pins, as in .../handoff/trig_top.lef
    PASS pins build/trig_tile/views/trig_tile.lef: 195 pins, as in .../trig_tile/views/trig_tile.lef
    PASS pins: 5 files give every pin at the place, layer and shape of the reference

Mutants
-------

The default draw caught 30 of 30 and 20 of 20 in the tile, and 30 of 30 and
18 of 20 at the top. The two survivors are the gated logic's enables stuck
open: ``write_phase[0]`` stuck at 0 in bank 0's gate enable of ``u_store1``,
and ``read_late | hit_valid`` stuck at 1 in ``u_refine2``'s late-level gate.
Each clocks its registers in every cycle, as release 1.2 did, and no output
defined by the specification shows it. The proof that would replace them did
not end in its time. The mutant check flattens the design, so the extra
bench's checkers, bound into the store and the refinement, do not act there;
they act in the coverage runs. At seed 1 the top caught 30 of 30 and 19 of 20,
whose survivor (``master_channel`` load stuck on) is run 024's.

CI
--

CI of 8abe9f9 passed 10 of 10 steps in 1,706 s on 15 cores with the
release's top sign-off beside it, over the 20-minute aim; the top's function
check took 1,705 s of it (bench 563 s with its build, coverage, mutants), and
its twelve runs took 54 s against the bench's 40 s. Held to 8 cores
(``CI_CORES=8``), with the release's last 25 minutes beside it, every other
step passed within 4 minutes, but ``ci.mk`` gives the top's function check only
the 4 threads left after one lane of 4: its bench ended after 1,849 s and its
coverage after 3,054 s, and its mutant check had not ended when this record was
written, so no 8-core time is recorded.
