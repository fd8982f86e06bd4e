Design review
=============

The plan was reviewed before design work by readers who had no part in it and
worked concrete cases through it. Each finding below is carried by the
specification, and each names the test or run that covers it. A second reading
of the plan later added cases S1 to S5. The change of release 1.1, the trigger
holdoff applied by ECO, was reviewed in the same way and gave C1 to C4, the
power recovery of release 2.0 gave P1 to P5, and the 1.25 GHz grade of release
3.0 gave G1 to G3.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The high band rises at sample 1 and falls at sample 5 of one cycle. With
       one hit a machine a cycle the fall is lost, so a qualified low-band fall
       three cycles later is rejected.
     - high
     - Each machine reports its first rising and first falling hit with its own
       index (``hit_valid`` 8 bits, ``hit_index`` 24). The top reloads each
       direction's counter from its own flag.
     - tile bench ``test=machines``, top bench ``test=hits``, both passing
   * - R2
     - A hit at band sample 0 crosses in the previous reconstruction word; a
       timestamp of {cycle, j} is 32 samples late, and an offset over 28 reaches
       a word that is not held.
     - high
     - ``trig_time`` is 32 x cycle plus a signed position, as a 48-bit sum. The
       offset is limited to 28, whole cycles go into the programmed delay, and
       the coarse fallback moves by the offset too.
     - top bench ``test=refine``, passing
   * - R3
     - Seven ranks for five logic groups leave the stage into the hit register
       with an encoder and wire, about 200 ps against the 533 ps that every
       stage must reach.
     - high
     - Six ranks and five stages, with the first-hit encoding in the stage
       before the hit register. A stage is the set of paths into one rank.
     - stage script on the routed tile: 669 to 803 ps with positive slack
       (run 006)
   * - R4
     - After reset with valid samples from the first cycle, unreset history and
       levels between the thresholds make ``hit_valid`` and ``trig_valid``
       unknown. Configuration behind write-enabled clock gates never resets.
     - high
     - Synchronous reset of history, level states, counters and valid bits.
       Configuration clock gates are enabled by a write or by reset.
     - four-state runs of both benches, tile ``test=resets`` and top
       ``test=registers`` reading every register after reset, passing
   * - R5
     - Level A moves while the signal steps across it; the result depends on the
       cycle the write lands, and old widths persist for up to 8,192 cycles.
     - medium
     - The tile enable holds states and counters cleared, arming clears the
       qualifier counters, and the specification states when outputs are exact.
     - tile bench ``test=reconfig``, top bench ``test=random`` (channels
       restarted mid-traffic), passing
   * - R6
     - ``recon_valid`` low under a hit window still gives a refined position
       from data that is not valid.
     - medium
     - A 128-entry flop delay of ``recon_valid`` read at the same offset; the
       coarse position stands when a used word is not valid.
     - top bench ``test=refine`` (invalid words, at i = 0 too), passing
   * - R7
     - The SRAM clock lead of 40 ps at SS shrinks to about 23 ps at FF against
       55 ps of hold, leaving about -25 ps on 2,112 SRAM inputs that no budget
       held.
     - medium
     - Two delay cells an SRAM input are budgeted in the top's cells and area,
       and the strip beside the SRAM pins stays open for them.
     - hold at FF on the routed top, +4.9 ps, with 184 hold cells on SRAM
       inputs, fewer than budgeted because repair buffers were already there
       (run 009)
   * - R8
     - The top's 52% was taken over an area that left out channels of 10 um,
       SRAM gaps and keep-outs, so the real figure was 13.6%.
     - medium
     - Channels of 5.40 um and SRAM gaps of 0.72 um carry hard blockages, and the
       top's free area excludes them.
     - utilization script on the top floorplan: 49.5% against 52%, listed as
       open (run 007)
   * - R9
     - Tiles on the die's west edge leave no row for the buffers that every
       switching port needs.
     - high
     - A column of rows about 3 um wide west of the tiles, and the tile's
       ``scan_en`` on its east edge.
     - sign-off electrical check at the top and floorplan check of pin sides,
       both passing (run 009)
   * - S1
     - A pulse already in progress when a tile is enabled is measured from the
       enable, so a 90,000-sample pulse reports a glitch under a 40,000 limit.
     - high
     - Level states are unknown after reset and while disabled; the first
       decision sets the state without an event, and widths are valid only from
       a real event.
     - tile bench ``test=reconfig``, passing
   * - S2
     - One refine level a channel refines only one direction of window and edge
       hits.
     - medium
     - Separate rising and falling refine levels, selected by the hit's
       direction.
     - top bench ``test=refine``, passing
   * - S3
     - The direction of glitch and runt hits was undefined, so a positive glitch
       reported as rising is searched for a rising crossing at its falling end.
     - medium
     - The direction of every hit is the direction of the level change at the
       reported sample.
     - tile bench ``test=machines``, passing
   * - S4
     - A core reset while ``reg_ack`` is high and ``reg_req`` still held drops
       ``reg_ack`` early and repeats the completed write after the reset.
     - high
     - The ``reg_clk`` side latches completion and read data, withdraws its
       request and holds ``reg_ack`` until ``reg_req`` falls.
     - top bench ``test=resets``, passing
   * - S5
     - The zero of ``trig_time`` moves by one cycle between resets, because the
       reset is released through a synchronizer.
     - medium
     - A ``time_clear`` input timed to ``clk`` marks cycle 0.
     - top bench ``test=refine`` and ``test=random``, passing
   * - C1
     - ``H`` = 1000 written while disarmed, the arming write acknowledged in
       core cycle R, a high-band edge at R-5 and a qualified low-band edge at
       R+5. Whether that trigger issues at R+18 depends on the cycle in which
       the arm bit lands, and an edge at R+100 then triggers at R+113 or is
       held off. No model is exact from R+16 on, and a write of ``HOLDOFF``
       from 10 to 1000 on an armed channel does the same.
     - high
     - After each window in which triggers are not defined, the specification
       issues a trigger exactly where no holdoff of a trigger that issued
       runs, each holdoff with ``H`` before or after the write that it meets.
       The sustained run is configured before traffic.
     - top bench ``test=holdoff_window`` at seeds 3 and 4 (arming and
       ``HOLDOFF`` writes among qualified pulses, compared from the end of the
       extended window), ``test=workload`` with a holdoff on every channel,
       passing
   * - C2
     - The new flops, about 33 clock pins and 20 fF a channel, on the nearest
       existing leaf buffer would clock its flops about 26 ps later at SS and
       12 ps later at FF, against 9.0 ps of hold slack at FF on paths that the
       ECO does not repair.
     - medium
     - Each channel's new flops get a leaf buffer of their own, hung from the
       parent of the nearest leaf and matched to its siblings. Every path
       whose clock arrival moved is timed again at SS and FF, and the clock
       report runs again.
     - the ECO's clock report, SS and FF timing and sign-off's slack and
       clocks checks, in run 021. The 17 flops of each channel's count have
       their own leaf of the nearest leaf's cell. The 16 ``HOLDOFF`` flops sit
       behind their own new clock gate and a buffer after it, and the gate
       adds one clock pin to the tap of the channel's ``OFFSET`` gate.
   * - C3
     - 150 scan flops at 0.36 um2 and 400 gates at the top's mean of 0.10 um2
       give about 97 um2, not the 75 um2 first planned, and about 53.3%
       utilization at the floorplan.
     - low
     - The figure and its derivation are corrected in the plan. 53.3% is
       within the 52% target's band of 2 points.
     - utilization script on release 1.0's floorplan with the ECO's patch,
       53.1%, in run 021
   * - C4
     - ``ID`` reads 0x5452_4702, so a release 1.0 run with ``H`` at 0 fails on
       its ``ID`` read, against a plan that called the block with ``H`` at 0
       exactly that of release 1.0.
     - low
     - The specification says that the triggers with ``H`` at 0, not the
       whole block, are those of release 1.0.
     - the ``ID`` reads of top bench ``test=registers`` and ``test=resets``,
       the release 1.0 trigger runs (``test=random``, ``test=hits``,
       ``test=refine``, ``test=registers``, ``test=resets``) unchanged with
       ``H`` at 0, and ``H`` written to 0 in ``test=holdoff``, passing

   * - P1
     - Offset 16 and one qualified hit at band sample 2 in cycle n, with none
       in cycle n-1: the window lies wholly in the previous word. With the
       previous-word register gated off while no hit is refined, it still
       holds the last hit's word, and ``trig_time`` differs from the model.
     - high
     - Only registers that a hit reads in the cycle after they load are gated,
       and each loads at the edges of its hit's words, taken one stage early.
       The banks are clocked at every read that a hit can use. The
       specification names each gated register and bank read with the cycles
       that read it.
     - the locked refine run, whose hits include 1,308 windows wholly in the
       previous word with no hit the cycle before (16 of them the exact case),
       and the extra bench's checkers of the bank words and the refinement
       registers (run 028 and the extra bench's commit)
   * - P2
     - An ``ICGx1`` driving 16 flops delays them about 75 ps at SS, so flops
       capturing SRAM data see 115 ps of skew against 100.
     - high
     - The tree is built through each gate, which takes the place of a buffer
       level: a register gate's tap is chosen so that its registers meet the
       row's others, and an SRAM's gate stands beside the SRAM's clock pin as
       ``ICGx2``, after a gate placed by its enable took 205 to 260 ps.
     - block and tile clock reports at SS and FF, sign-off's clocks and slack
       checks (runs 027, 030 and the release run)
   * - P3
     - The tile's configuration registers are already gated and every other
       tile register loads in each valid cycle, so gating finds nothing in
       the tiles, and the clock-pin figure was high.
     - medium
     - The tile's share comes from the layout flow (downsizing after the
       tree and in the power stage). Each measure carries its expected saving,
       shown to add up before the RTL changed.
     - the breakdown of release 1.2 and the estimate table in the
       specification, runs 028 and 029
   * - P4
     - Removing one trunk level clocks the port registers about 30 ps
       earlier while the decimators, the DSP and the controller stay matched
       to release 1.2.
     - medium
     - The block clock report holds the earliest and latest register of each
       port group within 10 ps at SS and 5 ps at FF of release 1.2's. A layout
       made anew missed at FF, and the row buffers and the register heads
       were tuned to bring it back.
     - ``make check-clock`` on every attempt and at release (runs 026 to 030)
   * - P5
     - 0.9 x 111.3 + 40 = 140.17 mW, so 140.2 mW met the stated figure while
       missing the 10% cut.
     - low
     - The target is ``power_mw`` at most 140.1 mW.
     - the goal on ``power_mw`` in the top's sign-off configuration
   * - G1
     - Rank 2 of the tile has 18.9 ps of slack at 888.9 ps and about -70 ps
       at 800 ps. Moving a carry-save level from rank 2 into rank 3 to close
       it moves the cut from six to eight words a phase, 2 x 14 bits x 8
       phases = 224 flops a tile. The tile then has 2,877 flops, more than
       nine chains of 300 hold (2,700), and a tenth chain needs scan pins that
       the frozen pin list rules out. The move also costs about 0.3 mW a tile
       and gains only about 30 of the 70 ps.
     - high
     - Logic moves between ranks only where the baseline shows slack in the
       stage that takes it and the flop count holds, with 47 flops spare a
       tile. Rank 2 is closed inside its own rank. The specification states
       the flop ceiling and the top's utilization headroom (53.3% against
       54%).
     - the baseline timing of release 2.0's layouts at 0.8 ns with each
       stage's worst path (run 034), the scan shift simulation through every
       chain and the floorplan check on each layout (the release run)
   * - G2
     - SRAM arrays held at 5 mW while the clock rises 11% understate their
       power, which is 4.44 pJ a cycle, 5.56 mW at 1.25 GHz. SLVT cells cost
       10 to 20% more internal energy and ten times the leakage, about 1.7 mW
       across the block at the 28% cap, and were not counted.
     - high
     - The arrays count at 5.56 mW in the power and the static drop, in the
       locked limits. The target is energy a cycle at most 1% above release
       2.0's, ``power_mw`` at most 155.4 mW. The cost of SLVT cells, hold
       buffers and upsizing is tallied from the baseline against the savings
       before layout.
     - the power goals of both configurations, sign-off's power and IR checks
       with the locked SRAM figure, and the estimate table in the
       specification's section Speed grade
   * - G3
     - Both constraint files of the top bounded the register port's
       crossings, and the functional one the reset release paths, by
       ``set_max_delay`` 888.9 with the reason "one core period". At 0.8 ns a
       crossing of 850 ps would pass while the written reason is false. The three-flop synchronizer
       still gives 1.6 ns, so nothing fails in function.
     - low
     - Every bound written as one core period is 800 ps, derived in the
       specification.
     - sign-off's sdc and exceptions checks on the new constraints

