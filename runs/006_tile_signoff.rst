006: tile to GDS and sign-off
=============================

The tile went from its placed database through the clock tree, repair at the
slow and fast corners, global and detailed routing, the GDS and its SS, TT
and FF views, all in one run of about two minutes. Three whole sign-off runs
were made on it.

The first failed seven netlist checks (rtl, structure, crossings, equiv,
power, ir, gatesim) on one error of the netlist reader::

    Cannot add cell `\scan_en_tree_0_0' because a signal with the same name ...

The scan-enable buffer tree gave each buffer and its output net the same
name. The nets now take an ``_out`` suffix, at both levels. The second run
then failed only ``structure``, on the 16 upper bits of ``cfg_wdata`` that
nothing reads and of ``cfg_rdata`` that are always zero, and ``record``, for
want of a row in runs/signoff.csv. The own fanout check also found
``u_qualifier.width_valid_a`` driving 18 loads. The register was split in two
in the RTL, the upper halves of the configuration port are listed as allowed
with their reason, and the third run recorded its figures.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS SS (ps)
     - TNS (ps)
     - hold FF (ps)
     - overflow
     - DRC
     - area (um2)
   * - placement, ideal clock
     - +13.2
     - 0
     - -
     - -
     - -
     - 3,672
   * - clock tree, before repair
     - -17.6
     - -138.3
     - -25.0
     - -
     - -
     - 3,697
   * - clock tree, after repair
     - +14.8
     - 0
     - +10.1
     - -
     - -
     - 3,708
   * - global route
     - +9.9
     - 0
     - +10.9
     - 0
     - -
     - 3,725
   * - detailed route
     - +9.9
     - 0
     - +10.9
     - -
     - 0
     - 3,725
   * - sign-off, extracted
     - +21.5
     - 0
     - +9.0
     - -
     - 0
     - 3,702

The last run ended in ``SIGNOFF PASS trig_tile: 27 passed``
(signoff/reports/trig_tile.txt). The tree has 143 buffers in four levels,
with a mean insertion of 177 ps at SS against the 350 ps limit and a skew of
26 ps against 80 ps. Static drop is 0.29% against the tile's 1% share, with
the supplies taken as ideal at the tile's M6 pins. On the same database the
own checks pass: latency 6 cycles, every coarse stage between 669 and 803 ps
with positive slack, worst fanout 15 loads, SLVT 4.5%, utilization 58.4% at
the floorplan.

One mutant survives (``rtl/poly_filter.v``, a stuck low bit of one negative
term's shifted sample in phase 1, tap 5), within the bar of 26 of 30.
The insertion of 177 ps is well below the plan's 300 ps, which the top's tree
takes into account.
