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

This is release 1.1. It differs from release 1.0 in one behaviour: a commit
that changes a slot's step restarts the slot, as a new enable or bin does
(block specification, section 13). The change was made as an ECO on the
routed block of release 1.0, whose RTL, bench and layout scripts stay as
they were.

![Routed layout](doc/layout.png)

The picture shows the routed block of release 1.1, 159.4 x 106.4 um: the five
history register files in two facing columns around the MAC channel on the
west side, the FFT delay line in the south-east and the back end under the
north pins (written by `flow/route_picture.tcl`, `make patch_picture`). The
cells of the change are mapped in `runs/eco_1_1.rst`.

## Targets and results

The figures below come from the release run `release_1_1`
(`runs/eco_1_1.rst`, section 10): `make signoff` from a clean checkout of
commit `865edae`, with an empty home folder and an empty build folder, which
rebuilt release 1.0 to GDS, signed it off, applied the change and signed off
the patched block, with the project's own checks and the clock report on
both databases, followed by `signoff run signoff/chn_eco.toml --release` on
that build. They equal those of the earlier run `signoff_eco` on the same
files, which wrote the record of `chn-eco` in `runs/signoff.csv`. The RTL is
the frozen one of commit `c28309d` with the patch `eco/rtl.patch`. Figures
that touch the register files rest on their typical-only Liberty view and
are estimates.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup at SS, 5% OCV, 27 ps uncertainty | >= 0 | +30.9 ps | sign-off slack |
| Hold at FF | >= 0 | +9.4 ps | sign-off slack |
| Die area at RTL freeze | <= 16,958 um2 | 16,958 um2 | sign-off goal |
| Sustained input rate | >= 562 MS/s | 562.4 MS/s | bench, workload run |
| Clock insertion at SS | <= 350 ps | 255.5 ps (clk), 208.3 ps (ring_clk) | clock report |
| Clock skew | <= 80 ps | 21.8 and 25.0 ps at SS, 19.3 and 19.6 ps at TT, 17.9 and 16.9 ps at FF (clk, ring_clk) | clock report |
| West against east port registers | <= 40 ps | 6.8 ps at SS, 7.3 ps at TT, 8.0 ps at FF | clock report |
| Port registers against the mean | <= 20 ps | 6.7 ps worst (north, FF) | clock report |
| SLVT share | <= 32% | 13.2% of 51,254 cells | own check `vt_mix` |
| Utilization at RTL freeze | 54% | 54.3% placed (release 1.0), 56.5% routed | own check `utilization`, sign-off placement |
| Static IR drop per rail | <= 2% | 1.63% (VDD), 1.36% (VSS), estimates | sign-off ir |
| Signal layers | M1 to M6 | no signal on M7 or above | sign-off routing |
| Output pins with a gate before them | none | none of 144 | own check `port_registers` |
| East pins on the west partner's track | all | 117 of 117 | own check `pin_pairing` |
| Memory power taken for IR | >= 2 mW each | 6.05 mW lowest (estimate) | own check `memory_power` |
| Liberty views against the routed block | within 10 ps | 0 of 6,816 figures over, worst 0.54 ps | own check `liberty_arcs` |
| Seam paths of four abutted instances | >= 0 | setup +567.5 ps at SS, hold +56.0 ps at FF | own check `row_seams` |
| Endpoints a chip's timing session leaves untimed | clock-gate test pins only | 0 in `func`, 27 test pins in `shift` | own check `sdc_views` |
| Cells added by the change | <= 359, the synthesized cones | 359 | sign-off goal on `frozen` |
| Cells moved or resized by the change | 0 | 0 (81 dead gates removed, listed) | sign-off goal on `frozen` |
| Nets with changed wires | <= 1,000 | 912 | sign-off goal on `frozen` |
| Cells (planned about 52,000) | | 44,822 synthesized, 51,254 routed | sign-off size, placement |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | sign-off mutants |
| Coverage | 90% | 98.3% lines, 95.9% branches | sign-off coverage |

