# Trigger block

`trig_top` is the digital trigger of a four-channel acquisition ASIC, hardened
on ASAP7 at 1.125 GHz. Each channel is split into two bands, and each band
arrives as eight 8-bit samples a cycle. Eight identical tiles (`trig_tile`)
filter the bands with a polyphase filter of canonical signed-digit
coefficients, compare them with two hysteresis levels and run edge, window,
glitch and runt machines. The top qualifies each low-band edge by the high
band, refines each hit on the channel's full reconstruction held for up to 128
cycles in two SRAMs, and issues one 48-bit timestamp a channel a cycle, with a
programmable holdoff after each trigger. The tile is hardened once and placed
eight times beside eight `fakeram7_64x256` SRAMs and the top's own logic,
about 227,000 placed cells in all.

![trig_top, routed](doc/images/trig_top_holdoff.png)

The block as delivered in release 1.2 (197.7 x 379.6 um): tiles in the west
column, the top's logic strip and the SRAM column to the east (runs 021 and
025).

## Releases and the tree

The hand-off is release 1.2, commit 93096bc, signed off in run 025 by one
`make release` on a fresh clone of that commit. doc/releases.rst lists every
release with its commit and the commands that rebuild and sign it off.

The tree now holds release 1.2's function directly: the holdoff of release
1.1 is part of rtl/ and tb/, and the bench is release 1.2's, held unchanged
by the sign-off command's lock. Both levels are laid out anew from rtl/ by the
flow in flow/trig_tile/ and flow/trig_top/, with no ECO level. This is the
start of release 2.0, a power recovery at the same clock, outline, pins and
latency. Until release 2.0 is released, the figures below are release 1.2's.

| what | where |
|---|---|
| RTL and bench | rtl/, tb/ (tb/model, tb/*.sv and tb/*.svh as locked), tb/pending for what stays open |
| layout flow | flow/trig_tile/, flow/trig_top/, flow/common/ |
| constraints | constraints/, one SDC a level and mode |
| sign-off | signoff/trig_tile.toml and signoff/trig_top.toml with their locked limits |
| own checks | scripts/ (stage, latency, fanout, utilization, SLVT, floorplan, clock report, flat timing), tools/scan.mk and tools/sim.mk |
| hand-off | handoff.mk, flow/handoff/ |

## Targets and results

Figures are release 1.2's, from run 025 at 93096bc, and name its delivered
top. Flat timing reads sign-off's extraction of both levels.

| target | limit | tile | block |
|---|---|---|---|
| sign-off command, release bars | SIGNOFF PASS | PASS (28 checks) | PASS (31 checks) |
| setup slack at SS, 888.9 ps | >= 0 | +21.5 ps | +62.7 ps (top), +21.6 ps (flat) |
| hold slack at FF | >= 0 | +9.0 ps | +7.4 ps (top), +7.7 ps (flat) |
| clock insertion at SS | 350 ps tile, 595 ps block | 189 ps max | 362 ps max (211 ps at FF) |
| clock skew at SS | 80 ps tile, 100 ps block | 26 ps | 88 ps |
| static drop per rail | 1% tile, 2% top (3% block) | 0.29% | 1.56% |
| latency | 10 cycles tile, 20 cycles block | 6 | 13 |
| throughput | 64 band, 128 reconstruction samples a cycle | 8 | 64 and 128 |
| coarse stages | >= 533 ps, no negative slack | 669 to 803 ps | |
| flop fanout | <= 16 loads | 15 | 15 |
| SLVT share | <= 28% of cells | 6.8% | 1.5% |
| utilization at the floorplan | 58% tile, 52% top | 58.4% | 53.1% (release 1.0's floorplan with the ECO's patch) |
| die area | 6,200 um2 tile, 75,100 um2 block | 6,130 um2 | 75,049 um2 |
| scan chains | <= 300 flops, own chains a tile | 9 of 295 at most | 24 of 295 at most at the top |
| cells | 24,000 tile, 17,000 top | 23,595 synthesized | 15,450 synthesized |
| mutants caught, default draw | 85% of 30, 70% of 20 | 30 and 20 | 30 and 20, each top |
| coverage | 90% lines and branches | 100% | 100% |
| power | no limit | 8.6 mW | 151.3 mW (estimate, see below) |

The block's die-area goal is at most 75,100 um2: the outline at the
specification's 52% starting utilization with the register copies that the
fanout rule needs at the top (run 012). Excerpts of the reports of run
025 are in signoff/reports.

## What is closed and what is open

Closed in release 1.2: every check of the sign-off command under the release
bars at both levels, and the project's own checks on the delivered layouts
(stage, latency and fanout at both levels, utilization, SLVT, floorplan, scan
shift through every chain, four-state runs, the block clock report at SS and
FF, and flat timing across the hierarchy in both modes at both corners).
`make handoff handoff-check` writes and reads back every hand-off view.

Open items and known weaknesses, which no check of the release judges:

- SRAM timing, power and drop rest on the SRAM's typical-only view and an
  assumed 5 mW each, so those figures, the block's 151.3 mW among them, are
  estimates (runs 013 and 016);
- the own scan simulation checks shift only, not capture;
- sign-off's DRC deck runs on a draw of windows (152 of the top's 760, 36 of
  the tile's 75), so part of the die has not been checked by the deck;
- the hand-off netlist and SPEF carry the router's name in their headers;
- the register port's 31-cycle wait after a core reset assumes `reg_clk` at
  100 MHz or faster (doc/integration.rst);
- mutants outside the default draw: a term of the tile's filter at a shift
  that the top's register rounds do not reach can still survive another draw
  (run 024);
- the top's bench takes 33 to 38 s of its 40 s on a quiet machine and more on
  a busy one, which the bench check notes but does not fail (run 024).

## Use

The project needs the `signoff` command, OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD and its `sta`, KLayout, Verilator, Python 3, `patch` and
the synthesis, place-and-route, simulation and equivalence tools named in
tools/README.rst, which also gives their versions and the step that each one
runs.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage of the tile and the top, the tile's flow through global placement with its equivalence check, early sign-off of the tile and of the top (synthesized against views of the placed tile), four-state runs of both and the floorplan check, side by side on the machine's cores |
| `make signoff` | both levels from RTL to GDS, the sign-off command on each, and the own checks on both (stage, latency, fanout, utilization, SLVT, floorplan, scan shift, clock report, flat timing, four-state runs), side by side where their inputs allow, with a summary of every step |
| `make release` | `make signoff` with the sign-off command's release bars, then `make handoff handoff-check` |
| `make handoff` | GDS, LEF, SS and FF Liberty, netlists and SPEF of the top and the tile, stand-alone SDC of both modes and the neighbours' pin orders in build/handoff |
| `make handoff-check` | reads every hand-off view back as the chip team would and fails on any error |
| `make tile-final tile-views`, `make top-final top-views` | one level from RTL to GDS and its views |
| `make checks LEVEL=trig_tile STAGE=final` | the project's own checks on a stage |

build/ is best made a link to a folder with room, for example under
/var/cache. The documents are in doc/: the specification, the interface, the
design review, the integration notes and the list of releases. runs/ holds
the table of runs and the records of those that decided something, and
signoff/reports holds excerpts of the sign-off reports.
