021: the trigger holdoff built into release 1.0's routed top by ECO
===================================================================

Release 1.1 adds a holdoff to each channel (RTL 1096751). The top is not laid
out again: ``make top-final`` rebuilds release 1.0 from commit fc17173 in
build/release_1.0, checks that the top's final DEF is the released one (md5
38caa11288c9f05f7728c4f7af8c6872), and takes its routed database before fill
(``route.odb``) as the start of the ECO steps in eco.mk. Each step saves its
database in build/trig_top/eco. The tile is not touched, and its layout and
views are those of release 1.0. The figures below are from the layout that
the scripts of commit d426f7d build, with the sign-off command's extraction
where a check of the sign-off command or the clock report gives them and the
flow's own extraction for the rest.

Steps
-----

The patch compares every register input, macro input and output port of the
new netlist with release 1.0's netlist by the function of its fan-in cone,
over 16,384 random patterns of the cone's registers and ports. 262 inputs
differ: ``trig_valid_n`` and the 48 bits of ``trig_time_n`` of each channel,
the 16 bits of each channel's read answer and two bits of the register port's
read data (the new ``ID``). Their new cones and those of the 136 new registers
and clock gates are copied into the routed database, 636 gates, taking over
150 released nets whose function and leaves match. The 328 gates left without
loads are removed. Registers keep their names, and the new ones are named as
synthesis names them.

::

    registers and clock gates added 136
    register and macro inputs changed 262
    gates copied 636
    released nets taken over 150
    eco patch: 772 cells added
    eco patch: 328 cells without loads removed

The holdoff counts start beside their channel's ``trig_valid_n`` register and
each ``HOLDOFF`` register and clock gate beside the channel's ``OFFSET``
register, where its write data and read mux are, and the gates at the middle
of what they connect. ``detailed_placement`` then places them with every start
cell locked. The new counters of each channel hang on a clock leaf of their
own, of the cell of the nearest leaf and on its parent (review finding C2),
each new clock gate takes its clock from the tap of its ``OFFSET`` sibling, and
a buffer of the cell that follows the ``DELAY`` gate follows it::

    channel leaf cell parent sinks sibling_sinks
    0 eco_clock_leaf_0 BUFx12_ASAP7_75t_L clk_regs_1 17 51,52,52,53,53,53,53,54,56,57,57,58,58,58,59
    1 eco_clock_leaf_1 BUFx16f_ASAP7_75t_L clkbuf_1_2__f_clk_regs_2_out 17 47,53,54,56
    2 eco_clock_leaf_2 BUFx12_ASAP7_75t_L clk_regs_3 17 31,32,32,34,34,36,37,38,38,40,40,43,43
    3 eco_clock_leaf_3 BUFx12_ASAP7_75t_L clk_regs_4 17 49,54,57,59,59,60,60,60,61,61,61,62,62,63,63,64

The 33 new flops of each channel join the ``clk`` chain whose member is
nearest, after that member, and each chain grows from 262 to 295 flops, within
300, with no new scan port. Their scan enables come from the enable nets of the
channel's ``OFFSET`` register, its gate and its ``trig_valid_n`` register
through 16 new buffers. The repair step opens only the 1,549 changed nets and
the new cells to ``repair_design`` and ``repair_timing`` at SS and FF, once
more with ``scan_en`` free for the enables, and adds 29 cells.

Routing
-------

Routing only the changed nets on the global routes of the rest did not close.
``global_route -start_incremental`` and ``-end_incremental`` routed the 1,597
changed nets of an earlier layout of this run, and the detailed router went
from 8,594 markers to 2,677 in six passes, nearly all of them in one place, at
the mouth of the channel between tiles 4 and 5 (x 145 to 165 um, y 236 to
250 um), and stopped there (``DRT-9984``: the count fell too slowly). Three
rounds that routed every net near the markers again raised them to 10,260.
Routing every wire again in detail on the kept global routes left 6,440. The
changed nets need tracks up the 13.7 um strip there, and release 1.0's global
routes had given them to other nets.

The route step therefore plans the global routes of every net anew with a
full ``global_route``, while only the changed nets lose their wires. The
detailed router keeps the sound wires of every other net and moves some of
them to make way. It went from 5,940 markers to none, and no antenna
violation is left. Planning every net anew and routing every signal wire
again closed too, but changes far more wiring and is not used.

Fix
---

The route takes some of the changed nets round the crowded channel. Timed on
the extracted wires, channel 2's read mux then missed setup by 162 ps at SS,
and 44 pins were over their slew limit, among them the new gate ``eco_373``
(0.66 ns against 0.32 ns). The fix step repairs the routed database in rounds
until nothing misses: each round extracts the wires, opens the changed nets
and any net past its limits to ``repair_design`` and ``repair_timing``, places
the new cells with the start cells locked, and routes the nets that changed as
the route step does::

    eco fix before: slow setup -162.4 ps, hold 30.7 ps, 44 slew and 0 capacitance misses
    eco fix round 1: 88 cells added by repair
    eco fix round 1: 215 nets routed again
    eco fix round1: slow setup 13.8 ps, hold 30.7 ps, 1 slew and 0 capacitance misses
    eco fix round 2: 5 cells added by repair
    eco fix round 2: 17 nets routed again
    eco fix round2: slow setup 17.4 ps, hold 30.7 ps, 0 slew and 0 capacitance misses
    eco fix round2: fast setup 222.1 ps, hold 9.4 ps, 0 slew and 0 capacitance misses

