Runs
====

Every run that reached a stage is listed, at SS unless noted. Timing is setup
WNS and TNS in ps, hold is the worst hold slack in ps, and area is the
standard-cell area in um2. A dash marks a figure that the stage does not give.

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 10 9 9 8 9 8 13

   * - run
     - level
     - stage
     - commit
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - 001
     - trig_tile
     - synthesis, TAPS 6 to 8
     - before f0e8060
     - met
     - 0
     - -
     - -
     - -
     - 2,610 to 3,321
   * - 002
     - trig_top
     - synthesis
     - before f0e8060
     - met
     - 0
     - -
     - -
     - -
     - -
   * - 003
     - trig_tile
     - detailed placement
     - before f0e8060
     - -67.2
     - -1,172.8
     - -
     - -
     - -
     - 3,534
   * - 004
     - trig_tile
     - detailed placement
     - f0e8060
     - -19.6
     - -72.6
     - -
     - -
     - -
     - 3,367 (synthesis)
   * - 005
     - trig_tile
     - detailed placement, both corners repaired
     - e3bc1f2
     - +13.2
     - 0
     - -
     - -
     - -
     - 3,672
   * - 006
     - trig_tile
     - sign-off
     - e0f61f2
     - +21.5
     - 0
     - +9.0
     - 0
     - 0
     - 3,702
   * - 007
     - trig_top
     - detailed placement
     - 501c849
     - +79.5
     - 0
     - +33.5
     - -
     - -
     - 3,058
   * - 008
     - trig_top
     - bench, coverage, mutants
     - 5ef21ff
     - -
     - -
     - -
     - -
     - -
     - -
   * - 009
     - trig_top
     - sign-off checks, run 4
     - 501c849
     - +57.3
     - 0
     - +4.9
     - 10
     - 0
     - 3,368
   * - 010
     - trig_top
     - whole sign-off
     - 637b4ff
     - +57.3
     - 0
     - +4.9
     - 10
     - 0
     - 3,368
   * - 011
     - trig_top
     - global route, strip sizing, SRAM origin, keep-out
     - 65f0187
     - +37.0
     - 0
     - +10.3
     - 1
     - -
     - 2,872 (floorplan)
   * - 012
     - trig_top
     - synthesis, fanout copies
     - 209e185
     - -
     - -
     - -
     - -
     - -
     - 3,288 (floorplan)
   * - 013
     - trig_top
     - whole sign-off, recorded
     - a8a11c4
     - +69.1
     - 0
     - +9.0
     - 0
     - 0
     - 3,919
   * - 014
     - trig_top
     - bench, coverage, mutants
     - 8798ac0
     - -
     - -
     - -
     - -
     - -
     - -
   * - 015
     - both
     - continuous integration
     - 898ef2d
     - -
     - -
     - -
     - -
     - -
     - -
   * - 016
     - both
     - clean sign-off and hand-off
     - e120885
     - +21.5 / +69.1
     - 0
     - +9.0 / +9.0
     - 0
     - 0
     - 3,702 / 3,919
   * - 017
     - both
     - clean sign-off repeated
     - ebd9488
     - +21.5 / +69.1
     - 0
     - +9.0 / +9.0
     - 0
     - 0
     - 3,702 / 3,919
   * - 018
     - both
     - clean sign-off and hand-off
     - 1a56869
     - +21.5 / +69.1
     - 0
     - +9.0 / +9.0
     - 0
     - 0
     - 3,702 / 3,919
   * - 019
     - both
     - clean sign-off and hand-off, one make
     - 4248489
     - +21.5 / +69.1
     - 0
     - +9.0 / +9.0
     - 0
     - 0
     - 3,702 / 3,919
   * - 020
     - both
     - release 1.0: sign-off with the release bars, hand-off, one make
     - fc17173
     - +21.5 / +69.1
     - 0
     - +9.0 / +9.0
     - 0
     - 0
     - 3,702 / 3,919

   * - 021
     - trig_top
     - release 1.1: the holdoff by ECO on release 1.0's routed top, whole sign-off with --record
     - d426f7d
     - +62.7
     - 0
     - +7.4
     - 0
     - 0
     - 4,009

   * - 022
     - both
     - release 1.1: sign-off with the release bars, hand-off, one make
     - 474ec4d
     - +21.5 / +62.7
     - 0
     - +9.0 / +7.4
     - 0
     - 0
     - 3,702 / 4,009

   * - 023
     - all three
     - the ECO in its own form: both layouts rebuilt byte for byte, whole sign-off of trig_tile, trig_top and trig_top_holdoff
     - f92d9e8
     - +21.5 / +69.1 / +62.7
     - 0
     - +9.0 / +9.0 / +7.4
     - 0
     - 0
     - 3,702 / 3,919 / 4,009

   * - 024
     - all three
     - bench: mutant draws at seeds 1 and 2, reads among triggers, HOLDOFF in the random writes
     - dedff38
     - -
     - -
     - -
     - -
     - -
     - -

   * - 025
     - all three
     - release 1.2: sign-off with the release bars, hand-off, one make
     - 93096bc
     - +21.5 / +69.1 / +62.7
     - 0
     - +9.0 / +9.0 / +7.4
     - 0
     - 0
     - 3,702 / 3,919 / 4,009

   * - 026
     - trig_top
     - release 1.2's function laid out anew, timing and power (tile as release 1.2)
     - 04f0d74
     - +131.1
     - 0
     - +8.6
     - 0
     - 0
     - -

   * - 027
     - trig_top
     - bank gates placed by their enables, stopped after the clock tree
     - before 940d932
     - -
     - -
     - -
     - -
     - -
     - -

   * - 028
     - trig_top
     - bank reads and refinement registers gated, timing and power
     - before 940d932
     - +82.7
     - 0
     - +5.6
     - 0
     - 0
     - -

   * - 029
     - both
     - downsizing after the tile's tree and in the power stage of both levels
     - before 1db66e4
     - +20.7 / -
     - 0
     - +8.1 / -
     - 0
     - 0
     - -

   * - 030
     - trig_top
     - row buffers one size down and register heads trimmed, port registers against release 1.2
     - before 8abe9f9
     - -
     - 0
     - -
     - 0
     - 0
     - -

   * - 031
     - trig_top
     - die held at release 1.2's width of 197.694 um
     - before 8abe9f9
     - -
     - -
     - -
     - -
     - -
     - -

   * - 032
     - both
     - release 2.0: sign-off with the release bars, own checks, hand-off, one make
     - 8abe9f9
     - +20.7 / +57.1
     - 0
     - +8.1 / +6.5
     - 0
     - 0
     - 3,686 / 3,965

   * - 033
     - trig_top
     - continuous integration, the top's function check as three sign-off runs
     - 8abe9f9
     - -
     - -
     - -
     - -
     - -
     - -

   * - 034
     - trig_tile
     - release 2.0's routed tile at 0.8 ns
     - b1e68d3
     - -68.2
     - -21,980
     - +8.1
     - -
     - -
     - 3,686
   * - 034
     - trig_top
     - release 2.0's routed top at 0.8 ns
     - b1e68d3
     - -31.8
     - -162.5
     - +6.5
     - -
     - -
     - -
   * - 035
     - trig_tile
     - sign-off, synthesis at 888.9 ps, balanced tree
     - bb8aa5a
     - +15.0
     - 0
     - +10.1
     - 0
     - 0
     - 3,713
   * - 036
     - trig_top
     - sign-off checks of the record, synthesis at 888.9 ps
     - 57ad223
     - +30.2
     - 0
     - +5.8
     - 0
     - 0
     - 3,988
   * - 037
     - trig_tile
     - release 3.0, sign-off under the release bars
     - 29a4b51
     - +15.0
     - 0
     - +10.1
     - 0
     - 0
     - 3,713
   * - 037
     - trig_top
     - release 3.0, sign-off under the release bars
     - 29a4b51
     - +30.2
     - 0
     - +5.8
     - 0
     - 0
     - 3,988
   * - 038
     - trig_top
     - sign-off, register-port mend and the SRAM's derated checks
     - 36e5ece
     - +16.7
     - 0
     - +8.9
     - 0
     - 0
     - 3,993
   * - 039
     - trig_tile
     - release 3.1, sign-off under the release bars
     - be9e729
     - +15.0
     - 0
     - +10.1
     - 0
     - 0
     - 3,713
   * - 039
     - trig_top
     - release 3.1, sign-off under the release bars
     - be9e729
     - +16.7
     - 0
     - +8.9
     - 0
     - 0
     - 3,993

