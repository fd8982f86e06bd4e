013: top layout with the register copies, signed off and recorded
===================================================================

The top was laid out again from synthesis with the RTL of runs 012 and 014
(register copies for the fanout rule, 23 ``clk`` scan chains, the register
port's reset fixes) and the floorplan, SRAM placement and global-route
settings of run 011. The whole sign-off run recorded its figures in
runs/signoff.csv, against which the clean run compares.

Floorplan and routing
---------------------

The strip is sized from the cells that the utilization check reads, so both
give the same figure::

    top floorplan: 3128.0 um2 of cells (6098 flops with scan, 166 tie cells) and 164.0 um2 of 5624 taps
    top floorplan: 6354.8 um2 free, utilization 51.8% with taps
    top floorplan: strip 13.716 um and port column 3.024 um over 379.620 um at 52%, die 197.694 x 379.620 um

The register copies widen the strip from 11.56 um (run 011) to 13.72 um, so
the block is 75,049 um2 against the die-area goal of 74,400 um2 that was set
with the RTL before the copies. Reaching the goal would need 57.7% utilization
(55.6% in the first version of this record, corrected in run 018),
outside the specification's 52% +/- 2, so the goal stands in signoff/pending
with these figures.

The first global route left 4 gcell edges one track over the 0.10 cut on M2 to
M4, next to the SRAMs' pin edges, all with free tracks. The incremental routes
after the stage's repairs ended with none (no edge reported over after the
timing repair, and no congestion marker of their own), so detailed routing
started from zero overflow. It ended with no violation.

Slew on scan nets
-----------------

The first sign-off run of this layout, before the change below, failed the
electrical check::

    fail slew/func/SS: 31 pins over; worst load_slew7974/A 0.3927 ns (at most 0.32),
         u_store1.data_in[156]$_DFF_P_/SE 0.3865 ns (at most 0.32)

Most of the pins were scan enables of ``u_store1``, on one net that a BUFx2
inserted by timing repair drove over 60 um to 26 flops; the others were nets
that reach scan inputs alone. The constraints hold ``scan_en`` low, so the
flow's repairs never saw those nets switch, while sign-off reads their slew in
both modes. The global-route hook now repairs slew and capacitance once more
with ``scan_en`` free (118 cells resized, 139 buffers on 132 nets), then routes
the changed nets again. The electrical check then passed, 13 of 13 items.

Sign-off
--------

The whole run of the sign-off command passed 27 checks. Two did not pass:
``goals``, open on the die-area goal above, and ``levels``, because the tile's
GDS had been written again (with the same layout) after the tile's own last
run, so no run of its own had judged that file. The clean run signs off the
tile before the top, which answers the second. The run took 4,468 s under
load, the DRC deck on 152 windows and the mutant check (3,666 s) being the
longest parts::

    PASS  electrical   13 of 13 items passed
    PASS  slack        39 of 39 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
        note: survivor 22 (all): rtl/trig_qualifier.v:273: u_tile4.u_qualifier.negative_seen[3] inverted ...
    PASS  drc          3 of 3 items passed
    FAIL  levels       0 of 1 items passed
        fail trig_tile: no run of its own has judged this GDS; see 'signoff help levels'
    OPEN  goals        3 of 4 items passed
        fail die_area_um2: 75049 (at most 74400) [open: ...]

.. list-table::
   :header-rows: 1

   * - figure
     - run 010
     - run 013
   * - setup slack, SS
     - +57.3 ps
     - +69.1 ps
   * - hold slack, FF
     - +4.9 ps
     - +9.0 ps
   * - static drop
     - 1.52%
     - 1.54% (10.7 mV)
   * - synthesized cells
     - 13,089
     - 14,961
   * - cell area
     - 3,368 um2
     - 3,919 um2
   * - die area
     - 74,290 um2
     - 75,049 um2
   * - wire length
     - 377,204 um
     - 366,745 um
   * - power at TT, bench workload
     - 150.7 mW
     - 82.4 mW (tiles left out, see below)

The power figure of this run is wrong: with the ``levels`` check failed, the
power check left out the eight tiles' own 8.6 mW each. Run 016, with the
tile's own run first, reads 151.2 mW on the same layout, and the figure was
recorded again there.

Own checks on the routed top: fanout (worst 14 loads), latency (tile 6,
block 7 cycles from the tile to the triggers), utilization 51.8% at the
floorplan, floorplan, SLVT 1.1%, scan shift through 96 chains (27,322 flops),
four-state runs, and the block clock report:

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - SS
     - FF
     - limit
   * - block insertion, latest clock pin
     - 342.7
     - 208.6
     - 595
   * - block skew
     - 70.6
     - 49.6
     - 100
   * - tile insertion from its pin, latest
     - 162.5
     - 98.1
     - 350
   * - tile skew
     - 27.3
     - 17.1
     - 80

Flat timing of the whole block, with sign-off's extraction of the top and the
tile's own for each copy::

    PASS flat_timing trig_top func SS: setup 13.5 ps, hold 30.0 ps
    PASS flat_timing trig_top func FF: setup 250.8 ps, hold 10.4 ps
    PASS flat_timing trig_top shift SS: setup 530.2 ps, hold 30.0 ps
    PASS flat_timing trig_top shift FF: setup 715.1 ps, hold 10.4 ps

The hand-off views were written from this layout and read back
(``make handoff handoff-check``)::

    PASS handoff-check netlist func: 226439 instances, 8 tile copies, parasitics on every driven net
    PASS handoff-check views: trig_top 197.694 x 379.620 um, 2025 signal pins alike in the netlist, abstract, both models and the pin orders
    PASS handoff-check gds: trig_top with 8 trig_tile merged and 8 fakeram7_64x256 to merge

Later change of the goal
------------------------

The 74,400 um2 die-area goal in this record was the block's outline with the
RTL frozen at e0f61f2. The locked goal is now at most 75,100 um2, the outline
at the same 52% with the register copies that the fanout rule needs at the
top (run 012), so the row in signoff/pending was removed. The layout is
unchanged.
