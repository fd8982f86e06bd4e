011: top floorplan sizing, SRAM pin access and global-route overflow
=====================================================================

Three items of the closure list on the top, judged at the floorplan and at
global route (``make top-floorplan``, ``make top-groute``) against the
signed-off tile views. Detailed routing was not run (see the end).

Utilization
-----------

The strip was sized in ``floorplan.tcl`` for the synthesized cells with flops at
their scan-flop area plus 308 um2 of planned SRAM hold cells at 52%, while
``scripts/utilization.tcl`` reads the floorplan database: scan flops (the swap
runs as the floorplan's post hook), 162 tie cells after the stock tie fanout
repair, and 5,624 endcaps, over the core less macros and hard blockages. The
sizing now counts exactly that: dead logic removed, each flop at its scan twin,
each tie cell once a load, and the taps from the platform's tap rule (an endcap
at each end of every row of the port column and the strip, taps at the 25 um
distance, none in columns this narrow), found again until the tap count holds.
The hold reserve is gone; those cells come after the clock tree. The estimate
and the check agree to the square micrometre::

    top floorplan: 2708.1 um2 of cells (5066 flops with scan, 162 tie cells) and 164.0 um2 of 5624 taps
    top floorplan: 5534.9 um2 free, utilization 51.9% with taps
    trig_top at floorplan: 18853 cells of 2872.1 um2, taps 164.0 um2 of it, utilization 51.9%
    PASS utilization trig_top: 51.9% at the floorplan, target 52% +/- 2

The strip went from 12.26 to 11.56 um. The ``trig_top-utilization`` row of
``signoff/pending`` is removed.

SRAM pin access
---------------

The warning of run 009 came from a trial ECO pass (``finish_route`` on the
routed top, build/top_be/eco_try3 of that run), not from the committed flow::

    [WARNING DRT-9999] At 9 port(s) or pin(s) of blocks no wire ends half the layer's width
    inside the pin ... (u_store2.u_bank1.u_macro/rd_out[112], M4 at 162.441 243.036)

The SRAM pins are M4 stubs 0.036 um long at the macro's west edge. With the
macro at x = 162.432, the M3 track (0.009 + n x 0.036) crossed each pin at
162.441, 0.009 um inside, and the M5 track (0.012 + n x 0.048) at 162.444,
exactly 0.012 um (half the 0.024 um M4 width) inside. A trace of that database's
DEF finds the same 9 pins, each with its wire ending on the M3 track::

    u_store2.u_bank1.u_macro/rd_out[112] pin x 162.432-162.468 y 243.036: wire ends 162.441
    (and rd_out[113], [115] to [118], [139], [140], [143] of the same SRAM)

and all 4,158 others ending on the M5 track at exactly half a width, no
margin. The routed layout of run 009 (route.def) has all 4,167 at 0.012 um. The
cause is the macro origin against the vertical track grids, not the router:
the SRAM's x came from the die width, on no track period. ``plan.tcl`` now
places the SRAM column where the tracks of the layers below and above the pin
layer cross every signal pin at least half the pin layer's width inside it,
choosing the widest margin in one period of both pitches (0.144 um), and
``macros.tcl`` checks each pin after placement, also that it lies on an M4
track. At x = 162.281 the M3 track is 0.016 um and the M5 track 0.019 um inside
each pin::

    top macros: SRAM pin tracks 0.004 um or more beyond half a width inside the pins

The router's own pin access step (``pin_access`` on the global-route database,
no routing) puts the preferred access point of all 4,168 connected SRAM pins
0.016 um inside the pin; on run 009's routed database it puts them at 0.012 um,
exactly half a width. The current build of main (SRAM at x = 164.538, read
only) has the same fault as run 009: its M3 track crosses the pins 0.009 um
inside.

Global-route overflow
---------------------

On the new floorplan, with nothing else changed, global routing left 21 edges
over after its own passes and 41 after the repairs of the stage, all at 0.10.
The congestion reports put nearly all of them on M6 across the SRAMs' west
edge (``capacity:8 usage:9``), in the rows of the read-data pins of the
channel 1 and 2 bank-1 SRAMs, and a few vertical edges in the strip at
y = 144 and 217 um. Reading the nets of those edges and the route guides:

* The pins are not the cause by themselves. Over the SRAM only M5, M6 and M7
  are free, and a net reaches them across the west edge on M6 alone (8 of 9
  tracks at 0.10, 1 or 2 under the M6 straps). 2,643 nets crossed there: 1,337
  port nets, 1,121 SRAM pin nets and 185 others, the SRAM nets going over the
  SRAM to run on M7 and coming back.
* They go over because the strip is short of vertical tracks between a
  channel's banks. Nets whose pins span a cut of the strip: up to 1,039 at
  y = 222 um (513 SRAM nets between bank 0 and bank 1, 217 recon input nets of
  channels 0 and 1 on their way south, 114 rebuffered nets) against about 670
  vertical tracks of the strip at 0.10. The read multiplexers of a channel sit
  by one bank, so the other bank's 256 read nets and the write data run the
  full 47.5 um bank pitch.
