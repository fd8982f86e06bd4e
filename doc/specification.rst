Trigger block specification
===========================

The trigger block is the whole digital trigger of a four-channel acquisition
ASIC. Each channel is split into a low and a high frequency band, and each band
arrives as eight 8-bit two's-complement samples per cycle of the 1.25 GHz core
clock (20 GS/s after 2:1 decimation). Eight identical tiles filter each band,
compare it with two programmable levels and run four trigger machines on it.
The top pairs the two bands of a channel, refines each hit on the channel's full
reconstruction (32 samples per cycle) and issues one 48-bit timestamp per
channel per cycle. A programmable holdoff after each trigger suppresses the
triggers of the cycles that follow it.

The block is a hard macro on ASAP7 with two levels. ``trig_tile`` is hardened
once and placed eight times. ``trig_top`` holds the eight tiles, eight SRAMs of
64 x 256 bits and the top's own logic. Ports and registers are listed in the
interface description (doc/interface.rst), which this document does not repeat.

Release 3.1, described here, serves the 20 GS/s grade of the scope, whose core
clock is the converter clock divided by 16. Release 2.0 is the same design at
1.125 GHz (888.9 ps), except for the register-port fault that the release list
names (Releases, Known faults), and stays the part for the 18 GS/s grade. Both
have the same outline, pins, pin orders, ports and latency in cycles, so one
set of FIFO offsets and one chip floorplan serve both grades.

Conventions
-----------

Tile ``t`` (instance ``u_tile<t>``) serves channel ``c = t/2`` and band
``t%2`` (0 low, 1 high). Sample 0 of a word is the oldest and occupies bits 7:0,
sample ``k`` occupies bits ``8k+7:8k``. All samples, thresholds and levels are
signed two's-complement numbers. A cycle with ``band_valid`` high is a valid
cycle. Cycle numbers count cycles of ``clk`` at the block's pins.

Tile
----

The tile is a pipeline of six register ranks, running west to east in the order
of its floorplan. Band samples present at the tile's pins in cycle ``n`` give
hits at its pins in cycle ``n+6``, whatever the data and the configuration. This
coarse latency of 6 cycles is fixed.

Polyphase filter
~~~~~~~~~~~~~~~~

Let ``x[0..7]`` be the samples of a valid cycle and ``x[-1], x[-2], ...`` the
samples of earlier valid cycles, most recent first, so that ``x[-1]`` is sample
7 of the previous valid cycle. Output ``p`` (0 to 7) of the cycle is

.. code-block:: text

   f[p] = sum over k = 0 .. TAPS-1 of  c[p][k] * x[p-k]

``TAPS`` is the parameter of the tile, 4 to 8. It is 8 in this design, the
value that comes nearest the planned 24,000 cells of a tile (runs/). Each
of the ``8 x TAPS`` coefficients is a sum of up to three signed powers of two,
as in canonical signed-digit arithmetic (Physical Design Exploration of
Wire-Friendly Domain-Specific Processors for the Ångström Era, section II.2).
Term ``u`` (0 to 2) of a coefficient has an enable ``e``, a sign ``s`` and a
3-bit shift ``h``:

.. code-block:: text

   c = sum over u of  e_u * (-1)^s_u * 2^h_u

The adjacency rule of canonical signed-digit words is not enforced. Any three
terms are accepted, two terms with one shift included.

``f[p]`` is computed modulo 2^14 and read as a signed 14-bit number. The sum is
exact for every input when the coefficients of each phase satisfy
``sum over k of |c[p][k]| <= 63``, because ``128 x 63 = 8064`` fits in 14 bits.
Coefficient sets beyond that bound are accepted and wrap the same way in the
block and in the reference model.

The history holds the last ``TAPS-1`` samples of the previous valid cycle. It
advances only in valid cycles and is cleared to zero by reset. It is not
affected by the tile's enable bit.

Scaling
~~~~~~~

Each sum is shifted right by ``r`` (``SCALE``, 0 to 7), rounded half up and
saturated to 8 bits:

.. code-block:: text

   v = f                                  when r = 0
   v = floor((f + 2^(r-1)) / 2^r)         when r > 0 (computed without wrap)
   y = min(max(v, -128), 127)

Levels and hysteresis
~~~~~~~~~~~~~~~~~~~~~

Level A and level B each have an upper threshold ``U`` and a lower threshold
``D``. For each filtered sample ``y[k]`` a level makes a decision:

* high, when ``y[k] >= U``;
* low, when ``y[k] < D`` and not high;
* none, otherwise.

A level's state is unknown, low or high. After sample ``k`` it is the last
decision among samples 0 to ``k`` of the cycle, or the state at the end of the
previous valid cycle if there is none. Reset and a disabled tile hold both
states unknown.

A rising event of a level at sample ``k`` is a high decision while the state
before ``k`` is low. A falling event is a low decision while the state before
``k`` is high. The first decision after unknown sets the state and is not an
event, so a pulse already in progress when the tile is enabled is never
measured.

Width counters
~~~~~~~~~~~~~~

Each level has a 16-bit width counter ``W`` with a valid flag. At an event of
the level at sample ``k``, ``W`` becomes 1 and valid becomes 1. At every other
sample of a valid cycle, ``W`` becomes ``min(W+1, 65535)``. Reset and a disabled
tile clear the valid flag. ``W`` before an event is therefore the number of
samples for which the level held its previous state, counted from the event
that began it, and it is only valid when that state began with a real event.

The machines below use ``S_A``, ``S_B`` (states before sample ``k``),
``W_A``, ``W_B`` and their valid flags (values before sample ``k``), and the
events at sample ``k``.

Machines
~~~~~~~~

Four machines run on the filtered samples. Each reports rising and falling
hits, and the direction of a hit is the direction of the level change at the
sample that reports it.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - machine
     - rising hit at sample ``k``
     - falling hit at sample ``k``
   * - 0 edge
     - rising event of A
     - falling event of A
   * - 1 window
     - rising event of A while inside
     - falling event of B while inside
   * - 2 glitch
     - rising event of A, ``W_A`` valid and ``W_A`` qualifies against
       ``GLITCH_LIMIT`` (a negative pulse ends)
     - falling event of A, ``W_A`` valid and ``W_A`` qualifies against
       ``GLITCH_LIMIT`` (a positive pulse ends)
   * - 3 runt
     - rising event of A, the negative runt flag set and ``W_A`` valid and
       qualifying against ``RUNT_LIMIT``
     - falling event of B, the positive runt flag set and ``W_B`` valid and
       qualifying against ``RUNT_LIMIT``

