026: release 1.2's function laid out anew
==========================================

The tree at 30208dd holds release 1.2's function directly: the holdoff patches
applied to rtl/ and tb/, the bench equal to the locked one, and no ECO level.
Both levels were laid out with the flow as it stood, as the baseline of the
power work. The tile's RTL and flow are release 1.2's, and its final DEF is
release 1.2's byte for byte (md5 e4313588...), so its figures are run 025's.

Routing
-------

The top's detailed routing ended with 39 markers beside the SRAMs' pin edges
after the router's three seeds::

    route repair: 2321 markers, pass with seed 11
    route repair: 42 markers, pass with seed 3
    route repair: 42 markers, pass with seed 7

All of them lay between 44 nets (shorts and end-of-line spacing on M4 and M6
at x = 164.4 to 166 um). The final report's extraction refused the layout
(``RCX-0577 33 faults of the layout``). The route step now takes out the wires
of the nets at the markers and routes them again from their guides, while few
markers are left (04f0d74). On the same database this cleared every marker in
one pass, and the baseline then routed clean (39, then 2, then 0 markers). The
final DEF of the baseline top has md5 d17275dd3b39026644bf7ce2017b24e8.

Figures
-------

The top was judged with ``signoff run signoff/trig_top.toml --only
parasitics,corners,slack,clocks,power``, each tile at release 1.2's 8.606 mW.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2 (run 025)
     - baseline
   * - ``power_mw``
     - 151.31 mW
     - 150.89 mW
   * - top's own cells, SRAMs' Liberty power among them
     - 42.47 mW
     - 42.04 mW
   * - setup slack of the top at SS
     - +62.7 ps
     - +131.1 ps
   * - hold slack at FF
     - +7.4 ps
     - +8.6 ps
   * - clock latency and skew of the top's registers at SS
     - 317.6 ps, 65.9 ps
     - 311.8 ps, 37.9 ps
   * - SRAM inputs buffered for hold (after global routing)
     - 3,919
     - 3,812

Power by unit of the baseline top (``make power-units``), in mW: SRAMs'
Liberty power 25.76, reconstruction store 7.95, clock tree 3.37, refinement
2.49, issue and holdoff 0.99, configuration 0.67, port buffers 0.43, band
registers 0.20, hit qualification 0.10, register port 0.07, resets 0.02. The
release 1.2 breakdown is in the specification's section on power.

Port registers
--------------

The block clock report (``make check-clock``) compares the clock arrival at
the port registers with release 1.2's. SS passed. FF missed on the latest
registers of two groups and on ``time_clear``, although nothing in the clock
structure changed::

  recon       1028    178.0    185.3    192.3    180.0    200.0     -2.0     -7.7  met over
  trigger      196    181.0    185.5    190.2    184.9    200.0     -3.9     -9.8  met over
  time_clear     1    181.8    181.8    181.8    187.3    187.3     -5.5     -5.5  over over

A layout made anew moves single registers of a group by several picoseconds
from release 1.2's, and the trunk of this layout reached the rows earlier than
release 1.2's. Run 031 follows this up.