* The stage's repairs add to it: about 1,800 buffers for nets "into or over
  blocks" and 280 hold buffers, each split net crossing again.

Fixes, each read against the reports before the next:

* Channel banks face each other: bank 0 is mirrored (MX, 0.024 um up to keep
  its pins on the M4 tracks), so both banks' data pins meet at the gap between
  them. Read data now run 1 to 25 um instead of 47.5 um.
* A hard placement keep-out of 0.54 um (``SRAM_PIN_KEEPOUT``) between the strip
  and the SRAM halo: a cell-free column beside the pins where the escapes turn
  and long nets run vertically. The floorplan counts it out of the free area,
  so the strip keeps its width and the die grows by it.
* The global-route cut: 0.10 stays on M2 to M4, the layers with pin access
  (cell pins, and the M4 pins of SRAMs and tiles); M5 to M7 carry no pin and are
  counted whole. The evidence is the detail router of run 009: in its routed
  DEF every track was used, with no violation, on 1,247 M5, 499 M6 and 2,359 M7
  gcell edges, at the SRAM edge on 173 of its M6 rows. M2 to M4 reached 100%
  on few edges (M4: 15; its 99th percentile is 83%), so they keep the cut.

Tried and dropped: a keep-out of 1.08 um (14 edges, die past the goal once
the parallel RTL grows), a port column of 1.3 um (the west ports need its
tracks: ``236 nets must cross ... the router counts 144 tracks``), and a 50%
density band beside the keep-out (the band lay over the endcaps and failed
detailed placement).

.. list-table::
   :header-rows: 1

   * - run
     - floorplan
     - utilization at floorplan
     - die (um2)
     - overflow edges, 0.10 on all (own passes / after repairs)
     - overflow edges, 0.10 on M2-M4 (own passes / after repairs)
     - WNS SS / hold FF at groute (ps)
   * - 009
     - old sizing
     - 49.5%
     - 74,290
     - 8 to 10 (final)
     - -
     - +83.8 / +11.0 (run 2)
   * - A
     - new sizing only
     - 51.9%
     - 74,023
     - 21 / 41
     - -
     - +89.8 / +7.1
   * - B
     - + SRAM origin on pin tracks
     - 51.5%
     - 74,068
     - 22 / 46
     - -
     - +80.5 / +10.1
   * - C
     - + keep-out 0.54 um
     - 51.9%
     - 74,232
     - 12 / 19
     - 4 / 3
     - +94.2 / +10.1
   * - D
     - B + banks facing
     - 51.5%
     - 74,065
     - 9 / 30
     - 4 / 5
     - +84.5 / +11.0
   * - E
     - C + banks facing (committed)
     - 51.9%
     - 74,228
     - 15 / 17
     - 1 / 1
     - +37.0 / +10.3

In runs B and D the strip came out two sites (0.108 um) wider than needed: the
SRAM's place on the 0.144 um track period and the site grid need not line up,
and the strip takes what is left; with the keep-out it came out exact. Run E
leaves one edge over, at the south-east corner of tile 5 where the channel
between tiles 4 and 5 opens into the strip (148.77, 239.40 um, capacity 15,
usage 16; ``all have free tracks``): the gcell is part tile, whose obstruction
takes the whole edge's M2 to M6 tracks in its rows. Its nets are strip nets
(channel 2 read data, the clock trunk, load-slew buffers) bending around the
tile corner.

What went unchecked
-------------------

* Detailed routing was not run: global route still has that one edge over at
  the adopted cut, and the rule asks for none. So the pin-access fix stands on
  the geometry, the per-pin check and the router's access points, not on
  routed wires; the first routed run should show every SRAM pin's wire ending
  0.016 um or more inside (``signoff run ... --only routing`` and the router's
  DRT-9999 warning).
* ``make check-floorplan LEVEL=trig_top STAGE=groute`` passes (SRAMs in MX and
  R0, as MACRO_ORIENTS allows).
* Setup slack at global route fell to +37.0 ps in run E from +84 to +94 ps in
  the others; the path was not read.
* The die is 74,228 um2 against the 74,400 um2 goal. The duplicated registers
  of the parallel RTL change (a few hundred flops, about 170 um2 of die at 52%)
  may take it past the goal with the keep-out.
* The [power] table of signoff/trig_top.toml was regenerated by bumps.py from
  the new global-route DEF and came out identical (the pad and M9 strap
  positions do not move), so it is not committed again.
* Sign-off, the flat clock report and the scan and equivalence checks were not
  run on this layout.

Later change of the goal
------------------------

The 74,400 um2 die-area goal in this record was the block's outline with the
RTL frozen at e0f61f2. The locked goal is now at most 75,100 um2, the outline
at the same 52% with the register copies that the fanout rule needs at the
top (run 012), the outline of run 013's layout.