Inside means ``S_A`` is low and ``S_B`` is high. A width qualifies against a
limit ``L`` when ``W < L`` with the machine's mode bit at 0, and when
``W >= L`` with it at 1 (``MODE`` bit 0 for glitch, bit 1 for runt).

The positive runt flag is set by a rising event of B and cleared by any high
decision of A and by any falling event of B. The negative runt flag is set by a
falling event of A and cleared by any low decision of B and by any rising event
of A. Where one sample both sets and clears a flag, clearing wins. A hit at
sample ``k`` uses the flags before ``k``. Reset and a disabled tile clear both
flags.

Hit report
~~~~~~~~~~

For each machine ``m`` and direction ``d`` (0 rising, 1 falling), bit
``2m+d`` of ``hit_valid`` is high when the cycle holds at least one such hit,
and bits ``3(2m+d)+2 : 3(2m+d)`` of ``hit_index`` give the sample number of the
first. A cycle can report a rising and a falling hit of the same machine. The
index is zero where the valid bit is low. A cycle that is not valid, or that
entered while the tile was disabled, reports no hit.

Enable
~~~~~~

``CTRL`` bit 0 enables the tile. While it is 0 the level states are unknown,
the width counters invalid, the runt flags clear and no hit is reported. The
filter and the history keep running. Outputs after enabling depend only on the
configuration, the history and the samples that follow, provided
``band_valid`` is low from 8 cycles before the enabling write reaches the tile
until it has taken effect. Without that gap the tile's hits are not defined
until it is disabled and enabled again with it. The block's bench keeps
``band_valid`` low from 8 cycles before the write is requested until 4 cycles
after it is acknowledged.

Configuration registers should be written while the tile is disabled. A write
to a writable register of an enabled tile takes effect within 4 cycles of
reaching it. The state that
the old settings leave then depends on the cycle in which the write lands, so
the tile's hits are not defined from the write until the tile is disabled and
enabled again.

Reset
~~~~~

The tile's ``rst_n`` is synchronous and driven by a register of the top. Reset
clears the history to zero, the level states to unknown, the width counters,
the runt flags, every pipeline valid bit and every configuration register. The
other data registers have no reset, and no hit output is unknown after reset.
Configuration registers are clocked through clock gates enabled by their write
strobe or by reset, so that reset reaches them. A configuration request gives no
response if ``rst_n`` is low in its cycle or in either of the two cycles after
it.

Configuration port
~~~~~~~~~~~~~~~~~~

A request is a one-cycle pulse of ``cfg_req`` with ``cfg_write``,
``cfg_addr`` and ``cfg_wdata``. Each request in cycle ``n`` gives a one-cycle
pulse of ``cfg_rvalid`` in cycle ``n+3``, with the register's value on
``cfg_rdata`` for a read and zero for a write. Requests may come in every cycle
and are answered in order. A read in the cycle after a write to the same
address returns the written value. ``cfg_rdata`` is zero whenever
``cfg_rvalid`` is low.

Pipeline and stages
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - rank
     - contents and the logic of the stage into it
   * - 1
     - capture of ``band_valid`` and ``band_data``, each bit in as many copies as
       its loads need
   * - 2
     - the signed shifted terms of every tap and the first carry-save levels
   * - 3
     - the rest of the carry-save tree and the 14-bit adder
   * - 4
     - scaling and the four threshold comparisons of each sample
   * - 5
     - the level prefix, events, widths and the first half of the machines
   * - 6
     - the rest of the machines and the first-hit encoding, into the hit
       register at the east edge

A stage is the set of register-to-register paths that end at one rank. The
registers that carry a value from one cycle to the next (history, level states,
width counters, runt flags) belong to the stage whose logic they feed, and are
not a stage of their own. On the routed tile the worst path of each of the five
stages into ranks 2 to 6 is at least 60% of the period (480 ps at 800 ps) with
no negative slack. No flop drives more than 16 loads, counted through buffers
and inverters, clock, scan and reset nets aside.

Top
---

Hit path
~~~~~~~~

Each tile's hits are registered beside its east edge (cycle ``n+7`` for band
samples that entered in cycle ``n``). The qualification of channel ``c`` uses
the hits of its low-band tile ``2c`` for the machine selected by
``SELECT[c]``, and the edge hits of its high-band tile ``2c+1``.

For each direction the channel keeps a 4-bit counter. In every cycle it loads
15 when the high band reports an edge of that direction, else counts down to 0.
A low-band edge hit of that direction passes when the high band reports an edge
of the same direction in the same cycle or the counter is not zero, that is,
when the high band had such an edge in the same cycle or in one of the 15
before it. Hits of the window, glitch and runt machines pass as they are.

Where both directions pass in one cycle, the one with the lower index triggers,
and the rising one on a tie. While ``ARM[c]`` is 0 the channel issues no
trigger and both counters are held at 0. Triggers after an arming write are as
the reference model gives them for band samples that enter 16 or more cycles
after ``reg_ack`` rises for that write.

Reconstruction store
~~~~~~~~~~~~~~~~~~~~

The reconstruction word of each channel (32 samples, sample 0 in bits 7:0) is
written every cycle into a delay line of 128 words in two SRAMs of 64 x 256
bits, even cycles into bank 0 and odd cycles into bank 1. In each cycle the
bank that is not written is read, so no SRAM writes and reads in one cycle. The
read trails the write by an odd number of words, which always falls in the
idle bank, and one optional register stage makes the delay even. The store runs
continuously, whatever the hits, the arm bits and ``recon_valid``.
``recon_valid`` has no place in the SRAM word and goes through a 128-entry
delay in flops, read at the same offset.

