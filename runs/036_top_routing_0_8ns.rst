036: the top laid out anew at 0.8 ns
====================================

The top was laid out from its RTL at 800 ps against views of the tiles of run
035. Its timing closed at global routing with room (+70.9 ps at SS on the
flow's estimate), but the detailed router did not close: release 2.0's flow
left 2,761 markers after its three seeds, where release 2.0's own layout had
needed two seeds and a round of rerouted marker nets to reach none.

Where the markers lay
---------------------

Of 2,748 markers, 2,531 lay between x = 150 and 170 um, at the SRAMs' west
edge and over it, and most in two bands of y, 130 to 160 um and 220 to
250 um: the gaps between the two banks of channels 1 and 2, where both banks
turn their pins towards each other. By layer: M6 701, M4 583, M5 476, M3 361,
M2 269. Nearly all were on nets of SRAM pins (1,048 between two such nets and
774 between one and another net). The router's verdict::

    [WARNING DRT-9910] 6385 violations are left after 11 rounds; this layout does not close.
    [INFO DRT-9984] Why: the count falls too slowly to reach 0 (10087 to 7956 in 16 passes).
      54 at ( 158.54 241.91 ) - ( 159.83 243.34 ): more nets than tracks
      54 at ( 161.31 141.12 ) - ( 162.49 142.55 ): more nets than tracks

Wires to the pins beside a gap climb to M5 and M6 over the SRAM and come down
again, and the global router counted M5 to M7 whole (the detailed router of
run 009 had filled them with no violation). Global routing itself left only
10 to 15 gcell edges over capacity, so it had no reason to spread them.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 46 20 34

   * - change (tile of the same attempt)
     - markers after the main route, after the seeds
     - note
   * - release 2.0's flow
     - 6,385, 2,761
     -
   * - placement density 0.62 in place of 0.70
     - 3,736, 1,934
     - spreads the strip; the markers stay at the pins
   * - the router's ``-spread_off_track``
     - 6,385
     - no change at all
   * - 0.10 of the tracks held back on M5 and M6 too
     - 3,410, 1,909
     - with the first tile of run 035
   * - the same, and the SRAMs' clock lead aimed at 60 ps
     - 54, 0
     - the ladder's earliest taps still gave 26 to 33 ps, and the SRAM inputs
       kept 3,751 buffers; the power stage then stopped on 44 markers
   * - the same, and density 0.62
     - 2,983
     - stopped
   * - routing obstructions on M1 to M4 over the gaps between SRAMs
     - 57,779
     - the pin wires went over the SRAMs instead: "fewer wires over blocks
       (most over u_store1.u_bank1.u_macro)"
   * - the obstructions and the track cut on M5 and M6
     - 690 after the repair rounds
     - taken back
   * - the track cut on M5 and M6, the tile synthesized at 888.9 ps
     - 0
     - clean; top's own cells 32.97 mW on the workload
   * - the same with release 2.0's tile outline and a balanced tile tree
     - 0
     - clean; but ``u_config.g_channel[1].refine_q[14]``, synthesized at
       800 ps, drove 17 loads
   * - the same, and the top synthesized at 888.9 ps as the tile is (the
       layout delivered)
     - 0
     - clean; the worst register drives 15 loads

The cut of 0.10 on M5 and M6 has the global router count the tracks that the
detailed router loses to the stacks of vias down to the pins, and it routed
every later layout clean. The SRAMs' clock lead stays at 40 ps, since 60 ps
gave no earlier tap.

The power stage
---------------

The power stage downsizes on the routed database and routes the changed nets
again. On one layout that route stopped on 44 markers, so the stage now
answers them as the main route does, by routing the wires of their nets again
in rounds while the count falls. The delivered layout needed none::

    power eco: 1592 cells resized
    power eco: 1277 cells changed, 2448 nets routed again
    power eco after: slow setup 20.2 ps, hold 33.7 ps
    power eco after: fast setup 191.1 ps, hold 8.8 ps
