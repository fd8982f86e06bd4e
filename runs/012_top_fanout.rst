012: register copies for the fanout rule at the top
====================================================

The fanout check, run on the top's synthesized netlist at 13,089 cells, found
129 registers over 16 loads. The same registers were over the limit on the
routed top of run 010::

    registers checked: 5058 (12 on reset nets left out)
       181 loads  clear_line[10]
       106 loads  u_refine0.search_falling  (one in each refine unit)
        73 to 81  u_store0.read_bank[0..7]  (eight in each store)
        33 loads  u_config.g_channel[0].refine_q[0..15]  (every REFINE bit)
        29 loads  u_store0.write_count[0]
        19 to 24  search_base[5:3], pick_base, select_q
    FAIL fanout trig_top: 129 registers drive more than 16 loads

Each register was copied beside its loads or recoded in the RTL at commit
209e185. The copies are plain registers of the same function, so the block's
behaviour at its ports is unchanged except that a ``DELAY`` write acts one cycle
later, still inside the 8 cycles in which a channel's triggers are not defined
after a write.

.. list-table::
   :header-rows: 1

   * - register
     - loads before
     - change
     - loads after
   * - ``time_clear`` line
     - 181
     - last two stages fan out, 4 copies and then 11 a channel, each copy
       clearing four bits of both cycle counts
     - 11
   * - ``REFINE``
     - 33
     - 8 copies a channel, one for four samples
     - 15
   * - ``SELECT``
     - 19
     - 2 copies, one for the valid bits and one for the index
     - 14
   * - direction and coarse shift
     - 106 and 24
     - one-hot byte selects for rising and falling, twice, and the
       direction held twice
     - 8
   * - fine shift
     - 20
     - one-hot select
     - 4
   * - read bank and bank phase
     - 81 and 29
     - toggle registers, one for four word bits and one a bank
     - 13 and 14
   * - ``recon_valid`` tap lag
     - 63 (appeared after the copies above)
     - registered lag, a copy for each eighth of the taps and one for the
       choice of eighth
     - 10

A first version with four ``REFINE`` copies left them at 32 loads, because the
synthesized comparators use two to four gates per level bit and sample. The
recoded form of the comparison (a 9-bit difference) synthesized to the same
netlist, so eight copies were needed. With the other copies in place,
synthesis moved the ``recon_valid`` tap multiplexer onto ``DELAY`` bit 6
(63 loads), which the registered, copied lag removes for any decomposition of
the multiplexer.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - worst register loads, synthesis
     - 181
     - 15
   * - registers over 16
     - 129
     - 0
   * - synthesized cells
     - 13,089
     - 14,994
   * - registers
     - 5,058
     - 6,084
   * - cell area at the floorplan, taps in
     - 2,871 um2
     - 3,288 um2
   * - ``clk`` scan chains
     - 19
     - 23

The register count rose by 1,026, so the top's ``clk`` chains went from 19 to
23 to stay under 300 flops each (6,023 flops). The top bench passed its runs,
coverage passed, and equivalence checking found the synthesized netlist equal
to the RTL. The mutant check on the new RTL caught 30 of 30 and 19 of 20 in
control logic (1,173 s), with the same survivor in tile 6 as run 010. The fanout check joined the top's own checks. The check was seen to
fail on the old netlist above and passes at global route of the new one
(worst 15 loads).

The copies cost 417 um2 of cells at the floorplan (15%). At the 52% starting
utilization this widens the logic strip by about 2.1 um, which puts the block
outline over the die-area goal that was set before the copies (see
signoff/pending).