The programmed delay ``D`` (``DELAY[c]``, values 2 to 128, values below 2 taken
as 2 and above 128 as 128) sets which words meet a hit. A hit from band samples
that entered in cycle ``n`` is refined with the reconstruction words that
entered in cycles ``n + 7 - D`` (the current word ``W0``) and ``n + 6 - D``
(the previous word ``W1``), with their ``recon_valid`` bits ``v0`` and ``v1``.
Reset clears the ``recon_valid`` delay, so a word that was not written since
the end of reset counts as not valid, whatever the SRAM holds.

Refinement
~~~~~~~~~~

Band sample ``i`` stands at full-rate sample ``4i``. Full-rate position ``q``
is sample ``q`` of ``W0`` for ``q >= 0`` and sample ``q+32`` of ``W1`` for
``q < 0``. With the offset ``o`` (``OFFSET[c]``, 0 to 28, larger values taken
as 28), a trigger at band sample ``i`` searches positions ``a = 4i-4-o`` to
``b = 4i-o``. A rising crossing at ``j`` (``a < j <= b``) has
``S[j-1] < LR <= S[j]``, and a falling crossing has ``S[j-1] >= LF > S[j]``,
with ``LR`` and ``LF`` the channel's rising and falling refine levels. The
search uses the trigger's direction, and the first crossing (smallest ``j``)
gives the position. The word ``W1`` is used when ``a < 0``, and ``W0`` when
``b >= 0``. The position is ``4i - o`` when there is no crossing or a word that
is used is not valid.

Timestamp
~~~~~~~~~

``trig_time`` is the full-rate sample number of the position:

.. code-block:: text

   trig_time = (32 x n + position) mod 2^48

where ``n`` is the number of the cycle in which the band samples entered the
block. Band samples that enter in the cycle in which ``time_clear`` is high at
the block's pins are cycle 0, and the count goes on from there. Samples that
entered before that cycle keep the numbering they had. After a core reset and before the first
``time_clear``, with ``rst_n`` rising at the pins in cycle ``m``, cycle 0 is
cycle ``m+3``, or ``m+4`` where the synchronizer takes a cycle more, and
``time_clear`` is taken from that cycle on. A system that needs a defined zero
pulses ``time_clear``. Each channel keeps its own copy of the
cycle count, and ``time_clear`` and reset clear all four together.

``trig_valid[c]`` and ``trig_time[48c+47:48c]`` for band samples that entered in
cycle ``n`` appear in cycle ``n+13``. ``trig_time`` is zero when
``trig_valid`` is low. The trigger latency of 13 cycles is fixed.

Holdoff
~~~~~~~

Each channel has a holdoff of ``H`` cycles (``HOLDOFF[c]``, 0 to 65535, zero
after reset). When channel ``c`` issues a trigger in cycle ``m``, counted at the
pins, it issues none in cycles ``m+1`` to ``m+H``, where ``H`` is the value that
applied in cycle ``m``. A trigger that falls in those cycles is dropped, with
``trig_valid`` low and ``trig_time`` zero. It is not delayed, and it does not
extend the holdoff, so the next trigger can issue in cycle ``m+H+1``. Because
the trigger latency is fixed, the holdoff covers the same number of cycles of
band samples, those that enter in cycles ``m-12`` to ``m+H-13``. With ``H`` at
0 no trigger is dropped, and the triggers are those of the sections above.

A write of ``HOLDOFF`` leaves a holdoff that runs unchanged, and the new value
applies to the triggers that issue after the write has taken effect. While
``ARM[c]`` is 0 the holdoff of the channel is cleared, so a channel that is
armed again starts without one. A core reset clears the holdoff and
``HOLDOFF``. ``time_clear`` and a register-port reset have no effect on it.

Triggers are not defined in two kinds of window: for band samples that enter
less than 16 cycles after an arming write is acknowledged (see Hit path), and
in the 8 cycles after a write to a register of an armed channel reaches the
core (see the interface description). A trigger that issues in such a window
may start a holdoff, with the value of ``HOLDOFF`` before or after a write of
it. In the window:

* A holdoff that runs when the window opens runs to its end, and no trigger
  issues while it does.
* In the other cycles of the window a trigger may issue wherever the channel's
  low-band tile reported a hit of any machine for those band samples, or where
  that tile's own hits are not defined. No trigger can issue without such a
  hit.

After the stated window a trigger issues exactly where no holdoff of a
trigger that issued runs, and a trigger that issued in the window holds off
with ``H`` before or after a ``HOLDOFF`` write that it meets. With ``H`` at 0 the windows are
those of release 1.0. A channel that is configured and armed before its band
samples carry hits issues no trigger in the window (design review, finding
C1).

Register port
~~~~~~~~~~~~~

The register port is a four-phase handshake on ``reg_clk``. ``reg_req`` rises
with ``reg_addr``, ``reg_write`` and ``reg_wdata`` stable, ``reg_ack`` rises
when the access is done, with ``reg_rdata`` valid for a read, and ``reg_req``
and then ``reg_ack`` fall. The address, write flag and data are sampled in the
cycle of ``reg_clk`` in which ``reg_req`` is first seen high.

The ``reg_clk`` side turns the request into a level that crosses to ``clk``
through a three-flop synchronizer, with the address and data held in
``reg_clk`` registers. The core performs the access on the configuration bus
and returns an acknowledge level through a two-flop synchronizer, with the read
data held in ``clk`` registers while it is high. When the ``reg_clk`` side sees
the acknowledge it withdraws its request and, if ``reg_req`` has stayed high
since the request was taken, takes the read data and raises ``reg_ack``, which
then stays high until ``reg_req`` falls. An access whose ``reg_req`` falls
before that ends without ``reg_ack``. A new request is taken only after
``reg_req`` has been low for a cycle and the core's acknowledge has fallen.

A core reset alone (``rst_n``) clears the configuration of every tile and
channel and the core's acknowledge. A request that is pending is performed
after the core leaves reset and then acknowledged, so it takes effect exactly
once on the reset configuration. An access that was acknowledged before the
reset is not repeated. While the core is in reset, and while ``reg_rst_n`` is
low, no access is acknowledged, with one exception: an acknowledge that
``reg_clk`` has already sampled when ``rst_n`` is asserted still raises
``reg_ack`` within three ``reg_clk`` cycles. The core takes no request in its
first 31 cycles out of reset, the time in which the port withdraws a request
whose acknowledge it took before the reset.