Records
-------

- 001_tile_size.rst
- 003_tile_adder.rst
- 005_checks_on_bad_inputs.rst
- 006_tile_signoff.rst
- 007_top_floorplan.rst
- 008_top_function.rst
- 009_top_back_end.rst
- 010_top_signoff.rst
- 011_top_floorplan_routing.rst
- 012_top_fanout.rst
- 013_top_layout.rst
- 014_top_resets_mutants.rst
- 015_ci_time.rst
- 016_clean_signoff.rst
- 017_clean_signoff_repeat.rst
- 018_clean_signoff_handoff.rst
- 019_final_clean_run.rst
- 020_release.rst
- 021_holdoff_eco.rst
- 022_release_1_1.rst
- 023_eco_form.rst
- 024_bench_draws_reads.rst
- 025_release_1_2.rst
- 026_baseline.rst
- 027_bank_gates.rst
- 028_gated_reads.rst
- 029_flow_measures.rst
- 030_port_arrival.rst
- 031_die_width.rst
- 032_release_2_0.rst
- 033_ci_time.rst
- 034_baseline_0_8ns.rst
- 035_tile_0_8ns.rst
- 036_top_routing_0_8ns.rst
- 037_release_3_0.rst
- 038_register_port_reset.rst
- 039_release_3_1.rst
