010: whole sign-off of the top
==============================

The routed top of run 009 (layout at commit 501c849, benches at a95050f) went
through two whole sign-off runs. The first passed 28 checks and failed
``mutants`` on one item only::

    FAIL  mutants      2 of 3 items passed
        fail pending/*: nothing fails under the pending row trig_top:mutants: remove the row

The mutant check itself had passed (30 of 30, 19 of 20) after the better
register and filter tests of run 008, so the row was stale. It was removed
and the run repeated::

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS trig_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS
     - +57.3 ps
   * - hold slack, FF
     - +4.9 ps
   * - mean clock latency of the top's registers, SS
     - 312.8 ps, skew 38.6 ps, port skew 19.0 ps
   * - static drop
     - 1.52% (10.7 mV), against the top's 2% share
   * - power at TT on the workload
     - 150.7 mW, SRAMs at 5 mW each
   * - cells
     - 21,033 placed at the top, 201,603 in all levels by the command's count
   * - mutants, coverage
     - 30 of 30 and 19 of 20, 100% of lines and branches

The own checks on the same layout: flat timing of the whole block passes in
both modes at both corners (func: setup +21.6 ps at SS, hold +10.5 ps at FF),
the latency is 13 cycles, the scan shift passes on all 92 chains, the SLVT
share is 1.0%, and the floorplan check passes. The utilization check fails
at the floorplan (49.5% against 52%, run 007), which stands in
signoff/pending. The command times the tiles by their Liberty views; the flat
run covers the paths inside them. SRAM figures rest on a typical-only view and
are estimates.