The wait is counted in core cycles, so it is shortest at the fastest grade.
With ``reg_clk`` at 100 MHz the port has withdrawn such a request 22 ns after
the reset at the latest, and the core sees that three cycles (2.4 ns) later, at
24.4 ns. The earliest access after a core reset of 4 cycles starts 38 cycles
after the reset, 30.4 ns at 800 ps (33.8 ns at 888.9 ps), so the wait holds
with 6 ns to spare (run 014). It rests on ``reg_clk`` at 100 MHz or faster and
on a core period of at least 0.63 ns.

A register-port reset alone (``reg_rst_n``) clears ``reg_ack`` and the pending
request. An access that the core has already started completes, and its
acknowledge is discarded. A request that ``reg_req`` holds at a ``reg_clk``
edge while ``reg_rst_n`` is low is stale, and is not taken after the reset,
whether or not the port had taken it, until ``reg_req`` has been low for a
cycle. The synchronized port reset rises two edges after ``reg_rst_n``, so the
port tells a stale request from one raised in the first cycle after the reset
by the level of the reset at each edge. The synchronized reset is low at an
edge when ``reg_rst_n`` was low two edges before or has fallen since, and a
request that is high at that edge and at the two before it is stale. A request
raised in the first ``reg_clk`` cycle after the reset was low at the reset's
last edge, and is taken at the first edge at which the synchronized reset is
high, once the core's acknowledge has fallen.

Configuration bus
~~~~~~~~~~~~~~~~~

The core side drives a pipelined bus up the top's logic channel to every tile
and every channel's registers, with one register stage at each tile row. One
access is in flight at a time, so the bus imposes no ordering beyond the
register port's.

Latency and throughput
----------------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - value
     - limit
   * - band samples accepted per cycle (block)
     - 64
     - 64
   * - reconstruction samples accepted per cycle (block)
     - 128
     - 128
   * - tile coarse latency, pins to hits
     - 6 cycles (4.8 ns)
     - 10 cycles
   * - block latency, samples to triggers
     - 13 cycles (10.4 ns)
     - 20 cycles

Latency is fixed in cycles, so release 2.0 takes 5.33 ns in the tile and
11.56 ns in the block at 888.9 ps.

Reference model and exactness
-----------------------------

The reference model lives in the testbench (tb/model/) and computes every
output in every cycle from this document alone. Outputs are exact in every
cycle after reset, with the exceptions stated above: the hits of a tile in
the cycles around a write to it while enabled, and the triggers of a channel up
to 16 cycles after it is armed and around a write to it while armed, with the
holdoffs of the triggers that issued in those windows as stated under Holdoff. The model is exact after an enabling
write under the ``band_valid`` gap stated under Enable. The testbench runs a
holdoff of 65535 cycles to its end.

Resets of one clock domain alone
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - ``rst_n``
     - clears the core: every tile (history, states, counters, configuration),
       every channel's registers, qualifier counters, holdoffs, delay line
       pointers and cycle counters, the hit and trigger pipelines and the
       core's side of the register port. ``trig_valid`` is low from the
       second cycle of reset on, and stays low until a channel is armed again. A pending register request is
       served after the reset.
   * - ``reg_rst_n``
     - clears the ``reg_clk`` side of the register port. The core keeps its
       configuration and keeps triggering, and its holdoffs run on.

Both resets are asserted asynchronously and released through a synchronizer
in their own domain. A reset must last at least 4 cycles of its clock, and
``reg_rst_n`` at least 40 ns.

Sizes
-----

The plan sized both levels by cell count, at a mean of 0.125 to 0.13 um2 a
cell. The measured counts are those of synthesis, before scan, taps and
repair.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - level
     - planned cells
     - synthesized cells
     - reason for the difference
   * - ``trig_tile``
     - 24,000
     - 23,595
     - ``TAPS`` is 8, the value nearest the plan (runs 001 and 004)
   * - ``trig_top``, own logic
     - 17,000
     - 14,961
     - the top is mostly wide pipeline and configuration registers with
       little logic between them, so its cells are larger than the plan's
       mean (0.21 um2). At about 3,100 um2 at the floorplan, taps aside, its
       area is above the plan's 2,210 um2.
       13,089 cells before the register copies for the fanout rule (run 012)

Nothing is added to either level to reach the planned count.

Floorplan
---------

The block is as tall as its column of tiles, with the top's logic and the
SRAMs in a strip to the east.

Tiles and SRAMs stand on a common grid of 2.16 um, the least common multiple
of the 0.27 um row and the 0.048 um M4 pitch, so that macros sit on rows and
their pins on tracks. A mirrored SRAM stands 0.024 um above the grid, which
puts its pins back on the M4 tracks. Across the block the SRAM origin is
chosen on a 0.144 um period, the least common multiple of the M3 (0.036 um)
and M5 (0.048 um) pitches, so that the M3 and M5 tracks cross every SRAM pin
at least half the M4 width (0.012 um) inside it; a wire that ends on such a
track ends inside the pin.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - figure
     - derivation
     - value
   * - pitch of both columns
     - 46.8 um of SRAM and a 0.5 um gap, rounded up to the 2.16 um grid
     - 47.52 um
   * - SRAM gap
     - 47.52 - 46.8 um (0.024 um less above a mirrored SRAM)
     - 0.72 um
   * - tile height
     - 156 rows of 0.27 um
     - 42.12 um
   * - tile channel
     - 47.52 - 42.12 um (20 rows), within the 10 um limit
     - 5.40 um
   * - tile width
     - 3,534 um2 of cells after scan and port buffers at 58% over the tile
       height, rounded to the site (about 3.5:1)
     - 145.53 um
   * - core height
     - 7 x 47.52 + 46.8 um, rounded up to 1,406 rows
     - 379.62 um
   * - top cell area
     - the netlist as the floorplan leaves it, with the register copies for
       the fanout rule (run 012): 6,098 flops at their scan-flop area, a tie
       cell for each tie load (166)
     - 3,128 um2
   * - taps
     - an endcap at each end of the 1,406 rows of the port column and of the
       strip, none between them at the 25 um tap distance
     - 164 um2
   * - top free area
     - (3,128 + 164) um2 at 52%, the area that the utilization check counts:
       the core less macros and hard blockages
     - 6,331 um2
   * - port buffer column
     - rows west of the tiles for the band and scan port buffers
     - 3.02 um
   * - top logic strip
     - 6,331 um2 over the core height, less the port column, rounded up to
       sites and to the SRAM origin's grid
     - 13.72 um
   * - SRAM pin keep-out
     - hard placement blockage between the strip and the SRAM halo, for the
       escapes of the SRAM pins
     - 0.54 um
   * - block
     - 3.02 + 0.54 + 145.53 + 0.54 + 13.72 + 0.54 + 0.54 + 0.01 (pin tracks)
       + 33.25 um, rounded up to the site, by 379.62 um
     - 197.7 x 379.6 um, 75,049 um2