Opening every net to the repairs fixed the same misses with 428 cells and 898
rerouted nets in its first round, and is not used.

Faults found on the way
-----------------------

- The first scan step moved the buffer between a ``REFINE`` register and the
  next scan input to the new flops, and that buffer also drove the level
  compare. The sign-off command's equivalence check found 17 registers of
  channels 1 and 2 whose next state differed. The scan step now moves the scan
  input alone where a buffer on its way drives logic too, and every register
  is proved.
- An ``ICGx1`` alone drove each channel's 16 ``HOLDOFF`` registers with a
  clock slew of 130 ps at TT and 210 ps at SS. The sign-off command's clock
  check failed on 64 pins, and the block skew at SS was 105.3 ps against 100.
  The buffer after each new gate brings them under the limits.
- ``global_placement -incremental`` with the start cells locked put the new
  cells of all four channels beside one clock leaf, 6 ns from timing, and is
  not used.

Results
-------

The sign-off command's frozen check passes on ports, pins, pin order, outline,
placement and clock tree against the start, with the removed cells, the new
registers and gates and the eight new clock buffers listed under its
exceptions (signoff/trig_top.eco.toml, written by ``make eco-frozen``)::

    PASS  frozen       7 of 7 items passed
        note: placement: frozen.except allows 328 changes
        note: clock_tree: frozen.except allows 144 changes
    figures: cells_added=918 cells_removed=328 cells_resized=0 cells_moved=0 nets_rerouted=6195

Worst slack of the ``func`` endpoints outside the change and of those in it
(``make eco-slack``, each layout with its own netlist and the flow's
extraction):

============  ===============  ===============  ===============  ===============
corner        setup outside    setup inside     hold outside     hold inside
============  ===============  ===============  ===============  ===============
SS, 1.0       61.8 ps          148.1 ps         37.0 ps          44.1 ps
SS, ECO       59.9 ps          26.0 ps          30.7 ps          41.4 ps
FF, 1.0       242.6 ps         518.0 ps         10.4 ps          11.9 ps
FF, ECO       244.7 ps         417.9 ps         9.4 ps           10.5 ps
============  ===============  ===============  ===============  ===============

The endpoints inside the change are the 262 rewired register inputs and the
inputs of the 136 new registers and gates. The worst setup inside the change at SS
is the top bits of channel 3's holdoff count (``holdoff_count[14]``, 26.0 ps),
the 16-bit decrement.

The block clock report (``make check-clock``, sign-off's extraction of both
levels; release 1.0 from run 020) before and after:

==============  ==========================  ==========================
corner          release 1.0                 ECO
==============  ==========================  ==========================
SS              272.2 to 342.0 ps, 69.9 ps  274.0 to 362.0 ps, 88.1 ps
FF              159.0 to 209.6 ps, 50.6 ps  160.3 to 210.9 ps, 50.6 ps
==============  ==========================  ==========================

The latest clock pins are the ``HOLDOFF`` registers behind their gate and its
buffer. Every limit holds (595 ps of insertion and 100 ps of skew).
Utilization at the floorplan, with the same patch put into release 1.0's
floorplan, is 53.1% (51.8% before), within 52% +/- 2 (review finding C3). The
own checks on the final layout pass::

    PASS fanout trig_top: worst u_config.g_channel[2].refine_q[5]$_DFF_P_ with 15 loads, limit 16
    PASS latency trig_top: 7 cycles on every path from trig_tile/hit_valid* trig_tile/hit_index* to trig_valid* trig_time* (limit 20)
    PASS utilization trig_top: 53.1% at the floorplan, target 52% +/- 2
    PASS floorplan trig_top: pins, keep-outs, macros, scan chains and routing layers as planned
    PASS slvt trig_top: 362 of 24925 cells are SLVT (1.5%), limit 28%
    PASS scan shift trig_top: 96 chains, 27454 flops, 113762 bits checked
    PASS flat_timing trig_top func SS: setup 21.6 ps, hold 30.0 ps
    PASS flat_timing trig_top func FF: setup 250.0 ps, hold 7.7 ps

.. image:: ../doc/images/trig_top_eco.png
   :alt: the top's strip after the ECO

The strip after the ECO, from x 140 um to the east edge: the new gates in
green, the ``HOLDOFF`` registers, counts and gates in yellow.

A whole ``make signoff SIGNOFF_FLAGS=--record`` on this layout passed its
seven steps in 2,705 s and renewed runs/signoff.csv: the top's setup slack is
+62.7 ps at SS and its hold slack +7.4 ps at FF (+69.1 and +9.0 ps in release
1.0), its cell area 4,009 um2 and its power 151.3 mW. Flat hold across the
hierarchy at FF fell from 10.4 to 7.7 ps.

Not checked here
----------------

The sign-off of both levels under the release bars from a fresh clone and the
hand-off are in run 022.
