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
SRAMs and the top's own logic, about 226,000 placed cells in all.

![trig_top, routed](doc/images/trig_top.png)

The routed block (197.7 x 379.6 um): tiles in the west column, the top's logic
strip and the SRAM column to the east. The layout is the same in runs 013 to
020.

## Release 1.0

Release 1.0 is commit fc17173, tagged `v1.0`. Run 020, one `make release`
on a fresh clone of that commit with an empty build folder and an empty home,
gives SIGNOFF PASS for both levels under the sign-off command's release bars
(`signoff run --release`: nothing pending, nothing open), passes every own
check and writes and reads back every hand-off view. The layouts are byte for
byte those of runs 006 (tile) and 013 to 019 (top). Later commits change
documents and records only. Building and signing it off needs the sign-off
command `signoff` and the tools that tools/README.rst lists (see Use).

## Targets and results

Figures are from run 020 at fc17173. Flat timing reads sign-off's extraction
of both levels; on the flow's own extraction, as the hand-off timing reads it,
the block's flat setup slack is 13.5 ps.

| target | limit | tile | block |
|---|---|---|---|
| sign-off command, release bars | SIGNOFF PASS | PASS (27 checks) | PASS (29 checks) |
| setup slack at SS, 888.9 ps | >= 0 | +21.5 ps | +69.1 ps (top), +21.6 ps (flat) |
| hold slack at FF | >= 0 | +9.0 ps | +9.0 ps (top), +10.4 ps (flat) |
| clock insertion at SS | 350 ps tile, 595 ps block | 189 ps max | 342 ps max (210 ps at FF) |
| clock skew at SS | 80 ps tile, 100 ps block | 26 ps | 70 ps |
| static drop per rail | 1% tile, 2% top (3% block) | 0.29% | 1.56% |
| latency | 10 cycles tile, 20 cycles block | 6 | 13 |
| throughput | 64 band, 128 reconstruction samples a cycle | 8 | 64 and 128 |
| coarse stages | >= 533 ps, no negative slack | 669 to 803 ps | |
| flop fanout | <= 16 loads | 15 | 14 |
| SLVT share | <= 28% of cells | 6.8% | 1.1% |
| utilization at the floorplan | 58% tile, 52% top | 58.4% | 51.8% |
| die area | 6,200 um2 tile, 75,100 um2 block | 6,130 um2 | 75,049 um2 |
| scan chains | <= 300 flops, own chains a tile | 9 of 295 at most | 24 of 263 at most at the top |
| cells | 24,000 tile, 17,000 top | 23,595 synthesized | 14,961 synthesized |
| mutants caught | 85% of 30, 70% of 20 | 30 and 20 | 30 and 20 |
| coverage | 90% lines and branches | 100% | 100% |
| power | no limit | 8.6 mW | 151.2 mW (estimate, see below) |

The block's die-area goal is at most 75,100 um2: the outline at the
specification's 52% starting utilization with the register copies that the
fanout rule needs at the top (run 012). It was 74,400 um2 with the RTL frozen
at e0f61f2, before the copies, and runs 013 to 019 gave SIGNOFF OPEN on that
former goal alone. Excerpts of the reports of run 020 are in signoff/reports.

## What is closed and what is open

Closed: every check of the sign-off command at both levels under the release
bars, with signoff/pending empty, and the project's own checks on the routed
layouts: stage, latency and fanout (both levels), utilization, SLVT,
floorplan, scan shift through every chain, four-state runs, the block clock
report at SS and FF, and flat timing across the hierarchy in both modes at
both corners. `make handoff handoff-check` writes and reads back every
hand-off view.

The RTL was frozen at commit e0f61f2 and changed since for three reasons
given by reports and failing tests: the register copies for the fanout rule
(209e185, run 012), the top's scan chains that the copies needed (299aa6e),
and the register port's behaviour across resets (557d487, run 014).

Open items and known weaknesses, which no check of the release judges:

- SRAM timing, power and drop rest on the SRAM's typical-only view and an
  assumed 5 mW each, so those figures, the block's 151.2 mW among them, are
  estimates (runs 013 and 016);
- the own scan simulation checks shift only, not capture;
- sign-off's DRC deck runs on a draw of windows (152 of the top's 760, 36 of
  the tile's 75); further draws passed too (run 018), but part of the die has
  not been checked by the deck;
- the hand-off netlist and SPEF carry the router's name in their headers;
- the register port's 31-cycle wait after a core reset assumes `reg_clk` at
  100 MHz or faster (doc/integration.rst).

## Use

The project needs the `signoff` command, OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD and its `sta`, KLayout, Verilator, Python 3 and the
synthesis, place-and-route, simulation and equivalence tools named in
tools/README.rst, which also gives their versions and the step that each one
runs.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks of both levels (design, bench, mutants, coverage), the tile's flow through global placement with its equivalence check, early sign-off of both levels (the top synthesized against views of the placed tile), four-state runs and the floorplan check, side by side on the machine's cores (7 minutes on 15 cores in run 020 and 16 minutes on 8 cores in run 019, within the 20-minute aim; the top's mutant check takes nearly all of it) |
| `make signoff` | both levels from RTL to GDS, the sign-off command on each (the tile first), and the own checks (stage, latency, fanout, utilization, SLVT, floorplan, scan shift, clock report, flat timing, four-state runs), side by side where their inputs allow, with a summary of every step |
| `make release` | `make signoff` with the sign-off command's release bars, then `make handoff handoff-check` |
| `make handoff` | GDS, LEF, SS and FF Liberty, netlists and SPEF of both levels, stand-alone SDC of both modes and the neighbours' pin orders in build/handoff |
| `make handoff-check` | reads every hand-off view back as the chip team would and fails on any error |
| `make tile-final tile-views` | the tile from RTL to GDS and its LEF and Liberty views |
| `make top-final` | the top from RTL to GDS against the tile's views |
| `make checks LEVEL=trig_tile STAGE=final` | the project's own checks on a stage |

build/ is best made a link to a folder with room, for example under
/var/cache. The documents are in doc/: the specification, the interface, the
design review and the integration notes. runs/ holds the table of runs and the
records of those that decided something, and signoff/reports holds excerpts of
the sign-off reports.