The utilization check reads 51.8% at the floorplan (6,355 um2 free after the
rounding). The SRAM hold cells that the plan budgets come after the clock
tree and are not in the start.

Release 1.1 keeps this outline. Its holdoff adds 136 registers and clock
gates, all with scan, and their logic to the top by an ECO on release 1.0's
routed top. The same patch put into release 1.0's floorplan gives 3,375 um2
of cells, taps included, over the same 6,355 um2, and the utilization check
reads 53.1%, within the target's 2 points (run 021). Release 2.0's top reads
53.3% (run 031), so about 44 um2 of cells can still be added to the top before
it reaches the 54% that the target allows (design review, finding G1).
Release 3.1's register-port mend adds three flops and their logic and reads
53.4% (run 039).

With the RTL frozen at e0f61f2, before the register copies, the same
derivation gave 2,708 um2 of cells, 5,523 um2 of free area, an 11.56 um strip
and a block of 195.5 x 379.6 um; the die-area goal was then 74,400 um2. The
copies that the fanout rule needs at the top (run 012) widen the strip by
2.16 um at the same 52%, and the block's die-area goal is now at most
75,100 um2, this outline with the copies. The tile's sizes are unchanged.

Tile 0 is at the south. Each SRAM stands beside a tile, channel ``c``'s two
banks beside tiles ``2c`` and ``2c+1``, with its pins facing west into the
logic strip. Bank 0 is mirrored (MX), so that the data pins of a channel's two
banks face each other across the gap between them and the read multiplexers
and write data between the banks run about half as far. The channels between tiles, the gaps between SRAMs and the SRAM pin keep-out
carry hard placement blockages. The top's utilization is its cell area over the core less
the tiles, the SRAMs and those blockages. Reconstruction pins run from the
north end of the east edge, channel 3 first, and reach the strip on M6 over the
SRAMs. Channels 0 and 1 cross about 150 um south through one register stage.
Trigger, register, ``time_clear`` and the top's scan pins fill the south half
of the east edge, with ``clk`` between the two groups.

Tiles route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power. The
tile's grid has M1 and M2 rails and M5 and M6 straps, and its supply pins are
the M6 straps. The top adds M5 straps over the SRAMs, M7 straps over the whole
block, and M8 and M9 straps above them. The M9 straps are the block's supply
pins. For static drop the chip's bumps are 16 um pads on a 50 um grid for each
rail. Of the 3% drop allowed per rail, 1% is the tile's share and 2% the top's,
because the drops add.

Clock
-----

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - plan
     - limit
   * - insertion from the block's ``clk`` to the tile pins
     - 160 ps
     -
   * - insertion inside a tile
     - 300 ps
     - 350 ps
   * - insertion from the block's ``clk``
     - 460 ps
     - 595 ps
   * - skew within a tile
     -
     - 80 ps
   * - skew across the block
     -
     - 100 ps

The routed tile's own tree has a mean insertion of 177 ps at SS and a skew of
26 ps (runs/, run 006), well inside the plan's 300 ps, and the top balances to
that figure. The top drives a balanced trunk from the east pin to the middle of
the logic strip, then north and south in matched halves to the eight tile clock pins.
The top's registers and the SRAMs hang on leaves tuned to the tiles' inner
arrival. The SRAM clock pins are scheduled about 40 ps ahead of the top's
registers at SS, which the read tolerates because its clock-to-output of
218 ps is far inside the period. At FF that lead shrinks to about 23 ps against
the SRAM inputs' hold of 55 ps (the typical view's 50 ps with the 10% derate
of a typical-only view), so each SRAM input needs about two delay cells. Scan shift uses the same
trees.

The row buffers that drive each tile pin and its row's ladder are ``BUFx8``,
one size below the trunk's ``BUFx12f``. A top laid out anew with ``BUFx12f``
there reached its rows 6 to 7 ps earlier than release 1.2's at SS, which
release 2.0 could not accept (run 030). A ladder's rung is about 30 ps at SS,
so a row's registers can land up to 15 ps from their target. Where a row lands
more than 5 ps off, its register head is tried one size down, about 10 ps
slower, with its tap chosen again, and is kept only where its registers land
closer.

Release 2.0 held the clock arrival at the registers of the ``clk`` ports (band
samples in the tiles, reconstruction, triggers and ``time_clear``) within 10 ps
at SS and 5 ps at FF of release 1.2's, so that the decimators, the acquisition
DSP and the acquisition controller kept their matched insertion. Release 3.0
does not hold it, because the chip team closes these interfaces again at
1.25 GHz. The block clock report shows the arrival of each port group beside
release 2.0's (scripts/port_arrival_release_2_0.txt) and does not judge it. The
insertion and skew limits above stand.

Test
----

