# Bonnethead-CHN

Bonnethead-CHN is the fine SC-QAM channelizer of a DOCSIS 4.0 cable modem
chip, hardened as one ASAP7 macro (level and top module `chn`) and arrayed four
times in a row. Each instance takes one complex sub-band from the 100-bit row
bus, forwards the bus to its east neighbour two cycles later, and delivers up
to eight channels at two samples per symbol on its north edge. Inside, a
64-branch polyphase filter bank with 10 taps per branch feeds a streaming
64-point FFT, a bin selector passes eight bins to one time-shared cubic Farrow
resampler, and each channel has its own Gardner timing loop and AGC. The core
runs at 889 ps (1.125 GHz), and configuration comes over a register ring at
10 ns.

![Routed layout](doc/layout.png)

The picture shows the routed block of release 1.0, 159.4 x 106.4 um: the five
history register files in two facing columns around the MAC channel on the
west side, the FFT delay line in the south-east and the back end under the
north pins (written by `flow/route_picture.tcl`, `make route_picture`).

## Targets and results

The figures below come from the release run `release_1_0`
(`runs/release_1_0.rst`): `make signoff` from a clean checkout of commit
`d1f8540`, with an empty home folder and an empty build folder, which rebuilt
everything to GDS and the views, ran the whole sign-off, the project's own
checks and the clock report at every corner on one database, followed by
`signoff run signoff/chn.toml --release` on that build. They equal those of
the earlier run `signoff_release` on the same files, which wrote the record
`runs/signoff.csv`. The RTL is the frozen one of commit `c28309d`.
Figures that touch the register files rest on their typical-only Liberty
view and are estimates.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup at SS, 5% OCV, 27 ps uncertainty | >= 0 | +30.8 ps | sign-off slack |
| Hold at FF | >= 0 | +9.4 ps | sign-off slack |
| Die area at RTL freeze | <= 16,958 um2 | 16,958 um2 | sign-off goal |
| Sustained input rate | >= 562 MS/s | 562.4 MS/s | bench, workload run |
| Clock insertion at SS | <= 350 ps | 254.7 ps (clk), 208.0 ps (ring_clk) | clock report |
| Clock skew | <= 80 ps | 21.1 and 25.1 ps at SS, 18.8 and 19.6 ps at TT, 17.5 and 16.9 ps at FF (clk, ring_clk) | clock report |
| West against east port registers | <= 40 ps | 6.8 ps at SS, 7.2 ps at TT, 7.9 ps at FF | clock report |
| Port registers against the mean | <= 20 ps | 6.7 ps worst (north, FF) | clock report |
| SLVT share | <= 32% | 13.3% of 50,976 cells | own check `vt_mix` |
| Utilization at RTL freeze | 54% | 54.3% placed, 56.4% routed | own check `utilization`, sign-off placement |
| Static IR drop per rail | <= 2% | 1.63% (VDD), 1.36% (VSS), estimates | sign-off ir |
| Signal layers | M1 to M6 | no signal on M7 or above | sign-off routing |
| Output pins with a gate before them | none | none of 144 | own check `port_registers` |
| East pins on the west partner's track | all | 117 of 117 | own check `pin_pairing` |
| Memory power taken for IR | >= 2 mW each | 6.05 mW lowest (estimate) | own check `memory_power` |
| Liberty views against the routed block | within 10 ps | 0 of 6,816 figures over, worst 0.54 ps | own check `liberty_arcs` |
| Seam paths of four abutted instances | >= 0 | setup +567.5 ps at SS, hold +56.0 ps at FF | own check `row_seams` |
| Cells (planned about 52,000) | | 44,534 synthesized, 50,976 routed | sign-off size, placement |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | sign-off mutants |
| Coverage | 90% | 98.3% lines, 95.9% branches | sign-off coverage |

Total power in the workload is 63.7 mW, of which the six register files take
36.7 mW (estimate). The die is 159.408 x 106.380 um (16,958 um2) and the core
156.816 x 104.220 um (16,343 um2).

## Releases

| Version | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | `d1f8540` | `release_1_0` | SIGNOFF PASS with `--release` (28 checks passed), nine own checks and the clock report passed |

## Status

Release 1.0 is signed off at the figures above. In the release run the whole
sign-off in both modes ended in SIGNOFF PASS (28 checks passed, goals 2 of
2, the record check 17 of 17), both from `make signoff` and with
`--release`, and all nine of the project's own checks passed on the same
database (Vt mix, utilization, pin pairing, port registers, memory power,
Liberty arcs, row seams, scan shift and the four-state reset simulation), as
did the clock report at SS, TT and FF. The lock check had no locked folder
beside the clean checkout to compare with, and passed in the working copy.

