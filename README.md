# Trigger block

`trig_top` is the digital trigger of a four-channel acquisition ASIC, hardened
on ASAP7 at 1.125 GHz. Each channel is split into two bands, and each band
arrives as eight 8-bit samples a cycle. Eight identical tiles (`trig_tile`)
filter the bands with a polyphase filter of canonical signed-digit
coefficients, compare them with two hysteresis levels and run edge, window,
glitch and runt machines. The top qualifies each low-band edge by the high
band, refines each hit on the channel's full reconstruction held for up to 128
cycles in two SRAMs, and issues one 48-bit timestamp a channel a cycle. The
tile is hardened once and placed eight times beside eight `fakeram7_64x256`
SRAMs and the top's own logic, about 223,000 placed cells in all.

![trig_top, routed](doc/images/trig_top.png)

The routed block (196.0 x 379.6 um): tiles in the west column, the top's logic
strip and the SRAM column to the east. Runs 009 and 010, commit 637b4ff.

## Targets and results

Figures are from the whole sign-off runs of run 006 (tile, commit e0f61f2) and
run 010 (top, commit 637b4ff) and from the project's own checks on the same
databases.

| target | limit | tile | block |
|---|---|---|---|
| sign-off command | SIGNOFF PASS | PASS (run 006) | PASS (run 010) |
| setup slack at SS, 888.9 ps | >= 0 | +21.5 ps | +57.3 ps (top), +21.6 ps (flat) |
| hold slack at FF | >= 0 | +9.0 ps | +4.9 ps (top), +10.5 ps (flat) |
| clock insertion | 350 ps tile, 595 ps block | 177 ps mean, 189 ps max | 342 ps max |
| clock skew | 80 ps tile, 100 ps block | 26 ps | 70 ps |
| static drop per rail | 1% tile, 2% top (3% block) | 0.29% | 1.52% |
| latency | 10 cycles tile, 20 cycles block | 6 | 13 |
| throughput | 64 band, 128 reconstruction samples a cycle | 8 | 64 and 128 |
| coarse stages | >= 533 ps, no negative slack | 669 to 803 ps | |
| flop fanout | <= 16 loads | 15 | |
| SLVT share | <= 28% of cells | 4.5% | 1.0% |
| utilization at the floorplan | 58% tile, 52% top | 58.4% | 49.5% (missed) |
| scan chains | <= 300 flops, own chains a tile | 9 of 295 at most | 20 of 263 at most |
| cells | 24,000 tile, 17,000 top | 23,595 synthesized | 13,089 synthesized, 21,033 placed |
| mutants caught | 85% of 30, 70% of 20 | 30 and 20 | 30 and 19 |
| coverage | 90% lines and branches | 100% | 100% |

## What is closed and what is open

The sign-off command gives SIGNOFF PASS at both levels: the tile in run 006
(27 checks) and the top in run 010 (29 checks, with the tile's run as its
level check). Excerpts are in signoff/reports. The project's own checks pass
on the same layouts but one: the top's utilization at the floorplan misses
the specification's 52% start, and stands in signoff/pending with its figure.
The block is therefore not signed off. The RTL is frozen at commit e0f61f2,
and later RTL changes need a reason from a report, a review or a failing test.

Open items and known weaknesses, with their records in runs/:

- the top's utilization at the floorplan, 49.5% against 52%, because the strip
  was sized for SRAM hold cells that come only after the clock tree (run 007);
- global routing of the top ended with 8 to 10 overflows under the reduced
  capacity of its 0.10 adjustment, so "no overflow" was strictly not reached
  before detailed routing, which then finished clean (run 009);
- the router warns that 9 SRAM pins have no wire ending half a width inside
  them, which the SRAM's missing layout cannot show (run 009);
- SRAM timing, power and drop rest on the SRAM's typical-only view and an
  assumed 5 mW each, so those figures are estimates;
- one control mutant survives at the top (run 008), and a register-port reset
  that lands while the core's acknowledge is on its way is not tested;
- the own scan simulation checks shift only, not capture;
- `make handoff` and one clean `make signoff` from a fresh checkout were not
  run in this state: the top's layout of run 009 was built in a copy of the
  build folder, so the next `make top-final` rebuilds the top from its
  floorplan.

## Use

The project needs the `signoff` command, OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD and its `sta`, KLayout, Verilator, Python 3 and the
synthesis, place-and-route, simulation and equivalence tools named in
tools/README.rst, which also gives their versions and the step that each one
runs.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks of both levels (design, bench, mutants, coverage), the tile's flow through global placement with its equivalence check, early sign-off of both levels (the top synthesized against views of the placed tile), four-state runs and the floorplan check, side by side on the machine's cores (about 22 minutes on 8 cores, run 015) |
| `make signoff` | both levels from RTL to GDS, the sign-off command on each, and the own checks (stage, latency, fanout, utilization, SLVT, floorplan, scan shift, clock report, flat timing, four-state runs) |
| `make handoff` | GDS, LEF, SS and FF Liberty, netlist, SPEF, SDC and the neighbours' pin orders in build/handoff |
| `make tile-final tile-views` | the tile from RTL to GDS and its LEF and Liberty views |
| `make top-final` | the top from RTL to GDS against the tile's views |
| `make checks LEVEL=trig_tile STAGE=final` | the project's own checks on a stage |

build/ is best made a link to a folder with room, for example under
/var/cache. The documents are in doc/: the specification, the interface, the
design review and the integration notes. runs/ holds the table of runs and the
records of those that decided something, and signoff/reports holds excerpts of
the sign-off reports.