Scan flops replace every register but the flops of the reset synchronizers,
which have asynchronous resets. Each tile has its own chains, the top has
chains for ``clk`` and one for ``reg_clk``, and no chain is longer than 300
flops or ends on a synchronizer's first stage. Clock gates are ``ICGx1`` cells
behind the ``clock_gate`` wrapper (the SRAM banks' gates are sized to ``ICGx2`` by the
flow), with their test enable on ``scan_en``. In
``shift`` mode ``rst_n`` and ``reg_rst_n`` are held inactive and ``scan_en``
high. A chain count is the register count divided by 270, rounded up, so
that every chain stays under 300 flops after repair. The tile has 9 chains
from its first synthesis. Its scan pins are in the frozen pin list, so a tile
holds at most 2,700 flops, nine chains of 300. It has 2,653, which leaves 47
for registers that a change of its pipeline adds, and a tenth chain would need
scan pins that the pin list rules out (design review, finding G1). The top has
23 ``clk`` chains for its 6,023 ``clk`` registers after the copies that keep
every register under 16 loads (19 before them).

Timing budgets
--------------

The core clock ``clk`` has a period of 800 ps, with an uncertainty of 27 ps
for setup and 8 ps for hold and sign-off's 5% on-chip variation. The
uncertainty stands for jitter and margin, which do not scale with the period,
so it is that of release 2.0. ``reg_clk`` and both clocks in ``shift`` run at
100 MHz.

Each neighbour of the block keeps the share of the period that it had at
888.9 ps. The budgets below are those of the block's constraints. Sign-off's
limits (signoff/trig_top.limits.toml) hold those of the band, reconstruction
and trigger ports, and accept the scan ports in ``func`` at the tightest budget
of their edges, 320 ps.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - block ports
     - share
     - budget
     - at 888.9 ps
   * - ``band_valid``, ``band_data`` in
     - 40%
     - 320 ps
     - 355 ps
   * - ``recon_valid``, ``recon_data`` in
     - 45%
     - 360 ps
     - 400 ps
   * - ``trig_valid``, ``trig_time`` out
     - 50%
     - 400 ps
     - 445 ps
   * - ``time_clear`` in
     - 50%
     - 400 ps
     - 445 ps
   * - ``scan_in``, ``scan_out`` of the tile chains in ``func``
     - 40%
     - 320 ps
     - 355 ps
   * - ``scan_in``, ``scan_out`` of the top's ``clk`` chains in ``func``
     - 50%
     - 400 ps
     - 445 ps
   * - register port and the ``reg_clk`` chain in ``func``
     -
     - 4.5 ns
     - 4.5 ns
   * - every port in ``shift``
     -
     - 3 ns
     - 3 ns

``time_clear`` comes from the acquisition controller beside the trigger
outputs and takes the triggers' budget. The scan ports in ``func`` take the
budget of their edge, the tile chains that of the band samples on the west edge
and the top's ``clk`` chains that of the triggers on the lower east edge.

The register port's crossings in both directions and the release of both
resets are bounded to one core period, 800 ps, with clock latency ignored and
no hold check. The request and acknowledge levels cross through synchronizers
while the address and data registers hold still, and each reset is released
through a synchronizer in its own domain, so these paths need only settle
within one core period (design review, finding G3).

The tile's own budgets follow from the top's floorplan. Its band inputs come
from a port buffer a few micrometres away, so their budget is the block's
320 ps plus 95 ps for the port buffer and the wire to the tile pin, which do
not scale with the period. Its other ports face registers of the top in the
adjacent strip, whose clock-to-output and wire do not scale either, so their
400 ps is that of release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - tile ports
     - input delay
     - output delay
   * - ``band_valid``, ``band_data``
     - 415 ps
     -
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``rst_n``,
       ``scan_in``
     - 400 ps
     -
   * - ``hit_valid``, ``hit_index``, ``cfg_rvalid``, ``cfg_rdata``,
       ``scan_out``
     -
     - 400 ps
   * - every port in ``shift``
     - 3 ns
     - 3 ns

Power
-----

Power is the sign-off figure ``power_mw``: mode ``func``, the typical corner,
the whole ``workload`` run of the bench at the grade's period, and the final
netlist with its extracted parasitics. The block's figure is the sum of the
top's own cells, the SRAMs' own Liberty power among them, eight times the
tile's figure from the tile's own run, and a figure for each SRAM's array,
which the specification adds because the SRAM's view has none. An array is
taken as 5 mW at 1.125 GHz, that is 4.44 pJ a cycle, so at 1.25 GHz it counts
5.56 mW (44.5 mW for the eight), in the power and in the static drop. Power by
unit comes from the sign-off power table (``make power-units``): registers
count with their unit, and every other cell with the units of the registers
that it drives.

Power recovery of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 cut the power of release 1.2 at the same clock. Every figure in
this subsection and the next was measured or estimated at 1.125 GHz, with each
SRAM's array at 5 mW (40 mW).

Release 1.2 draws 151.3 mW (run 025):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - part
     - mW
     - share
     - largest units
   * - eight tiles
     - 68.8
     - 45%
     - filter 5.96 mW a tile (69%), clock tree 1.08, configuration 0.85
   * - SRAMs, own Liberty power
     - 25.8
     - 17%
     - clock pin 24.2 mW (1.345 pJ at each edge, clocked in every cycle)
   * - top's logic, clock tree and port buffers
     - 16.7
     - 11%
     - reconstruction store 8.19, clock tree 3.46, refinement 2.53,
       issue and holdoff 1.01, configuration 0.67
   * - SRAMs' arrays, added
     - 40.0
     - 26%
     - an estimate, not recoverable

Leakage at TT is 0.028 mW a tile (0.3%) and 1.26 mW in the block (0.8%), of
which the SRAMs' views give 1.03 mW. Internal power is 57% of the tile and
83% of the top's own cells.

Release 2.0's target was logic power (``power_mw`` less the SRAMs' 40 mW) at
least 10% below release 1.2's 111.3 mW, so ``power_mw`` at most 140.1 mW, a
saving of 11.2 mW. The SRAMs' Liberty power is part of that logic power, and
nearly all of it is the clock pin, so a bank read that no hit uses is worth
saving.

