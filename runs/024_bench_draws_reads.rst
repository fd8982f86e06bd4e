024: mutant draws at seeds 1 and 2, reads among triggers, HOLDOFF strays
==========================================================================

The mutant check of every configuration was run at ``--seed 1`` and
``--seed 2`` besides the default draw. The tile left one survivor at each
seed, and both tops left five at seed 1 and six at seed 2, at the same places
in release 1.0's top and in the delivered top. Every survivor that a bench can
show now fails a test (commits 0d14f61 and fb0bc7f), two are named with the
reason that no defined output shows them, and the checks were repeated at both
seeds and at the default draw.

The top model also treated every access to an armed channel, reads included,
as a disturbance, so that the triggers around a read were never compared,
while the specification leaves triggers undefined only after arming and after
a write (commit f8ecd2f). In the holdoff bench, the random runs drew their
stray channel writes from addresses 5 to 15 and never hit 5 (``HOLDOFF``) at
the seeds of the design description (commit 98cf90f).

Survivors
---------

Mutant numbers are those of each sign-off run. Where the delivered top's
number differs from release 1.0's it is given second.

.. list-table::
   :header-rows: 1
   :widths: 10 6 8 40 36

   * - configuration
     - seed
     - mutant
     - place and change
     - caught by, or reason
   * - trig_tile
     - 1
     - 91
     - ``trig_qualifier.v:104``, the valid bit as the condition of
       ``width_a[15:8]`` stuck at 1
     - ``test=gaps``: pulses of 400 samples with gaps after every fifth word,
       so that both width counters carry into their upper byte between gaps
   * - trig_tile
     - 2
     - 23
     - ``trig_qualifier.v:162``, ``runt_limit_b[7]`` stuck at 0 in
       ``|runt_limit_b[15:3]``
     - ``test=widths``: pulses of one to seven samples inside one word
       against limits of a single upper bit, bits 3 to 15, in both modes
   * - both tops
     - 1
     - 23
     - ``poly_filter.v:80``, ``~rst_n`` stuck at 0 in the history gate of
       tile 4
     - ``test=resets``: band samples stop two cycles before a core reset, and
       every channel restarts on a five-sample-back filter, so that history
       left by the reset gives a trigger at slot 2 or 5
   * - both tops
     - 1
     - 28
     - ``tile_config.v:84``, bit 12 of tile 3's ``LEVEL_B`` copy stuck at 0
     - ``test=registers``: every register but the coefficients is written
       with the complement of its first value and read back
   * - both tops
     - 1
     - 92
     - ``top_config.v:53``, the load of ``master_channel`` stuck on
     - equivalent, see below
   * - both tops
     - 1
     - 99, 100
     - ``trig_qualifier.v:128``, the valid bit inverted as the condition of
       ``width_valid_a`` in tile 0
     - ``test=hits``: the channels are enabled under a gap of zero samples and
       run at full rate, and a glitch of 12 samples ends at sample 7 with the
       width valid only from the word before
   * - both tops
     - 1
     - 101, 102
     - ``level_compare.v:98``, the valid bit inverted as the condition of
       ``level_known_a`` in tile 5
     - ``test=hits``: after the same restart a high-band rise at sample 0
       qualifies a low-band rise two cycles on
   * - both tops
     - 2
     - 2
     - ``hit_qualify.v:44``, ``!arm`` stuck at 0 in the rise window of
       channel 1
     - no defined output shows it, see below
   * - both tops
     - 2
     - 3
     - ``poly_filter.v:128``, ``negative`` of tile 6, phase 3, tap 2, term 2
       stuck at 1
     - ``test=registers``: the last two sums rounds take ``-2^s + 2^s + 1``
       with the terms in the other slots, so that every term is positive in
       some round
   * - both tops
     - 2
     - 22
     - ``poly_filter.v:144``, bit 2 of the shift-2 term of tile 1, phase 0,
       tap 7, term 1 stuck at 0
     - ``test=registers``: in the same rounds ``s`` moves with the tile,
       phase, tap and round
   * - both tops
     - 2
     - 24
     - ``trig_qualifier.v:184``, ``valid_a`` of sample 3 in tile 6 stuck at 1
     - ``test=hits``: after the quiet restart the first event of level A is
       a rise at sample 3
   * - both tops
     - 2
     - 95, 96
     - ``level_compare.v:98``, the valid bit stuck at 1 as the condition of
       ``level_known_b`` in tile 6
     - ``test=hits``: after the quiet restart the low band falls below level
       B with no runt begun, then carries a positive runt
   * - both tops
     - 2
     - 102, 104
     - ``tile_config.v:119``, ``coefficient_page`` stuck at 1 for phase 6,
       tap 7 of tile 0
     - ``test=registers``: the coefficient page with bit 7 set reads zero on
       every tile

