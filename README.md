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

The delivered block (197.7 x 379.6 um): tiles in the west column, the top's
logic strip and the SRAM column to the east. It is release 1.0's routed top
with the holdoff ECO (runs 021 and 025).

## Release 1.2

Release 1.2 is commit 93096bc. It changes no function and no layout.
Release 1.0's sources stand frozen in the tree, the holdoff of release 1.1 is
a patch that make applies to a copy of them, and the delivered top has a
sign-off configuration of its own. The bench catches more than before. doc/releases.rst lists every
release with its commit, its release run and what it changed. Git tags do not
reach the delivered repository, so that list records which commit a release
is.

Run 025, one `make release` on a fresh clone of 93096bc with an
empty build folder and an empty home, gives SIGNOFF PASS for all three
sign-off configurations under the sign-off command's release bars (`signoff
run --release`: nothing pending, nothing open): `trig_tile`, `trig_top`
(release 1.0's top as released) and `trig_top_holdoff` (the delivered top,
with its frozen check and the ECO's goals). It passes every own check on the
delivered layouts and writes and reads back every hand-off view. Building and
signing it off needs the sign-off command `signoff` and the tools that
tools/README.rst lists (see Use).

## Repository layout

| what | where |
|---|---|
| release 1.0, frozen | rtl/, tb/, flow/trig_tile/, flow/trig_top/; `make top-final` builds release 1.0's routed top in build/trig_top, and the ECO checks its final DEF against the released one |
| the holdoff change | eco/holdoff/rtl.patch and bench.patch, which make applies to a copy of rtl/ and tb/ in build/trig_top_holdoff/source; synthesis of the change, its equivalence proof and its bench read that copy |
| the ECO | level `trig_top_holdoff`: eco.mk and flow/trig_top_holdoff/ take release 1.0's routed database through patch, placement, clock leaves, scan, repair, routing and a fix on the routed wires to build/trig_top_holdoff, where fill, extraction, GDS and views run as on any routed database |
| sign-off | signoff/trig_tile.toml, signoff/trig_top.toml (release 1.0's top), signoff/trig_top_holdoff.toml (the delivered top: the top's locked limits, the frozen table of signoff/trig_top_holdoff.frozen.toml and the ECO's goals) |
| hand-off | the delivered top and the tile |

## Targets and results

Figures are from run 025 at 93096bc and name the delivered
top. Flat timing reads sign-off's extraction of both levels; on the flow's own
extraction, as the hand-off timing reads it, the block's flat setup slack is
13.5 ps.

| target | limit | tile | block |
|---|---|---|---|
| sign-off command, release bars | SIGNOFF PASS | PASS (28 checks) | PASS (31 checks, frozen and ECO goals included); release 1.0's top PASS (30 checks) |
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
| ECO | cells moved and resized 0, added <= 1,100, nets rerouted <= 7,750 | | 0, 0, 918, 6,195 |
| mutants caught, default draw | 85% of 30, 70% of 20 | 30 and 20 | 30 and 20, each top |
| coverage | 90% lines and branches | 100% | 100% |
| power | no limit | 8.6 mW | 151.3 mW (estimate, see below) |

The block's die-area goal is at most 75,100 um2: the outline at the
specification's 52% starting utilization with the register copies that the
fanout rule needs at the top (run 012). Excerpts of the reports of run
025 are in signoff/reports.

## What releases 1.1 and 1.2 changed

Release 1.1 gave each channel a trigger holdoff: after a trigger it drops the
triggers of the next `H` cycles, set by the channel register `HOLDOFF`, and
`ID` reads 0x5452_4702. The top was not laid out again. The ECO keeps the
ports, pins, pin order, outline, placement and clock tree of release 1.0's
routed top, which the sign-off command's frozen check holds, with the 328
removed gates, the new registers and the eight new clock buffers listed in
signoff/trig_top_holdoff.frozen.toml (`make eco-frozen` writes it). 918 cells
were added, none moved or resized, and 6,195 nets rerouted (run 021).

Release 1.2 put release 1.0's RTL, bench and top scripts back in the tree and
turned the holdoff into patches and a level of its own, with the layouts
unchanged: the tile's final DEF and the delivered top's are those of release
1.1 byte for byte (run 023). The bench now kills every mutant of the draws at
seeds 1 and 2 that an output defined by the specification can show, names the
two that none can with the reason, compares the triggers around register
reads, and its random runs write `HOLDOFF` (run 024). doc/integration.rst says
what the chip team receives.

## What is closed and what is open

Closed: every check of the sign-off command on the three configurations
under the release bars, the frozen check and the ECO's goals included, with
signoff/pending empty, and the project's own checks on the delivered layouts:
stage, latency and fanout (both levels), utilization, SLVT, floorplan, scan
shift through every chain, four-state runs, the block clock report at SS and
FF, and flat timing across the hierarchy in both modes at both corners.
`make handoff handoff-check` writes and reads back every hand-off view.

The RTL was frozen at commit e0f61f2 and changed before release 1.0 for three
reasons given by reports and failing tests: the register copies for the
fanout rule (209e185, run 012), the top's scan chains that the copies needed
(299aa6e), and the register port's behaviour across resets (557d487, run 014).
The holdoff changes it only through eco/holdoff/rtl.patch.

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
- CI runs release 1.0's top only through its design and bench checks, since
  its RTL and bench change only with the bench's own improvements; its
  mutants and coverage run in `make signoff`;
- mutants outside the default draw: at seeds 1 and 2 the tile catches every
  mutant, and each top leaves one at each seed that no output defined by the
  specification shows (run 024), while a term of the tile's filter at a shift
  that the top's register rounds do not reach can still survive another draw;
- the delivered top's bench takes 33 to 38 s of its 40 s on a quiet machine,
  and went over it once on a busy one, which the bench check notes but does
  not fail (run 024).

## Use

The project needs the `signoff` command, OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD and its `sta`, KLayout, Verilator, Python 3, `patch` and
the synthesis, place-and-route, simulation and equivalence tools named in
tools/README.rst, which also gives their versions and the step that each one
runs.

| command | what it does |
|---|---|
| `make ci` | the test command: design, bench, mutants and coverage of the tile and of the delivered top, design and bench of release 1.0's top, the tile's flow through global placement with its equivalence check, early sign-off of the tile and of both tops (each synthesized against views of the placed tile), four-state runs of the three and the floorplan check, side by side on the machine's cores (15 minutes on 15 cores in run 025, within the 20-minute aim; 36 minutes when held to 8 cores with the release's last steps beside it; the delivered top's mutant and bench checks take nearly all of it) |
| `make signoff` | the tile, release 1.0's top and the delivered top from RTL to GDS, the sign-off command on each, and the own checks on the tile and the delivered top (stage, latency, fanout, utilization, SLVT, floorplan, scan shift, clock report, flat timing, four-state runs), side by side where their inputs allow, with a summary of every step |
| `make release` | `make signoff` with the sign-off command's release bars, then `make handoff handoff-check` |
| `make handoff` | GDS, LEF, SS and FF Liberty, netlists and SPEF of the delivered top and the tile, stand-alone SDC of both modes and the neighbours' pin orders in build/handoff |
| `make handoff-check` | reads every hand-off view back as the chip team would and fails on any error |
| `make tile-final tile-views` | the tile from RTL to GDS and its LEF and Liberty views |
| `make top-final` | release 1.0's top from the frozen sources |
| `make holdoff-final holdoff-views` | the delivered top: release 1.0's routed top through the ECO, fill, extraction, GDS and views |
| `make eco-source` | the patched copy of the sources in build/trig_top_holdoff/source |
| `make eco` | the ECO steps up to the routed database (build/trig_top_holdoff/eco holds one database a step) |
| `make eco-slack` | worst slack at SS and FF outside and inside the change, on release 1.0's top and on the delivered one |
| `make eco-frozen` | writes signoff/trig_top_holdoff.frozen.toml from the ECO's lists; `make eco-frozen-check` fails where it no longer matches |
| `make checks LEVEL=trig_tile STAGE=final` | the project's own checks on a stage (`LEVEL=trig_top_holdoff` for the delivered top) |

build/ is best made a link to a folder with room, for example under
/var/cache. The documents are in doc/: the specification, the interface, the
design review, the integration notes and the list of releases. runs/ holds
the table of runs and the records of those that decided something, and
signoff/reports holds excerpts of the sign-off reports.