Measures of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 44

   * - measure
     - level
     - expected saving
     - basis
   * - each bank clocked only at its write edges and at the reads that a hit
       can use
     - top
     - 10.1 mW
     - half of each bank's edges are reads, 3.03 mW a channel; selected hits
       are on in 11, 11, 8.5 and 3% of the workload's cycles, so 22, 22, 17
       and 6% of the reads stay
   * - refinement level, search and pick registers clocked only behind a
       valid hit
     - top
     - 1.1 mW
     - 258 registers a channel (194 at even delays) that load every cycle,
       about 1.2 uW a clock pin, loaded in about 15% of the cycles
   * - downsizing after the tree and after routing
     - both
     - 0.05 mW a tile and about 0.2 mW at the top, 0.6 mW
     - logic cells one size down where at least 30 ps of setup slack stays
       after the tile's tree and 10 ps after routing at both levels,
       register drivers kept after routing
   * - tile clock tree without BUFx16f and with a slew aim of 68 ps
     - tile
     - not taken
     - saves 0.067 mW a tile, but moves the tile's insertion 11 ps later at SS
       and 6 ps at FF, which the top's tree follows to every port register
   * - a narrower pipeline cut in the filter
     - tile
     - not taken
     - the cut after four carry-save levels holds six words a phase; one more
       level before it adds about 30 ps to rank 2, whose stage has 18.9 ps of
       slack
   * - LVT to RVT
     - both
     - not taken
     - leakage is 0.3% of the tile, and a trial swap of 2,516 tile cells saved
       0.018 mW

The measures add up to 11.8 mW against the 11.2 mW needed. The tile's goal was
8.56 mW, its release 1.2 figure less its own measures' 0.05 mW, and the
block's goal 140.1 mW. Release 2.0 met them with 8.556 mW a tile and 138.5 mW
for the block (run 032). The top's tree and its other registers were left as
they were, because every other top register loads in each cycle of the
workload (the store's input and bank stages, the valid line, the cycle counts,
and the trigger registers, whose clock arrival release 2.0 held at the ports).

Gated registers and bank reads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A hit entering the refinement in cycle n (``hit_valid``) searches the words
read from the banks at edges n and n+1, or n-1 and n at an odd delay, whose
words wait a cycle in ``late_levels_n``. Each bank is clocked through its own
clock gate at every edge that writes it and at the edges that may read a word
that a hit searches. The enables come from the hit path: the selected
machine's valid bits at the tile pins (``read_early``, odd delays), the hit
registers beside the tiles (``read_late``) and the qualified hit. The first
two include hits that the high band then fails to qualify.

.. list-table::
   :header-rows: 1
   :widths: 24 30 26 20

   * - registers (each channel)
     - loaded at the edges
     - read by
     - enable
   * - SRAM banks (``u_bank0``, ``u_bank1``) as read
     - every write edge, and reads at n and n+1 (even delay) or n-1 and n
       (odd delay)
     - the level registers
     - bank write, ``read_early``, ``read_late``, ``hit_valid``
   * - ``late_levels_n``
     - n and n+1, odd delays only
     - ``current_levels`` at n+2
     - ``read_late``, ``hit_valid``
   * - ``current_levels``
     - n+1 and n+2
     - the search at n+2, ``previous_levels_n`` at n+2
     - ``hit_valid``, ``wait_valid``
   * - ``previous_levels_n`` and the search registers
     - n+2
     - the search at n+2, the pick registers at n+3
     - ``wait_valid``
   * - pick registers
     - n+3
     - the place registers at n+4
     - ``search_valid``

In other cycles these registers and the banks' read data hold older values
than release 1.2's, and no output reads them then: a search reads the current
word only where ``search_current`` is set and the previous word only where
``search_previous`` is set, and each later stage reads its registers only
behind its valid bit. The project's extra bench compares, in every cycle in
which a hit searches a word, the store's word with the word that ungated banks
would give.

Each gate is a ``clock_gate`` wrapper with ``scan_en`` on its test enable, so
that shift clocks every flop. None of the gated registers has a reset. The
tree is built through each gate: an SRAM's gate stands beside the SRAM's clock
pin (``ICGx2``) and takes a tap of its row's ladder chosen so that the SRAM
leads the registers as before, and each register gate takes a tap chosen so
that its registers meet the row's other registers.

Target of release 3.0
~~~~~~~~~~~~~~~~~~~~~

Release 3.0 may use at most 1% more energy a cycle than release 2.0. Release
2.0's 138.5 mW at 1.125 GHz gives 153.9 mW at 1.25 GHz and 155.4 mW with the
1%, rounded down, so the block's ``power_mw`` must be at most 155.4 mW.
Release 2.0 scaled with its 1.23 mW of leakage held, since leakage does not
grow with the clock, is about 153.8 mW. That leaves about 1.6 mW for what the
faster grade adds, such as SLVT cells, hold buffers and upsizing (design review,
finding G2).

The tile's goal follows from the split in the section Speed grade. Both goals
stand in the sign-off configurations (signoff/trig_top.toml and
signoff/trig_tile.toml).

Speed grade
-----------

Release 2.0's layouts, timed at 800 ps with no other change, missed setup by
68.2 ps in the tile (797 of 5,378 endpoints) and by 31.8 ps at the top (21 of
15,422), and drew 153.37 mW on the workload at 0.8 ns: 9.494 mW a tile, 32.94
mW of the top's own cells and 44.48 mW of arrays (run 034). In the tile, ranks
2 to 5 each missed by 66 to 78 ps, because release 2.0's repairs had stopped
at about 20 ps of slack in every rank, and rank 6 had 76 ps to spare. The
port budgets held. At the top, the misses started at two high-fanout
registers, a channel's delay setting and the core reset. Of the 3,411 cells on
a tile's failing paths, 1,069 were LVT, 2,003 RVT and 339 SLVT, most of them
of the smallest size.

