Integration notes
=================

The trigger block is delivered as a hard macro ``trig_top`` of 197.694 x
379.62 um on ASAP7. The decimators sit on its west edge, the acquisition DSP on
the upper east edge and the acquisition controller on the lower east edge. It
contains eight ``trig_tile`` macros, eight SRAMs (``fakeram7_64x256``) and the
top's own logic. Its ports and registers are described in the trigger block
interface, and its behaviour in the trigger block specification.

Figures below name the run that measured them (runs of the run index).
Release 1.0 is commit fc17173 (run 020). Release 1.1 is commit 474ec4d (run
022): release 1.0's layout of the top with the ECO of run 021, and the tile of
release 1.0 unchanged. Release 1.2 is commit 93096bc (run 025),
with the layouts and views of release 1.1. Release 2.0 is commit 8abe9f9
(run 032), both levels laid out anew for less power. Release 3.0 is commit
29a4b51 (run 037), the same design at 1.25 GHz, both levels laid out anew.
Release 3.1 is commit be9e729 (run 039): release 3.0 with the register-port
mend and the SRAM's derated checks, the top laid out anew, and the tile of
release 3.0 unchanged. doc/releases.rst lists the releases with their commits.

Changes in release 3.1
----------------------

Release 3.1 replaces release 3.0 at the same clock, outline, pins, pin
orders, ports and latency. Two faults are mended. A request that ``reg_req``
holds at a ``reg_clk`` edge while ``reg_rst_n`` is low is never taken after
the reset, and an access whose ``reg_req`` falls before ``reg_ack`` rises ends
without ``reg_ack`` (the interface's Requests on one resource). Release 3.0
could answer the access after such a reset with the data of the lost one. The
SRAM's 10% derate now applies to its setup and hold checks as well as to its
read delay, so its inputs are timed against 55 ps of hold at FF.

The top is laid out anew, so ``trig_top.gds``, ``trig_top.v``,
``trig_top.spef``, both timing models and both hand-off constraints change in
content, with the reference register and arrival in each SDC's header.
``trig_top.lef`` and the pin order files are release 3.0's. The tile and its
views are release 3.0's. The port registers' clock arrival, below, lies within
6 ps of release 3.0's at both corners.

Changes in release 3.0
----------------------

Release 3.0 is the block for the 20 GS/s grade of the scope. ``clk`` runs at
1.25 GHz (800 ps), the converter clock divided by 16, and release 2.0 stays the
part for the 18 GS/s grade at 1.125 GHz. The outline (197.694 x 379.62 um),
pins, pin orders, ports, function and latency in cycles are those of release
2.0, so one testbench, one set of FIFO offsets and one chip floorplan serve
both grades.

The ``clk`` port budgets keep their share of the period:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - ports
     - release 2.0
     - release 3.0
   * - ``band_valid``, ``band_data``, and the tile scan chains in ``func``
     - 355 ps
     - 320 ps
   * - ``recon_valid``, ``recon_data``
     - 400 ps
     - 360 ps
   * - ``trig_valid``, ``trig_time``, ``time_clear``, and the top's ``clk``
       scan chains in ``func``
     - 445 ps
     - 400 ps
   * - bound on the register port's crossings and the reset wires, one core
       period
     - 888.9 ps
     - 800 ps

The register port, the ``reg_clk`` scan chain and every port in ``shift``
keep their budgets at 100 MHz, and the clock uncertainty stays 27 ps for setup
and 8 ps for hold. The trigger latency of 13 cycles is 10.4 ns (11.56 ns in
release 2.0), and a core reset of 4 cycles lasts 3.2 ns.

Both levels are laid out anew, so every view changes in content and keeps its
name. The hand-off LEFs and pin order files give every pin at release 2.0's
place, layer and shape, which are release 1.2's.

The clock arrival at the block's port registers is no longer held to that of
an earlier release. The decimators, the acquisition DSP and the acquisition
controller close their interfaces again at 1.25 GHz against the reference
arrival that each hand-off SDC states in its header. The block clock report
of the delivered layout gives it beside release 2.0's (run 039), in ps from
``clk``:

.. list-table::
   :header-rows: 1
   :widths: 20 10 14 14 14 14 14

   * - group
     - corner
     - min
     - mean
     - max
     - release 2.0 min
     - release 2.0 max
   * - band (in the tiles)
     - SS
     - 345.1
     - 353.1
     - 361.0
     - 312.2
     - 337.5
   * - reconstruction
     - SS
     - 340.1
     - 349.0
     - 361.0
     - 309.9
     - 331.0
   * - triggers
     - SS
     - 337.6
     - 352.9
     - 359.2
     - 309.9
     - 329.6
   * - ``time_clear``
     - SS
     - 343.3
     - 343.3
     - 343.3
     - 310.9
     - 310.9
   * - band (in the tiles)
     - FF
     - 204.9
     - 212.2
     - 219.1
     - 185.3
     - 207.1
   * - reconstruction
     - FF
     - 199.3
     - 206.2
     - 215.1
     - 182.2
     - 198.1
   * - triggers
     - FF
     - 197.5
     - 208.7
     - 213.1
     - 182.4
     - 196.5
   * - ``time_clear``
     - FF
     - 202.0
     - 202.0
     - 202.0
     - 183.0
     - 183.0

The registers arrive 24 to 33 ps later at SS and 12 to 20 ps later at FF than
in release 2.0, because the tile's tree is now built balanced with BUFx4
leaves and the top's tree follows the tiles' inner arrival. The README's
targets table gives the setup and hold slack of the delivered layout.
Power on the sustained workload is judged against 155.4 mW, each SRAM's array
counted at 5.56 mW, and the README gives the measured figure.

Changes in release 2.0
----------------------

Release 2.0 draws less power at the same clock and is a drop-in replacement
for release 1.2: the same outline (197.694 x 379.62 um), pins, pin orders,
ports, function and latency. Both levels are laid out anew from rtl/, so every
view changes in content and keeps its name. The hand-off LEFs give every pin
at release 1.2's place, layer and shape, which ``make check-pins`` shows
against a rebuild of release 1.2.

Each SRAM bank is now clocked through a clock gate beside its clock pin, at
the edges that write it and at the reads that a hit can use, and the
refinement's level, search and pick registers load only behind a hit. The
clock arrival at the registers of the ``clk`` ports (band samples,
reconstruction, triggers and ``time_clear``) stays within 10 ps at SS and
5 ps at FF of release 1.2's, so the decimators, the acquisition DSP and the
acquisition controller keep their matched insertion. Power on the sustained
workload at the typical corner is given in the README with the run that
measured it.

Changes in release 1.2
----------------------

No view changes in content. Release 1.0's design stays frozen in rtl/ and the
flow scripts of both levels, and the holdoff is the pair of patches in
eco/holdoff/, applied to a copy of the sources. The delivered top is built by
the level ``trig_top_holdoff`` in build/trig_top_holdoff, from release 1.0's
routed top in build/trig_top, and ``make handoff`` writes its views under the
same names as before (``trig_top.gds`` and the rest). Its sign-off
configuration is signoff/trig_top_holdoff.toml. The final DEFs of the tile and of the delivered
top are those of release 1.1 byte for byte, and the GDS files differ from
release 1.1's only in their date stamps.

Changes in release 1.1
----------------------

Each channel has a trigger holdoff, set by the new channel register
``HOLDOFF`` at channel address 5 (bits 15:0, 0 after reset). With ``HOLDOFF``
at 0 the triggers are those of release 1.0. The block register ``ID`` reads
0x5452_4702, where release 1.0 read 0x5452_4701, and software can tell the
releases apart by it. After the windows that follow an arming write and a write
to an armed channel, in which triggers are not defined, the triggers follow
the holdoffs of the triggers that issued in them, as the specification's
Holdoff section states. No port, pin, pin order, outline or supply changes.

Views of the top that change: ``trig_top.gds``, ``trig_top.v``,
``trig_top.spef``, both timing models and both hand-off constraints, whose
reference registers and arrivals are given below. ``trig_top.lef`` keeps its
size and pins. Views of the tile do not change, and ``trig_tile.spef`` and the
tile's part of the GDS are those of release 1.0. The pin order files are those
of release 1.0.

Views
-----

``make handoff`` builds both levels as far as needed and writes the views
below under build/handoff/. ``make handoff-check`` reads every view back with
OpenSTA, OpenROAD and KLayout and fails on any error, missing file, unlinked
cell, unread parasitics or unreadable constraint. None of the views is
committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - contents
   * - ``trig_top.gds``
     - layout with the eight tiles merged. Each SRAM is placed as an empty
       reference to cell ``fakeram7_64x256``, whose layout the chip merges.
       Standard cells are the kit's, drawn once, and the tile's own vias carry
       the prefix ``trig_tile_``, so no cell name is shared between the levels.
   * - ``trig_top.lef``
     - abstract with signal pins on M4 (west) and M6 (east), supply pins
       ``VDD`` and ``VSS``, which the chip reaches on the M9 straps, and
       obstructions over the whole block on M1 to M9
   * - ``trig_top_SS.lib``, ``trig_top_FF.lib``
     - timing models at SS (0.63 V, 100 C) and FF (0.77 V), each written in a
       session of its own, with the tile's model of the same corner and the
       SRAM's typical view
   * - ``trig_top.v``
     - routed netlist with both modules, ``trig_tile`` first and ``trig_top``
       second
   * - ``trig_top.spef``, ``trig_tile.spef``
     - extracted parasitics of each level. The tile's file is read once for
       each of ``u_tile0`` to ``u_tile7`` (``read_spef -path u_tile<t>``).
   * - ``trig_top.func.sdc``, ``trig_top.shift.sdc``
     - constraints of both modes, written by OpenSTA after the clock tree with
       every value resolved
   * - ``pins_decimators.txt``, ``pins_dsp.txt``, ``pins_controller.txt``
     - pin order along each neighbour's facing edge, south to north, with
       layer and position

The constraints are in ps and fF and begin with ``set_units``. OpenSTA takes
its units from the first library it reads, and the SRAM's Liberty is in ns and
pF, so a standard cell library must be read before it. The clocks are
propagated, and every port budget names its clock's reference register with
``-reference_pin``. The SRAM derate names the library cell
``fakeram7_64x256/fakeram7_64x256``.

The timing figures here were read, as sign-off reads them, with copies of the
kit's sequential libraries in which the clock gate's falling clock arc carries
no condition. The kit's own files gave the same ``func`` result in the
read-back.

The timing models leave out exceptions given with ``-through`` or ``-to``, so
they can be tighter than the constraints. They carry the tree's own latency in
their arcs and no source latency.

Clocks
------

``clk`` enters at the middle of the east edge and ``reg_clk`` on the lower
east edge. The two clocks are asynchronous. The insertion from the block's
``clk`` pin to every register and SRAM clock pin, tiles included, was measured
on release 1.2 at 1.125 GHz by the flat clock report in run 025 (as in run
022), with sign-off's extraction of both levels at each corner. The README's
targets table gives the insertion and skew of the delivered layout.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - figure (ps)
     - SS
     - FF
     - limit
   * - earliest clock pin (an SRAM)
     - 274.0
     - 160.3
     -
   * - mean of all clock pins
     - 325.3
     - 197.4
     -
   * - latest clock pin (a ``HOLDOFF`` register at SS, a tile register at FF)
     - 362.0
     - 210.9
     - 595
   * - skew
     - 88.1
     - 50.6
     - 100
   * - latest clock pin in a tile, from its pin
     - 161.7
     - 98.9
     - 350
   * - skew in a tile
     - 26.3
     - 17.4
     - 80

Port budgets count from the clock arrival at a reference register, the one of
the top's registers nearest their mean at both corners. Each hand-off SDC
names it and states its arrival in its header, as below for releases 1.1 and
1.2 (runs 022 and 025). Release 1.0 named ``u_store2.data_near_n[39]$_DFF_P_`` for ``clk``, at
308.0 ps at SS and 175.8 ps at FF. From release 2.0 on both levels are laid
out anew, and the header of each release's own hand-off SDC gives its
reference register and arrival.

.. list-table::
   :header-rows: 1
   :widths: 20 50 15 15

   * - clock
     - reference register
     - SS (ps)
     - FF (ps)
   * - ``clk``
     - ``u_store2.read_bank[23]$_DFF_P_``
     - 311.8
     - 177.8
   * - ``reg_clk``
     - ``u_reg_port.reg_rdata_n[4]$_DFFE_PP_``
     - 85.4
     - 47.8

The decimators, the DSP and the controller must clock the registers that
drive or receive the block's ports this long after the edge reaches the
block's pin. A neighbour that is clocked earlier or later than that moves the
difference into the budgets below.

Port budgets
------------

Every port is driven by a ``BUFx4_ASAP7_75t_L`` and loaded with 5 fF. A budget
is the input or output delay of the ``func`` constraints against the reference
arrival, that is, the time the neighbour may take outside the block. Every
minimum delay is 0, so data must not change before the reference edge. The
limit is the least budget that sign-off of the top accepts.

.. list-table::
   :header-rows: 1
   :widths: 14 14 38 10 8 8 8

   * - edge
     - neighbour
     - ports
     - clock
     - dir
     - budget
     - limit
   * - west
     - decimators
     - ``band_valid``, ``band_data``
     - ``clk``
     - in
     - 320 ps
     - 320 ps
   * - west
     - decimators
     - ``scan_in``, ``scan_out`` bits 0 to 71 (tile chains)
     - ``clk``
     - in, out
     - 320 ps
     - 320 ps
   * - upper east
     - DSP
     - ``recon_valid``, ``recon_data``
     - ``clk``
     - in
     - 360 ps
     - 360 ps
   * - lower east
     - controller
     - ``trig_valid``, ``trig_time``
     - ``clk``
     - out
     - 400 ps
     - 400 ps
   * - lower east
     - controller
     - ``time_clear``
     - ``clk``
     - in
     - 400 ps
     - 400 ps
   * - lower east
     - controller
     - ``scan_in``, ``scan_out`` bits 72 to 94 (top ``clk`` chains)
     - ``clk``
     - in, out
     - 400 ps
     - 320 ps
   * - lower east
     - controller
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - in
     - 4.5 ns
     - 4.5 ns
   * - lower east
     - controller
     - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - out
     - 4.5 ns
     - 4.5 ns
   * - lower east
     - controller
     - ``scan_in``, ``scan_out`` bit 95 (``reg_clk`` chain)
     - ``reg_clk``
     - in, out
     - 4.5 ns
     - 320 ps

In ``shift`` every port has 3 ns in and out against 100 MHz clocks, which is
also the limit. ``rst_n`` and ``reg_rst_n`` have no input delay. The wire from
each of them to its synchronizer is bounded to one core period, 800 ps, clock
latency ignored, and has no hold check. ``scan_en`` is a constant of each mode.

Resets and time base
--------------------

Both resets are active low, asserted asynchronously and released through a
synchronizer in their own domain. Each must last at least 4 cycles of its own
clock, 3.2 ns for ``rst_n`` and 40 ns for ``reg_rst_n``. The synchronizer
leaves the cycle of the release uncertain by one. Both resets are held high in
``shift``.

``time_clear`` is timed to ``clk`` with the triggers' budget. Band samples
that enter in the cycle in which it is high are cycle 0 of the timestamps.
With ``rst_n`` rising at the pins in cycle ``m``, cycle 0 is cycle ``m+3``, or
``m+4`` where the synchronizer takes a cycle more. A system that needs a
defined zero, or compares timestamps across resets, must pulse ``time_clear``
after every core reset, in cycle ``m+4`` or later.

Power
-----

The supply pins are the ``VDD`` and ``VSS`` straps on M9. Static drop is
budgeted at 3% per rail, shared as 1% in the tile and 2% at the top, because
the drops add. The bumps were taken as 16 um pads on a 50 um grid for each
rail.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - level
     - static drop, release 1.2
     - share
     - run
   * - ``trig_tile``, supplies ideal at its M6 pins
     - 0.29%
     - 1%
     - 006
   * - ``trig_top``
     - 1.56% (10.9 mV)
     - 2%
     - 022
   * - block
     - 1.85%
     - 3%
     -

The README's targets table gives the static drop and the power of the
delivered layout. Power is taken at TT on the bench's sustained workload, each
tile counted with its own run's figure and each SRAM's array at 5.56 mW, the
5 mW assumed at 1.125 GHz at the same energy a cycle. The array's figure feeds
the static drop as well. Release 3.0's target is 155.4 mW. Release 1.2 drew
151.3 mW and release 2.0 138.5 mW at 1.125 GHz (runs 025 and 032).

Scan
----

The block has 96 chains of at most 300 flops, which the scan simulation of
run 025 shifted through on the routed netlist. The top's ``clk`` chains hold
up to 295 flops since release 1.1 put each channel's 33 new flops into one of
them. Each tile has nine chains on its
west edge (bits 9t to 9t+8 for tile ``t``). The top has 23 ``clk`` chains (bits
72 to 94) and one ``reg_clk`` chain (bit 95) on the lower east edge. In ``shift`` ``scan_en`` is
high, both resets are held inactive and both clocks run at 100 MHz. In
``func`` ``scan_en`` must be held low. Chains invert, because the ASAP7 scan
flop has only an inverted output.

Pin orders
----------

Each pin order file lists ``pin layer x_um y_um``, one pin a line, south to
north. Pins left of the block's middle go to the decimators, and east pins at
or above its middle to the DSP, so ``clk`` heads the DSP's list. The rest go
to the controller.

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 40

   * - file
     - layer
     - pins
     - from south to north
   * - ``pins_decimators.txt``
     - M4
     - 664
     - ``band_valid[0]`` to ``band_data[511]``
   * - ``pins_dsp.txt``
     - M6
     - 1,029
     - ``clk`` to ``recon_valid[3]``
   * - ``pins_controller.txt``
     - M6
     - 332
     - ``scan_in[72]`` to ``trig_valid[3]``

Figures that rest on the SRAM's view
------------------------------------

The SRAM has a LEF abstract and a typical Liberty view only, and no layout.
Its timing at SS and FF is the typical view with a 10% derate on its read
delay and on its setup and hold checks, and its
array's power is taken as 5.56 mW at 1.25 GHz (5 mW at 1.125 GHz). These
figures rest on that:

- the SRAM clock pins' insertion, which sets the earliest clock pin at both
  corners;
- every path to or from an SRAM in the setup and hold slack of the top and in
  flat timing, whose figures for the delivered layout are in the README's
  targets table (release 1.2 at 1.125 GHz, run 025: setup +62.7 ps at SS and
  hold +7.4 ps at FF, flat setup +21.6 ps at SS with sign-off's extraction and
  +13.5 ps with the flow's, flat hold +7.7 ps at FF);
- the arcs through the SRAMs in both timing models;
- the block's power and the top's static drop.

They must be checked again once the SRAM's own corners and layout are at hand.
