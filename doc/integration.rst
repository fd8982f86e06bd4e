Integration notes
=================

The trigger block is delivered as a hard macro ``trig_top`` of about
196 x 380 um on ASAP7, with the decimators on its west edge, the acquisition
DSP on the upper east edge and the acquisition controller on the lower east
edge. Its ports and registers are described in the interface description
(doc/interface.rst).

Views
-----

``make handoff`` writes the views below under build/handoff/ from one clean
run. None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - contents
   * - ``trig_top.gds``
     - layout with the tiles and SRAMs merged
   * - ``trig_top.lef``
     - abstract with pins and obstructions, M1 to M7 blocked, M8 and M9 for
       the chip's grid above the supply pins
   * - ``trig_top_SS.lib``, ``trig_top_FF.lib``
     - timing models at SS (0.63 V, 100 C) and FF, each written in a session of
       its own
   * - ``trig_top.v``
     - routed netlist
   * - ``trig_top.spef``
     - extracted parasitics
   * - ``trig_top.func.sdc``, ``trig_top.shift.sdc``
     - constraints of both modes
   * - ``pins_decimators.txt``, ``pins_dsp.txt``, ``pins_controller.txt``
     - pin order along each neighbour's facing edge, south to north, with
       layer and position

Clocks and resets
-----------------

``clk`` enters at the middle of the east edge. The decimators and the DSP must
be clocked at the same insertion as the block's registers, which the plan puts
at about 460 ps from ``clk`` (595 ps at most). ``reg_clk`` is asynchronous to
``clk``. Both resets are asynchronous and active low and must last at least 4
cycles of their own clock. ``time_clear`` is timed to ``clk`` and marks cycle 0
of the timestamps, so a system that compares timestamps across resets must
pulse it after every core reset.

Power
-----

The supply pins are the M9 straps. Static drop was budgeted at 1% in the tile
and 2% at the top, against 3% per rail for the block, with the bumps taken as
16 um pads on a 50 um grid for each rail and 5 mW for each SRAM.

Scan
----

Each tile has its own chains on its west edge, and the top has chains for
``clk`` and one for ``reg_clk`` on the lower east edge. No chain is longer than
300 flops. In ``shift`` mode ``scan_en`` is high, both resets are held
inactive and both clocks run at 100 MHz. Chains invert, because the ASAP7 scan
flop has only an inverted output.