Measures
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 26 20 22

   * - measure
     - expected gain
     - expected power
     - outcome
   * - SLVT and sizing on the failing cones, by the repairs after the tree and
       after global routing
     - about 90 ps in each of ranks 2 to 5 (15% of about 600 ps of logic);
       the top's few cones close alike
     - about 0.1 mW a tile: some 3,000 cells 10 to 20% above their internal
       energy, leakage negligible
     - every stage met, with 5.2% SLVT in the tile and 1.4% at the top
       (2.2% in release 3.0's top); kept
   * - synthesis at release 2.0's period, with the repairs closing the rest
       at 800 ps
     - none in ps; the repairs spend only on the paths that miss
     - 0.1 mW a tile below synthesis at 800 ps, which sizes every cone near
       the period
     - 9.708 mW against 9.803 mW; kept for the tile, not tried at the top
       (run 035)
   * - leaves of the tile's tree driven by BUFx4, as in release 2.0
     - none
     - 0.15 mW a tile: at 800 ps the builder drove leaves of up to 64
       registers with BUFx12 and BUFx16f
     - 0.147 mW saved; kept
   * - a balanced tile tree, built without regard to the data paths
     - none; the repairs close the stages without skew on purpose
     - 0.06 mW a tile: the builder's tree with skew on purpose took 226
       buffers against 192
     - 9.780 to 9.722 mW; kept
   * - the tile's cheaper tree (slew aim of 68 ps, no BUFx16f)
     - about -5 ps at each rank through slower clock edges
     - 0.067 mW a tile (release 2.0's trial)
     - the tile's power stage then missed setup by 4.2 ps; not kept
   * - moving logic between ranks
     - not needed
     - each flop about 1.3 uW at 1.25 GHz
     - not used: the repairs closed every rank inside itself, and the flop
       count stays 2,653
   * - useful skew at the worst rank
     - up to the tile's skew margin
     - none
     - not used
   * - downsizing after the tree and the power stage on the routed databases
     - costs slack down to 30 ps after the tree and 10 ps after routing
     - as in release 2.0
     - kept

The estimates add about 0.8 mW of cost in the tiles, and a few hundredths of
a milliwatt at the top, against the 2.03 mW that the target leaves over the
measured baseline. Hold at FF keeps its 8 ps uncertainty, so no hold buffers
are added for the period.

Split of the target
~~~~~~~~~~~~~~~~~~~

The block's target of 155.4 mW leaves 2.03 mW over the measured baseline
(153.37 mW). Nearly all of the speed measures fall in the tiles, where 797
endpoints a tile missed, against 21 at the top. The top's own cells therefore
keep their baseline of 32.94 mW, and the tiles share the rest: (155.4 - 44.48 -
32.94) / 8 = 9.747 mW, so the tile's goal is 9.74 mW. An earlier goal of
9.60 mW, release 2.0's tile scaled to 1.25 GHz plus 1%, took the same share
of the headroom in each level without regard to where the paths missed. No
layout of the tile reached it (run 035), and it was replaced by this split
after those attempts.

ECO of release 1.1
------------------

Releases 1.1 and 1.2 built the delivered top by an ECO on release 1.0's routed
top. From release 2.0 on, the holdoff is part of rtl/ and tb/, both levels are
laid out anew, and the ECO level described here is no longer in the tree. It
stays buildable from the commits of releases 1.1 and 1.2.

In release 1.2, release 1.0's RTL and flow scripts stood frozen in the tree,
and the holdoff was a pair of patches of the RTL and of the bench, which make
applied to a copy of rtl/ and tb/. The ECO steps took release 1.0's routed
database through patch, placement, clock leaves, scan, repair, routing and a
fix on the routed wires to the delivered top, which was filled, extracted and
written as GDS like any routed database. Its sign-off configuration had the
limits of the top, a frozen table against release 1.0's routed top and the
ECO's own goals below.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - figure
     - goal
     - derivation
   * - cells moved
     - 0
     - start cells are locked during every legalization of the ECO
   * - cells resized
     - 0
     - repairs are open to the changed nets and new cells alone
   * - cells added
     - at most 1,100
     - twice the change's planned 550 cells (150 scan flops and 400 gates),
       the margin that the limits give a synthesized cell count, since the
       patch copies whole changed cones and the repairs add buffers
   * - nets rerouted
     - at most 7,750
     - five nets for each of the 1,549 nets that the change touches, because
       the route step plans every global route anew and the detailed router
       moves neighbouring wires to make way (run 021 moved three for each)

Change history
--------------

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - release
     - change
     - reason
   * - 1.0
     - first release, ``ID`` 0x5452_4701
     -
   * - 1.1
     - a holdoff in each channel (``HOLDOFF`` at channel address 5), the
       windows in which triggers are not defined extended by a holdoff that
       may start in them, and ``ID`` 0x5452_4702. The top is changed by an ECO
       on release 1.0's routed database, and the tile is unchanged.
     - a burst of edges gives one trigger and not one in every cycle, as the
       holdoff of an oscilloscope does. The windows follow from the register
       port's uncertain write cycle (design review, finding C1).
   * - 1.2
     - no change of function or layout. The holdoff's RTL and bench became
       patches of release 1.0's frozen sources, and the delivered top has a
       sign-off configuration of its own with the ECO's goals.
     - the form that the requirements give an ECO
   * - 2.0
     - no change of function, latency, ports, pins or outline. The SRAM banks
       are clocked only for their writes and the reads that a hit can use,
       and the refinement's level, search and pick registers load only behind
       a hit. The holdoff is part of rtl/, and both levels are laid out anew
       with the power stage.
     - power on the sustained workload 10% lower in the logic, as a drop-in
       replacement for release 1.2
   * - 3.0
     - no change of function, latency in cycles, ports, pins or outline. The
       core clock is 1.25 GHz (800 ps), and the port budgets keep their share
       of the period. Both levels are laid out anew.
     - the 20 GS/s grade of the scope. Release 2.0 stays the part for the
       18 GS/s grade.
   * - 3.1
     - no change of latency, ports, pins or outline. A request that
       ``reg_req`` holds at a ``reg_clk`` edge of a register-port reset is
       never taken after it, an access whose ``reg_req`` falls before
       ``reg_ack`` rises ends without ``reg_ack``, and the SRAM's 10% derate
       covers its setup and hold checks as well as its read delay. The top is
       laid out anew, and the tile is release 3.0's.
     - the fault of releases 1.0 to 3.0 (Releases, Known faults). Release 3.1
       replaces release 3.0 for the 20 GS/s grade.