Mutant 92 loads ``master_channel`` in every cycle in place of the cycles of
``access_start``. The flop is only read together with ``master_valid``,
directly for the block registers and through the bus stages, which carry it
beside the delayed valid bit. ``master_valid`` is high only in the cycle after
``access_start``, and in that cycle both designs hold ``is_channel`` of the
address at the ``access_start`` edge. No output differs in any cycle.

Mutant 2 lets channel 1's rise window run on while the channel is disarmed.
The trigger output is gated by ``ARM`` in both designs, so the window only
differs for at most 15 cycles after an arming write takes effect in the core. It
qualifies hits of band samples that entered at most 7 cycles after that, well
inside the 16 cycles after ``reg_ack`` in which the specification leaves the
triggers of an arming write undefined, so no trigger that the specification
defines can show it.

Mutant 23 of the top had survived the channel-0 case of the reset test before
this run, because ``band_valid`` was high as the reset began. The tile's
sample valid bit lags the tile reset by one cycle, and the history flops took
the zeros of the reset through their data in that cycle, with the gate's
reset term stuck or not. The case caught that fault, made by hand in every
tile, only once the band samples stopped before the reset.

A full sweep of every term at every shift in every tile would take about
eleven register rounds of 512 coefficient writes, too long for the bench. The
tile bench sweeps them for the tile alone, and the top's rounds reach survivor
22 through the way ``s`` moves, so a mutant of another term and shift in one
tile can still survive a later draw.

Reads among triggers
--------------------

The model now opens a window for writes alone: a read of a tile or a channel
leaves its triggers compared. The new run ``test=reads`` (``reg_clk`` at
2.5 ns) configures the edge machine on channels 0 and 2 and the window machine
on 1 and 3, each channel with its own ``DELAY``, ``OFFSET`` and ``REFINE``,
and arms them. It then reads every channel register of the four channels and
``ID`` in six sweeps of shuffled order, each read checked against the model
and against the value written, while pulses of three samples on both bands of
each channel arrive at random in 40% of the cycles, with every band valid in
every cycle and noise for the reconstruction. It fails if the model leaves any
cycle of the sweeps uncompared, if any trigger that issued was not compared,
or if fewer triggers than reads fell while a read was open. In the holdoff
bench ``HOLDOFF`` is 2, 5, 11 and 23, it is read as well, and the run also
needs more triggers held off than reads::

    channel 0: 1679 triggers among 126 reads, 1628 of them while a read was open
    channel 3: 1592 triggers among 126 reads, 1544 of them while a read was open
    channel 0: 1082 triggers among 150 reads, 1050 of them while a read was open, 890 held off
    channel 3: 190 triggers among 150 reads, 183 of them while a read was open, 1748 held off

No read disturbed a trigger in either top. The holdoff bench keeps twelve
runs because its two ``holdoff_window`` runs became one, which makes the
seed-3 draw at ``reg_clk`` 10 ns and then the seed-4 draw at 2.5 ns with the
same checks after each round.

HOLDOFF among the strays
------------------------

In the holdoff bench the stray writes of a random run now include one of
``HOLDOFF`` on an armed channel, with a random upper half and a holdoff of 2
to 30 cycles, read back at once. A longer holdoff would keep the model's
window open, since the window after the write only closes once H cycles pass
without a trigger. Every run makes the strays once more after its rounds, so
that each seed writes ``HOLDOFF``. The runs print their writes and fail if no
trigger was held off. Before this run both random runs held off none::

    seed 1: HOLDOFF of channel 0 set to 10 under traffic
            HOLDOFF of channel 1 set to 7 under traffic
            channel 0: 13569 cycles compared, 261 triggers checked, 274 triggers seen, 110 held off
            channel 1: 13930 cycles compared, 2710 triggers checked, 2719 triggers seen, 358 held off
    seed 2: HOLDOFF of channel 0 set to 26 under traffic
            channel 0: 9717 cycles compared, 1878 triggers checked, 2012 triggers seen, 522 held off

Faults
------

