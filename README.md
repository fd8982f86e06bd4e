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

![trig_top, routed](doc/images/trig_top.png)

The routed block (197.7 x 379.6 um): tiles in the west column, the top's logic
strip and the SRAM column to the east. It is release 1.0's layout with the
ECO of release 1.1 (run 021).

## Release 1.1

Release 1.1 is commit 474ec4d. doc/releases.rst lists every release with its
commit, its release run and what it changed. Git tags do not reach the
delivered repository, so that list, and no tag, records which commit a
release is: release 1.0 is commit fc17173.

Run 022, one `make release` on a fresh clone of 474ec4d with an empty build
folder and an empty home, gives SIGNOFF PASS for both levels under the
sign-off command's release bars (`signoff run --release`: nothing pending,
nothing open), with the frozen check of the top passing against release 1.0's
routed top. It passes every own check and writes and reads back every hand-off
view. Later commits change documents and records only. Building and signing
it off needs the sign-off command `signoff` and the tools that
tools/README.rst lists (see Use).

## Targets and results

Figures are from run 022 at 474ec4d. Flat timing reads sign-off's extraction
of both levels; on the flow's own extraction, as the hand-off timing reads it,
the block's flat setup slack is 13.5 ps.

| target | limit | tile | block |
|---|---|---|---|
| sign-off command, release bars | SIGNOFF PASS | PASS (28 checks) | PASS (31 checks, frozen included) |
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
| mutants caught | 85% of 30, 70% of 20 | 30 and 20 | 30 and 20 |
| coverage | 90% lines and branches | 100% | 100% |
| power | no limit | 8.6 mW | 151.3 mW (estimate, see below) |

The block's die-area goal is at most 75,100 um2: the outline at the
specification's 52% starting utilization with the register copies that the
fanout rule needs at the top (run 012). Release 1.1 keeps that outline.
Excerpts of the reports of run 022 are in signoff/reports.

## What release 1.1 changed

Each channel has a trigger holdoff: after a trigger it drops the triggers of
the next `H` cycles, set by the new channel register `HOLDOFF`, and `ID` reads
0x5452_4702. The specification, the interface, the review table (C1 to C4),
the reference model and the top bench carry it; the bench has five new runs
and keeps release 1.0's runs, with only the `ID` read changed.

The top was not laid out again. `make top-final` rebuilds release 1.0 from
commit fc17173 in build/release_1.0, checks that its final DEF is the released
one, and applies the ECO stage of eco.mk and flow/trig_top/eco*.tcl to its
routed database, one saved database a step: the patch of the changed cones
from the resynthesized netlist, placement of the new cells with the start
cells locked, a clock leaf of its own for each channel's new counters and a
buffer after each new clock gate, the new flops in the existing `clk` chains,
repair of the changed nets, routing, a fix step on the routed wires, fill,
extraction and views (run 021). The sign-off command's frozen check keeps the
ports, pins, pin order, outline, placement and clock tree of release 1.0's
routed top, with the 328 removed gates, the new registers and the eight new
clock buffers listed in signoff/trig_top.eco.toml. 918 cells were added, none
moved or resized, and 6,195 nets rerouted. The tile's layout and views are
release 1.0's byte for byte, and its GDS differs only in date stamps.

Routing is not incremental in one respect: routing the changed nets on the
kept global routes stalled at the channel between tiles 4 and 5, so the route
step plans the global routes of every net anew, while only the changed nets
lose their wires and the detailed router keeps the rest of the wiring (run
021). doc/integration.rst says which views changed for the chip team.

## What is closed and what is open

Closed: every check of the sign-off command at both levels under the release
bars, the frozen check included, with signoff/pending empty, and the project's
own checks on the routed layouts: stage, latency and fanout (both levels),
utilization, SLVT, floorplan, scan shift through every chain, four-state runs,
the block clock report at SS and FF, and flat timing across the hierarchy in
both modes at both corners. `make handoff handoff-check` writes and reads back
every hand-off view.

The RTL was frozen at commit e0f61f2 and changed since for three reasons
given by reports and failing tests: the register copies for the fanout rule
(209e185, run 012), the top's scan chains that the copies needed (299aa6e),
and the register port's behaviour across resets (557d487, run 014). Release
1.1 changes it for the holdoff (1096751).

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
- the ECO's route plans every global route anew rather than the changed nets'
  alone, and the hold slack of the top at FF is 7.4 ps against release 1.0's
  9.0 ps;
- the model counts any access to an armed channel, reads included, as a
  disturbance of its triggers, so triggers around reads are not compared
  unless a holdoff runs, and the random runs' stray writes never hit channel
  address 5 at the seeds used;
- mutants outside the default draw: with a second seed the top caught 26 of 30
  and 18 of 20, within the bars, and the six survivors are in release 1.0's
  logic.

## Use

The project needs the `signoff` command, OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD and its `sta`, KLayout, Verilator, Python 3 and the
synthesis, place-and-route, simulation and equivalence tools named in
tools/README.rst, which also gives their versions and the step that each one
runs.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks of both levels (design, bench, mutants, coverage), the tile's flow through global placement with its equivalence check, early sign-off of both levels (the top synthesized against views of the placed tile), four-state runs and the floorplan check, side by side on the machine's cores (12 minutes on 15 cores in run 022, against 7 minutes for release 1.0 in run 020, within the 20-minute aim on 15 cores; the top's mutant check takes nearly all of it, and on 8 cores it was not timed for release 1.1) |
| `make signoff` | both levels from RTL to GDS, the sign-off command on each (the tile first), and the own checks (stage, latency, fanout, utilization, SLVT, floorplan, scan shift, clock report, flat timing, four-state runs), side by side where their inputs allow, with a summary of every step |
| `make release` | `make signoff` with the sign-off command's release bars, then `make handoff handoff-check` |
| `make handoff` | GDS, LEF, SS and FF Liberty, netlists and SPEF of both levels, stand-alone SDC of both modes and the neighbours' pin orders in build/handoff |
| `make handoff-check` | reads every hand-off view back as the chip team would and fails on any error |
| `make tile-final tile-views` | the tile from RTL to GDS and its LEF and Liberty views |
| `make top-final` | the top of release 1.1: release 1.0 rebuilt from fc17173, the ECO stage on its routed top, fill, extraction and GDS |
| `make eco` | the ECO steps up to the routed database (build/trig_top/eco holds one database a step) |
| `make eco-slack` | worst slack at SS and FF outside and inside the change, on release 1.0's top and on the ECO's |
| `make eco-frozen` | writes signoff/trig_top.eco.toml from the ECO's lists; `make eco-frozen-check` fails where it no longer matches |
| `make checks LEVEL=trig_tile STAGE=final` | the project's own checks on a stage |

build/ is best made a link to a folder with room, for example under
/var/cache. The documents are in doc/: the specification, the interface, the
design review, the integration notes and the list of releases. runs/ holds the table of runs and the
records of those that decided something, and signoff/reports holds excerpts of
the sign-off reports.