Total power in the workload is 63.8 mW, of which the six register files take
36.7 mW (estimate). The die is 159.408 x 106.380 um (16,958 um2) and the core
156.816 x 104.220 um (16,343 um2).

## Releases

| Version | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | `d1f8540` | `release_1_0` | SIGNOFF PASS with `--release` (28 checks passed), nine own checks and the clock report passed |
| 1.1 | `865edae` | `release_1_1` | SIGNOFF PASS with `--release` (30 checks passed), release 1.0 rebuilt and passed in the same run, ten own checks and the clock report passed on both databases |

Release 1.0 is rebuilt by every `make signoff` before the change is applied:
`rtl/`, `tb/`, `design.json` and the layout scripts are those of release 1.0,
`build/final` and `build/views` hold its layout and views, and `signoff run
signoff/chn.toml` signs it off. `make gds views` builds release 1.0 alone, and
a checkout of commit `d1f8540` gives it with the documents of that release.

## Status

Release 1.1 is signed off at the figures above. In the release run the
whole sign-off of the patched block under `signoff/chn_eco.toml` (name
`chn-eco`), with the locked limits of `chn`, its frozen table and its own
goals, ended in SIGNOFF PASS (30 checks passed, goals 6 of 6, faults 3 of 3,
the record check 17 of 17), both from `make signoff` and with `--release`,
and all ten of the project's own checks
passed on the same database (Vt mix, utilization, pin pairing, port
registers, memory power, Liberty arcs, row seams, SDC views, scan shift and
the four-state reset simulation), as did the clock report at SS, TT and FF.
The frozen table holds ports, pins, pin order, outline, clock tree and
placement to the routed database of release 1.0, with the 81 removed gates
listed by name. The LEF abstract is that of release 1.0, byte for byte. In
the same run release 1.0 was rebuilt from the unchanged RTL and scripts and
passed its own sign-off (28 checks), its ten own checks and the clock
report. The lock check had no locked folder beside the clean checkout to
compare with, and passed in the working copy.

Closed: every check of the sign-off command in both modes, for `chn` and for
`chn-eco`, the ten own checks and the clock report on both databases. Open:
no check fails. `signoff/pending` lists one item of the project's own, the
DRC windows of the change: 23 draws judged 107 of the 116 windows that the
patch changed (162 of 176 in all), each without a marker beyond the rules
that stock blocks break, and nine sparse windows remain. The locked limits give
the planned size as 104,000 cells, which their comment calls a ceiling for
synthesis settings, twice the requirements' plan of about 52,000. The size
check allows 1.5 times that setting, so it does not hold the block near its
plan; the block has 44,822 logic cells synthesized and 51,254 routed, within
1.5 x 52,000 either way.

The change: `eco/rtl.patch` adds the step to the restart comparison of the
eight restart-mask registers. Synthesis of the patched copy changed their
next state alone, and the stage `make patch_layout` copied their 359-cell
fan-in cones into the routed database, removed the 81 gates left dead,
placed the new cells with every other cell locked and routed the 770 nets
they touch again, without a router violation or a repair. The bench of
release 1.1 (`eco/bench.patch`) adds the run `+test=step` and passes on the
patched RTL, while `step`, `ring` and `commit_reset` fail on the frozen RTL.
A review of the change found five faults, all in the specification, model,
data and bench, and none in the RTL (`doc/design_review.rst`).

Since release 1.0, a second `make signoff` rebuilds no view (the stamps of
shared scripts had counted as intermediate files), and the `shift` SDC view
times every register in a plain OpenSTA session (14,472 endpoints were left
untimed, and 27 clock-gate test pins are now).

The RTL is frozen at commit `c28309d`, and later changes to it go through an
ECO as the requirements describe. The 117 west inputs keep hold buffers
behind their port buffer (422 in this build), since their zero minimum input
delay needs about 43 ps at FF between pin and flop (`runs/route_closure.rst`).

