028: bank reads and refinement registers behind clock gates
=============================================================

The first two measures of the specification's section on power, in the RTL
of the top: each SRAM bank clocked at its write edges and at the reads that a
hit can use, and the refinement's level, search and pick registers loaded
only behind a valid hit. The bank gates stand beside the SRAMs' clock pins
(run 027). The tile is release 1.2's, and the top's flow is run 026's with
the bank gates' placement. The locked bench passed on the RTL (12 runs), and
the top routed clean in its first pass. Final DEF md5 d6c5e0ad...

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - baseline (run 026)
     - gated
     - change
   * - ``power_mw``
     - 150.89 mW
     - 138.93 mW
     - -11.95 mW
   * - SRAMs' Liberty power
     - 25.76 mW
     - 15.26 mW
     - -10.50 mW
   * - refinement
     - 2.49 mW
     - 1.24 mW
     - -1.25 mW
   * - clock tree
     - 3.37 mW
     - 3.09 mW
     - -0.28 mW
   * - reconstruction store
     - 7.95 mW
     - 8.01 mW
     - +0.06 mW
   * - setup slack of the top at SS
     - +131.1 ps
     - +82.7 ps
     -
   * - hold slack at FF
     - +8.6 ps
     - +5.6 ps
     -

The two measures gave 11.75 mW against the 11.2 mW estimated (10.1 and
1.1 mW), and the block is 1.17 mW under its 140.1 mW goal with the tiles at
release 1.2's figure.

The block clock report at SS passed. At FF, the earliest reconstruction and
trigger registers arrived 6.9 and 6.0 ps before release 1.2's earliest,
against a 5 ps allowance::

  recon       1028    173.1    185.3    201.2    180.0    200.0     -6.9     +1.2  over met
  trigger      196    178.9    189.0    201.0    184.9    200.0     -6.0     +1.0  over met

Not run here: the sign-off command's other checks, which the release run
covers.