Closed: every check of the sign-off command in both modes, the nine own
checks and the clock report. Open: nothing fails, and `signoff/pending`
lists no item. The locked limits give the planned size as 104,000 cells,
which their comment calls a ceiling for synthesis settings, twice the
requirements' plan of about 52,000. The size check allows 1.5 times that
setting, so it does not hold the block near its plan; the block has 44,534
logic cells synthesized and 50,976 routed, within 1.5 x 52,000 either way.

The hand-off views were read as the chip would read them for release 1.0
(`runs/release_1_0.rst`). The LEF abstract now covers M1 to M6 with one
obstruction each, cut back from the pins, where the writer's shapes had left
gaps, and the M8 straps are supply pins beside the M9 ones. The Liberty
views carry the die area instead of the cells' area. Each mode's SDC reads
in a plain timing session with the netlist and SPEF. The integration notes
give the placement grid, seam margins, insertion delays at every corner,
supply straps, the block's share of the IR budget, reset order, keep-outs and
the table of views.

The RTL is frozen at commit `c28309d`, and later changes to it go through an
ECO as the requirements describe. The 117 west inputs keep hold buffers
behind their port buffer (422 in this build), since their zero minimum input
delay needs about 43 ps at FF between pin and flop (`runs/route_closure.rst`).

Noticed and left as they are: four mutants survive, one that changes only a
clock gate's opening and three that no input within the specification's
reset rules can show (reasoned in `runs/route_review.rst` and
`runs/route_closure.rst`). The lock flag is advisory in a fully loaded band
(a single read is wrong about 7% of the time each way on the 8 MHz raster,
`runs/lock_flag.rst`). In the ring node the data word's test of the valid
history is redundant with the header flag, and the back-end units take the
engine reset on ports still named `rst_core`; both were left so as not to
reopen the frozen RTL.

## What went unchecked

- DRC was judged on 36 of the die's 176 windows, as the sign-off command
  samples a die of this size, and 34,274 markers in 14 rules that stock
  blocks break too were not judged.
- LVS traced the GDS's metal and vias to the cells' pins, since the kit has
  no LVS deck, and extracted no device. The register files have no layout in
  the kit, so they are empty cells in the GDS, taken as their LEF pins.
- The register files have a typical-only Liberty view, so the timing of
  paths through them, the power (36.7 of 63.7 mW), the IR drop, the memory
  power check and the Liberty arcs through them are estimates.
- Power comes from a zero-delay run of the workload, without glitches. One
  set of RC rules serves the slow and the fast corner.
- Equivalence was proved with `scan_en` at 0, without the scan outputs,
  which only the own scan shift simulation exercises, by shifting a pattern
  through every chain. The sign-off's RTL check of the routed netlist rests
  1,523 of its 27,524 compare points on 20,000 random cycles instead of a
  proof. The project's own proof is complete but covers the placed netlist,
  before the clock tree, repair and the routed ECO.
- The crossing check searched the `func` mode only, and the reset inputs'
  entry for `shift` is listed with its reason, not verified.
- Flat timing of four instances covers the seam paths of the row check
  alone. The Liberty views model the `func` mode only, and in OpenSTA the
  `shift` SDC leaves the registers behind the clock gates untimed (the
  integration notes, section 8, give the remedy).
- The lock flag's error rates come from the model alone, and a commit that
  changes only a slot's step was not run there.

## Using the repository

The test command is `make check`, which CI runs through `.ci/run`: the design,
bench, coverage and mutant checks, every bench run again in the simulator with
the RTL assertions in force, the model's rebuild of the coefficient package
and the test cases, the flow through detailed placement with the scan chains
stitched, the equivalence proof of that netlist against the RTL, the early
sign-off on the placed layout and the floorplan check. `make signoff` rebuilds
everything from a clean checkout to GDS and the hand-off views, runs the whole
sign-off, the project's own checks (`make own_checks`) and the clock report at
SS, TT and FF (`make clock_report`). The views, their files and their targets
are listed in the integration notes (`doc/integration.rst`, section 8).

The sign-off command `signoff` must be installed on the machine. The tools of
synthesis, layout, simulation and equivalence, their versions and the step
each runs are listed in [tools/README.rst](tools/README.rst).

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, integration notes, review findings |
| `rtl/`, `macros/` | RTL, one module per file, and the register-file models |
| `model/`, `tests/` | Bit-exact model, prototype generator, vectors, scan and reset runs |
| `tb/` | Self-checking testbench, eleven runs |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/`, `scripts/` | Layout stages, views and the project's own checks |
| `signoff/`, `runs/` | Sign-off configuration, open items, run table and records |