Noticed and left as they are: four mutants survive, one that changes only a
clock gate's opening and three that no input within the specification's
reset rules can show (reasoned in `runs/route_review.rst` and
`runs/route_closure.rst`). No mutant of the sign-off's draw falls in the
changed comparison, so three faults of it are planted by the sign-off's
faults check (`eco/faults/`), and the bench of release 1.1 catches each one
(`runs/eco_1_1.rst`). The lock flag
is advisory in a fully loaded band (a single read is wrong about 7% of the
time each way on the 8 MHz raster, `runs/lock_flag.rst`). In the ring node
the data word's test of the valid history is redundant with the header flag,
and the back-end units take the engine reset on ports still named
`rst_core`; both were left so as not to reopen the frozen RTL.

## What went unchecked

- DRC was judged on 36 of the die's 176 windows in each sign-off run. For
  the change, 22 further draws brought it to 162 windows, among them 107 of
  the 116 that the patch changed (`runs/eco_1_1.rst`, section 7), and
  34,519 markers in 14 rules that stock blocks break too were not judged.
- LVS traced the GDS's metal and vias to the cells' pins, since the kit has
  no LVS deck, and extracted no device. The register files have no layout in
  the kit, so they are empty cells in the GDS, taken as their LEF pins.
- The register files have a typical-only Liberty view, so the timing of
  paths through them, the power (36.7 of 63.8 mW), the IR drop, the memory
  power check and the Liberty arcs through them are estimates.
- Power comes from a zero-delay run of the workload, without glitches. One
  set of RC rules serves the slow and the fast corner.
- Equivalence was proved with `scan_en` at 0, without the scan outputs,
  which only the own scan shift simulation exercises, by shifting a pattern
  through every chain. The sign-off's RTL check of the routed netlist rests
  1,525 of its 27,524 compare points on 20,000 random cycles instead of a
  proof. Its check against the resynthesized patched netlist proved every
  register. The project's own proof covers the released placed netlist.
- The crossing check searched the `func` mode only, and the reset inputs'
  entry for `shift` is listed with its reason, not verified.
- Flat timing of four instances covers the seam paths of the row check
  alone. The Liberty views model the `func` mode only.
- The lock flag's error rates come from the model alone, for slots started
  by an enable or a bin change; a restart by a step change starts the slot
  alike, but was not run in the lock-flag study.
- The commit case of the test vectors is release 1.0's. Under release 1.1 its
  lock status depends on the boundary, so the bench of release 1.1 holds the
  slot whose step changes to the rules of a restart instead of to a list.

## Using the repository

The test command is `make check`, which CI runs through `.ci/run`: the design,
bench, coverage and mutant checks, every bench run again in the simulator with
the RTL assertions in force, the model's rebuild of the coefficient package
and the test cases, the flow through detailed placement with the scan chains
stitched, the equivalence proof of that netlist against the RTL, the early
sign-off on the placed layout, the floorplan check, and the design, bench,
coverage and mutant checks of the patched copy. `make signoff` rebuilds
everything from a clean checkout to GDS and the hand-off views of release 1.0,
applies the change and builds the views of release 1.1, then runs for each
release the whole sign-off, the project's own checks and the clock report at
SS, TT and FF (`make own_checks`, `make clock_report`, `make
patch_own_checks`, `make patch_clock_report`). `make patch_drc` draws further
DRC windows of the patched block. The views, their files and their targets
are listed in the integration notes (`doc/integration.rst`, section 8).

The sign-off command `signoff` must be installed on the machine. The tools of
synthesis, layout, simulation and equivalence, their versions and the step
each runs are listed in [tools/README.rst](tools/README.rst).

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, integration notes, review findings |
| `rtl/`, `macros/` | RTL, one module per file, and the register-file models |
| `model/`, `tests/` | Bit-exact model, prototype generator, vectors, scan and reset runs |
| `tb/`, `eco/` | Self-checking testbench of release 1.0, eleven runs, and the patches of release 1.1 to the RTL and bench |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/`, `scripts/` | Layout stages, views and the project's own checks |
| `signoff/`, `runs/` | Sign-off configuration, open items, run table and records |