Checked and sound: register-port resets mid-handshake, the delay range 2 to 128
over alternating banks, the 16-cycle qualification counter, port budgets
against the mean clock arrival, clock insertion of about 460 ps, the latency
of 6 cycles in the tile and 13 in the block, cell counts under their ceilings,
and the routing tracks for the reconstruction buses over the SRAM column.

Static drop at the top over the SRAM column was estimated at 1.8 to 2.1%
against its 2% share. It could not be shown to fail, and the first top grid is
judged against it.

Checked and sound in the release 1.1 change: ``H`` at 0, 1 and 65535, dropped
triggers with ``trig_time`` at zero, a disarm during a holdoff, core and
register-port resets alone and the first cycle after each, ``time_clear``,
channel address 5 being free, the 16-bit read path, the output flops still
driving the ports, the fanout of the new loads, the timing of a 16-bit
decrement, the latency of 13 cycles, scan chains with about 38 places spare
each, the outline within its goal, and the frozen, equivalence and RTL checks
with the removed cells listed and the registers keeping their names.

Checked and sound in the release 2.0 change: the split of release 1.2's
151.3 mW into the tiles, the SRAMs and the top's own logic, the 0.8 mW of the
block for each 0.1 mW of a tile, about 1.2 uW a flop clock pin at TT, the
leakage of an LVT flop, enable setup at SS with the uncertainty and OCV for an
enable from a flop or a short cone, gates held open by ``scan_en`` in shift,
and the top's utilization within 2 points of 52% before the change.

Checked and sound in the release 3.0 change: the misses of release 2.0's
layouts at 0.8 ns (-68 ps in the tile and -32 ps at the top), the port budgets
at 40, 45 and 50% of the period, the SRAM read (about 200 ps of 773 ps) and
write setup margins, clock-gate enables with an early clock, scan shift hold
timed in ``func``, the register port's wait after a core reset, and static
drop after scaling, about 1.5% at the top and 0.3% in a tile.
