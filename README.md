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

The block of release 2.0 (197.694 x 379.62 um, release 1.2's outline): tiles
in the west column, the top's logic strip and the SRAM column to the east
(run 032).

## Releases

The hand-off is release 2.0, commit 8abe9f9: a power recovery at the same
clock, outline, pins, pin orders, ports, function and latency as release 1.2,
as a drop-in replacement. Run 032, one `make release` on a fresh clone of
8abe9f9 with an empty build folder and an empty home, gives SIGNOFF PASS for
`trig_tile` and `trig_top` under the sign-off command's release bars
(`signoff run --release`: nothing pending, nothing open), passes every own
check, and writes and reads back every hand-off view. doc/releases.rst lists
every release with its commit and the commands that rebuild and sign it off.
Building and signing it off needs the sign-off command `signoff` and the tools
that tools/README.rst lists (see Use).

Release 2.0 draws 138.5 mW on the sustained workload at the typical corner,
against release 1.2's 151.3 mW and the 140.1 mW target (the logic, without the
SRAMs' assumed 40 mW, 10% below release 1.2's). Each SRAM bank is clocked only
at its writes and at the reads that a hit can use, the refinement's registers
load only behind a hit, and cells with slack are downsized after the tile's
clock tree and in a power stage on both routed databases. The specification's
section on power gives the breakdown, each measure's estimate and the gated
registers, and runs 026 to 031 the attempts.

| what | where |
|---|---|
| RTL and bench | rtl/; tb/ (tb/model, tb/*.sv and tb/*.svh as locked, release 1.2's bench); tb/power/, the project's extra bench of the top |
| layout flow | flow/trig_tile/, flow/trig_top/, flow/common/, flow/power.mk (the power stage and the stage power report) |
| constraints | constraints/, one SDC a level and mode |
| sign-off | signoff/trig_tile.toml and signoff/trig_top.toml with their locked limits, the power stage's frozen check and the power goals |
| own checks | scripts/ (stage, latency, fanout, utilization, SLVT, floorplan, clock report with the port registers against release 1.2, flat timing, power by unit, pins against release 1.2), tools/scan.mk and tools/sim.mk |
| hand-off | handoff.mk, flow/handoff/ |

## Targets and results

Figures are from run 032 at 8abe9f9. Flat timing reads sign-off's extraction
of both levels.

| target | limit | tile | block |
|---|---|---|---|
| sign-off command, release bars | SIGNOFF PASS | PASS | PASS |
| power on the workload, TT | 140.1 mW block (tile goal 8.56 mW) | 8.556 mW (release 1.2: 8.606) | 138.5 mW (release 1.2: 151.3), an estimate, see below |
| setup slack at SS, 888.9 ps | >= 0 | +20.7 ps | +57.1 ps (top), +20.7 ps (flat) |
| hold slack at FF | >= 0 | +8.1 ps | +6.5 ps (top), +9.8 ps (flat) |
| clock insertion at SS | 350 ps tile, 595 ps block | 189 ps max | 365 ps max (213 ps at FF) |
| clock skew at SS | 80 ps tile, 100 ps block | 27 ps | 64 ps |
| port registers' clock arrival | within 10 ps at SS and 5 ps at FF of release 1.2's | | -0.6 to +8.7 ps at SS, -4.3 to +2.2 ps at FF |
| static drop per rail | 1% tile, 2% top (3% block) | 0.28% | 1.33% |
| latency | 10 cycles tile, 20 cycles block | 6 | 13 |
| throughput | 64 band, 128 reconstruction samples a cycle | 8 | 64 and 128 |
| coarse stages | >= 533 ps, no negative slack | 673 to 794 ps | |
| flop fanout | <= 16 loads | 15 | 15 |
| SLVT share | <= 28% of cells | 6.0% | 1.1% |
| utilization at the floorplan | 58% tile, 52% top | 58.4% | 53.3% |
| die area | 6,200 um2 tile, 75,100 um2 block | 6,130 um2 | 75,049 um2 |
| pins and pin orders | release 1.2's | equal | equal |
| scan chains | <= 300 flops, own chains a tile | 9, 295 at most | 96 through the block, 268 at most at the top |
| cells | 24,000 tile, 17,000 top | 23,595 synthesized | 15,570 synthesized |
| mutants caught, default draw | 85% of 30, 70% of 20 | 30 and 20 | 30 and 18 (two gate enables stuck open, run 032) |
| coverage | 90% lines and branches | 100% | 100% |

Power rests on the SRAMs' typical-only Liberty view and the assumed 5 mW
each, so the block's figures are estimates. The block's die-area goal is at
most 75,100 um2, the outline at the specification's 52% starting utilization
with the register copies that the fanout rule needs at the top (run 012).
Excerpts of the reports of run 032 are in signoff/reports.

## What is closed and what is open

Closed in release 2.0: every check of the sign-off command under the release
bars at both levels, the power goals and the power stage's frozen checks
among them, and the project's own checks on the delivered layouts (stage,
latency and fanout at both levels, utilization, SLVT, floorplan, scan shift
through every chain, four-state runs, the block clock report at SS and FF with
the port registers against release 1.2, and flat timing across the hierarchy
in both modes at both corners). `make handoff handoff-check` writes and reads
back every hand-off view, and the hand-off LEFs and pin orders equal those of
a rebuild of release 1.2.

Open items and known weaknesses, which no check of the release judges:

- SRAM timing, power and drop rest on the SRAM's typical-only view and an
  assumed 5 mW each, so those figures, the block's 138.5 mW among them, are
  estimates (runs 013 and 016);
- the port registers' arrival is 0.7 ps inside its 5 ps allowance at FF for
  `time_clear`, and layouts made anew have landed several picoseconds either
  side of release 1.2's (run 030), so a later change of the top's layout can
  miss it again;
- two mutants of the gated logic survive, each an enable stuck open, which
  clocks a bank or the late level registers in every cycle as release 1.2 did
  and which no output defined by the specification shows; the mutant check
  flattens the design, so the extra bench's checkers act in the coverage runs
  only (run 032);
- the own scan simulation checks shift only, not capture;
- sign-off's DRC deck runs on a draw of windows, so part of the die has not
  been checked by the deck;
- the hand-off netlist and SPEF carry the router's name in their headers;
- the register port's 31-cycle wait after a core reset assumes `reg_clk` at
  100 MHz or faster (doc/integration.rst);
- a term of the tile's filter at a shift that the top's register rounds do not
  reach can still survive another mutant draw (run 024);
- the top's bench takes about 40 s on a quiet machine and more on a busy one,
  which the bench check notes but does not fail;
- CI of the release commit took 28 minutes on 15 cores with the release's
  sign-off beside it, over the 20-minute aim; the top's function check is
  nearly all of it. On 8 cores `ci.mk` gives that check 4 threads, and it had
  not ended after 51 minutes, so no 8-core time is recorded (run 032).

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
| `make power-report LEVEL=trig_tile STAGE=cts` | a stage's power on the workload activity of the last sign-off run |
| `make power-units LEVEL=trig_top` | power by unit from the last sign-off run |
| `make check-pins PINS_REFERENCE=DIR` | the hand-off LEFs and pin orders against the build folder of a rebuild of release 1.2 |

build/ is best made a link to a folder with room, for example under
/var/cache. The documents are in doc/: the specification, the interface, the
design review, the integration notes and the list of releases. runs/ holds
the table of runs and the records of those that decided something, and
signoff/reports holds excerpts of the sign-off reports.
