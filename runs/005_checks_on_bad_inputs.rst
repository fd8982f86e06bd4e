005: own checks on damaged inputs
=================================

Each check that the project writes was run once on a damaged copy of a
database, netlist or setting and seen to fail, then on the design as built.
The damaged inputs were made by hand in a scratch folder and are not kept.

.. list-table::
   :header-rows: 1
   :widths: 16 36 48

   * - check
     - damaged input
     - result line
   * - fanout
     - one tile flop given 20 extra loads
     - ``FAIL fanout trig_tile: worst hit_valid_q[0]$_SDFF_PP0_ with 21 loads,
       limit 16, 1 of 2428 registers over it``
   * - latency
     - an extra register before ``hit_valid[0]``
     - ``register counts to the end pins differ: 6 7``
   * - stage
     - period cut to 700 ps, then raised to 1,500 ps
     - ``FAIL stage trig_tile: 5 of 5 stages fall short of 420.0 ps or have
       negative slack``, and of 900.0 ps
   * - utilization
     - tile die widened by a quarter
     - ``FAIL utilization trig_tile: 46.7% at the floorplan, target 58% +/- 2``
   * - SLVT share
     - 40% of the tile's cells swapped to SLVT
     - ``FAIL slvt trig_tile: 10540 of 25181 cells are SLVT (41.9%), limit 28%``
   * - floorplan
     - a hit pin moved west, the top layer set to M7; at the top a channel
       blockage removed, an SRAM turned R180, a reconstruction pin moved south
     - ``pin hit_valid[0] lies west, not east``, ``MAX_ROUTING_LAYER is M7, not
       M6``, ``787.32 um2 of the gap above u_tile0 has no hard blockage``,
       ``is turned R180, not R0 or MX``
   * - any of them
     - a truncated DEF, a missing file
     - ``cannot read ... ODB-0421``, ``... is missing or empty``
   * - equivalence
     - one AND gate of the placed tile turned into an OR
     - ``Found difference for PO: cfg_rdata[0]``, ``NOT-EQUIVALENT (exit 1)``
   * - four-state run
     - tile configuration clock gates enabled by a write alone, as in
       review finding R4
     - ``BENCH FAIL cycle 396: response expected rvalid=1 rdata=00000000 got
       rvalid=1 rdata=00000001`` (a register kept its value through reset)
   * - scan shift
     - a tile SI pin moved to its flop's D net, a flop removed from a chain, a
       flop bypassed, a top chain broken
     - ``FAIL scan shift trig_tile: 767 of 8381 bits wrong, 2509 of 2653 scan
       flops on chains``, ``0 of 8238 bits wrong, 2652 of 2653 scan flops on
       chains``, ``FAIL scan shift trig_top: 601 of 108100 bits wrong``
   * - flat timing
     - the tile's period cut to 860 ps, a Liberty file left out
     - ``FAIL flat_timing trig_tile func SS: setup misses by 7.4 ps on 5
       endpoints``, ``23974 connected instances have no Liberty cell``
   * - clock report
     - the tile's insertion limit lowered to 180 ps, the top's netlist missing
     - ``insertion of trig_tile 189.3 ps over 180 ps``, ``FAIL clock_report
       trig_top: build/trig_top/final.v is missing or empty``
   * - flow setup
     - an SDC naming ``band_dat[*]``, one without the ``scan_out`` delays, a
       grid script that leaves VDD unconnected, an SRAM added outside the core
     - ``matches nothing``, ``12 unconstrained endpoints``, ``VDD is not on a
       POWER net``, not placed, outside the core, overlapping

On the designs as built (tile routed, run 006; top placed, run 007) the
latency, stage, SLVT and floorplan checks pass. The fanout check found one tile
register with 18 loads (``u_qualifier.width_valid_a``), which the RTL then
split in two. The top's own registers are reported for information, because
the fanout rule is the tile's. The top's utilization read 49.5% at the
floorplan against 52%, because its strip was sized with the SRAM hold buffers
that only come after the clock tree.
