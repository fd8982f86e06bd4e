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
SRAMs and the top's own logic.

![trig_tile, routed](doc/images/trig_tile.png)

The routed tile (145.5 x 42.1 um), from run 006 at commit e0f61f2.

## Targets and results

| target | limit | measured | run | commit |
|---|---|---|---|---|
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | 006 | e0f61f2 |
| tile setup slack at SS, 888.9 ps | >= 0 | +21.5 ps | 006 | e0f61f2 |
| tile hold slack at FF | >= 0 | +9.0 ps | 006 | e0f61f2 |
| tile clock insertion, skew | 350 ps, 80 ps | 177 ps, 26 ps | 006 | e0f61f2 |
| tile static drop | 1% (share of 3%) | 0.29% | 006 | e0f61f2 |
| tile coarse latency | <= 10 cycles | 6 cycles | 006 | e0f61f2 |
| tile stages | >= 533 ps, no negative slack | 669 to 803 ps, +13.4 ps worst | 006 | e0f61f2 |
| tile fanout | <= 16 loads | 15 | 006 | e0f61f2 |
| tile SLVT share | <= 28% | 4.5% | 006 | e0f61f2 |
| tile utilization at the floorplan | 58% | 58.4% | 006 | e0f61f2 |
| tile cells | 24,000 planned | 23,595 synthesized, 25,261 placed | 006 | e0f61f2 |
| block throughput | 64 band, 128 reconstruction samples a cycle | open | | |
| block latency | <= 20 cycles | 13 cycles (netlist count) | 005 | aeb3058 |
| top sign-off | SIGNOFF PASS | open | | |

## What is closed and what is open

The tile is signed off. The top is specified, written, constrained and placed;
its clock tree, routing and sign-off are open, and the items still missed are
listed in signoff/pending with their figures. The block is not signed off.

## Use

The project needs the `signoff` command, OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, KLayout, Verilator and the synthesis, place-and-route,
simulation and equivalence tools named in tools/README.rst, which also gives
their versions and the step that each one runs.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks of both levels (design, bench, mutants, coverage), the tile's flow through global placement with its equivalence check, early sign-off of both levels, four-state runs and the floorplan check |
| `make tile-final tile-views` | the tile from RTL to GDS and its LEF and Liberty views |
| `make top-place` | the top through detailed placement |
| `make checks LEVEL=trig_tile STAGE=final` | the project's own checks on a stage |
| `signoff run signoff/trig_tile.toml` | sign-off of the tile |

build/ is best made a link to a folder with room, for example under
/var/cache. The documents are in doc/: the specification, the interface,
the design review and the integration notes. runs/ holds the table of runs
and the records of those that decided something.