Each new check was run once on a copy of the project with one line of the RTL
changed, outside the work tree.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - check
     - line changed
     - first failure
   * - tile ``test=gaps``, long pulses
     - ``trig_qualifier.v:103``, ``else if (decision_valid[2])`` to ``else``
     - ``BENCH FAIL cycle 12710: hits expected valid=00000010 ... got
       valid=00100010``; the bench before this run passes
   * - tile ``test=widths``, short pulses
     - ``trig_qualifier.v:162``, bit 7 of ``runt_limit_b`` dropped from the
       compare of distance 3
     - ``BENCH FAIL cycle 76813: hits expected valid=10001000 ... got
       valid=00001000``; the bench before this run passes
   * - top ``test=resets``, restart after a reset
     - ``poly_filter.v:80``, gate enable ``sample_valid`` alone
     - ``BENCH FAIL at 14762.112 ns: channel 0: trig_valid 1, model 0``
   * - top ``test=registers``, complement read-back
     - ``top_config.v:210``, bit 0 of ``REFINE`` held at 1
     - ``BENCH FAIL at 106209.551 ns: read 0x8004: reg_rdata 0x0000bb0d,
       model 0x0000bb0c``
   * - top ``test=registers``, coefficient page with bit 7 set
     - ``tile_config.v:119``, page decode ``request_address[7:6] != 0``
     - ``BENCH FAIL at 43792.051 ns: read 0x0080: reg_rdata 0x00003f11,
       model 0x00000000``
   * - top ``test=registers``, sums rounds with moving ``s``
     - ``poly_filter.v:144``, bit 2 of phase 0, tap 7, term 1 at shift 2
       dropped
     - ``BENCH FAIL at 86521.392 ns: channel 1: trig_valid 1, model 0``, in
       the first of the new rounds
   * - top ``test=hits``, quiet restart
     - ``trig_qualifier.v:128``, the valid condition inverted
     - ``BENCH FAIL at 13230.312 ns: channel 0: trig_valid 0, model 1``; the
       workload, random, reset and refine runs pass
   * - top ``test=reads``
     - ``top_config.v:213``, ``ARM`` low in the cycle of a channel read
     - ``BENCH FAIL at 4116.768 ns: channel 0: trig_valid 0, model 1``
   * - holdoff ``test=reads``
     - ``top_config.v:198`` of the delivered RTL, a channel read at index 5
       writes ``HOLDOFF``
     - ``BENCH FAIL at 4241.976 ns: channel 3: trig_valid 1, model 0``
   * - holdoff ``test=random``, HOLDOFF strays
     - ``hit_refine.v:250`` of the delivered RTL, the issue gate without
       ``holdoff_zero``
     - seed 1 ``BENCH FAIL at 11479.176 ns: channel 0: trig_valid 1, model
       0``, seed 2 at 8757.456 ns; the bench before this run passes both

Results
-------

Sign-off runs of design, bench and coverage, with ``-j 4``:

.. list-table::
   :header-rows: 1

   * - configuration
     - runs
     - lines
     - branches
     - runs' time before
     - runs' time after
   * - trig_tile
     - 12
     - 100% (189)
     - 100% (75)
     - -
     - 1.8 s
   * - trig_top
     - 8
     - 100% (465)
     - 100% (207)
     - 13.9 s
     - 19.5 to 22.3 s
   * - trig_top_holdoff
     - 12
     - 100% (478)
     - 100% (213)
     - 24.0 s
     - 32.7 to 44.9 s

The register run takes most of the added time: 4,206 accesses in place of
2,502, for the complement read-back, the page reads and two more rounds of
coefficient writes. The tile's new pulses add about 0.1 s. The times after are
those of two sign-off runs for release 1.0's top and three for the delivered
top. The third of these ran beside a release build on the same machine and
took 44.9 s, over the bench's 40 s, which its check notes::

    PASS  bench        16 of 16 items passed, 519 s
        note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow

Run back to back on that machine, the delivered top's bench as it stood
before this run took 36.3 and 37.4 s and the new one 38.6 and 45.6 s. The new
runs add about a fifth to that bench, which leaves it near its 40 s whenever
the machine is as busy. Every run of the three benches also passes in the
four-state simulator, with the same checks, where the random draws fall
differently and seed 1 of the holdoff bench writes ``HOLDOFF`` once.

Mutants caught, of the 30 drawn over all modules and of the 20 in control
logic, with the survivors in parentheses:

.. list-table::
   :header-rows: 1

   * - configuration
     - draw
     - before
     - after
   * - trig_tile
     - default
     - 30, 20
     - 30, 20
   * - trig_tile
     - seed 1
     - 30, 19 (91)
     - 30, 20
   * - trig_tile
     - seed 2
     - 29 (23), 20
     - 30, 20
   * - trig_top
     - default
     - 30, 20
     - 30, 20
   * - trig_top
     - seed 1
     - 28 (23, 28), 17 (92, 99, 101)
     - 30, 19 (92)
   * - trig_top
     - seed 2
     - 26 (2, 3, 22, 24), 18 (95, 102)
     - 29 (2), 20
   * - trig_top_holdoff
     - default
     - 30, 20
     - 30, 20
   * - trig_top_holdoff
     - seed 1
     - 28 (23, 28), 17 (92, 100, 102)
     - 30, 19 (92)
   * - trig_top_holdoff
     - seed 2
     - 26 (2, 3, 22, 24), 18 (96, 104)
     - 29 (2), 20

Unchecked: the gate-level runs of the sign-off command (files.synth and the
final netlist) were not repeated for the new and changed runs, since this
build holds no netlists. The delivered top's bench time is over its 40 s on a
busy machine, as above.
