030: the port registers' clock arrival against release 1.2's
==============================================================

The block clock report holds the clock arrival at the registers of the
``clk`` ports (band samples in the tiles, reconstruction, triggers and
``time_clear``) to release 1.2's: the earliest and the latest register of
each group within 10 ps at SS and 5 ps at FF. Every layout made anew missed at
FF, the baseline of run 026 included, with the tile's tree and the top's trunk
as in release 1.2. In the layout of run 029 every group arrived about 6 ps
early at FF, and the rows' drivers switched at 168 to 176 ps at SS against 174
to 183 ps in release 1.2's layout.

Two causes were found and fixed:

- The trunk reached the rows early. A buffer ahead of the trunk's root added
  27.5 ps at SS, far too much, since no buffer of the kit adds less than about
  20 ps at SS. The row buffers, which drive each tile pin and its row's ladder,
  went one size down instead (``BUFx8`` for ``BUFx12f``, ``CLOCK_ROW_BUFFER``):
  the tile pins then switched 9 to 11 ps later at SS.
- A ladder's rung is about 30 ps at SS, and the tap nearest in time left rows
  0 and 7 11.4 and 9.6 ps early and rows 3 and 5 14.8 ps late. A row more than
  5 ps off now tries its register head one size down with its tap chosen
  again, and keeps whichever lands closer::

    clock head 0: BUFx8_ASAP7_75t_L, +1.1 ps from the target instead of -11.4
    clock head 3: BUFx8_ASAP7_75t_L, +2.6 ps from the target instead of +14.8
    clock head 5: BUFx8_ASAP7_75t_L, +1.5 ps from the target instead of +14.8
    clock head 7: BUFx8_ASAP7_75t_L, +3.6 ps from the target instead of -9.6

Differences of the earliest and latest register of each group from release
1.2's, in ps (FF, limit 5):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - layout
     - band
     - recon
     - trigger
     - time_clear
   * - baseline (run 026)
     - -2.3 / -4.1
     - -2.0 / -7.7
     - -3.9 / -9.8
     - -5.5
   * - gated (run 028)
     - -3.4 / -2.7
     - -6.9 / +1.2
     - -6.0 / +1.0
     - -3.3
   * - with the flow's measures (run 029)
     - -5.9 / -6.5
     - -6.5 / -5.9
     - -10.0 / -6.9
     - -8.7
   * - row buffers one size down
     - -2.0 / -3.5
     - -4.1 / -1.6
     - -5.7 / -1.3
     - -4.3
   * - and register heads trimmed
     - -2.1 / -1.7
     - +0.2 / -4.1
     - -3.8 / -4.9
     - -4.8

At SS the last layout is within +0.5 to +8.5 ps, against 10. It passes at
both corners, with the trigger group's latest register 0.1 ps and
``time_clear`` 0.2 ps inside the FF limit. The layout with the row buffers
changed and the heads not yet trimmed drew 29.9 mW in the top's own cells,
138.3 mW in the block with the tiles at 8.556 mW; the trimmed one's power was
measured in the release (run 032). A buffer ahead of the root
with the row buffers as before was also laid out (27.5 ps later at the rows),
and a tighter skew bound for the top's trees (20 ps for 30) gave the same tree
as before.
