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

This is release 1.4, a metal-only fix of the compact block: bit 1 of
`STATUS` reads 1 while a commit is pending, over exactly the cycles in which
a write is refused (block specification, section 7.5). The fix wires three
spare cells of release 1.3 into the ring node's read path and routes the
eight nets whose connections change again on M1 to M3, so every cell keeps
its master and place and the ports, pins, outline, clock tree, abstract and
every layer from V4 up stay as in release 1.3. Release 1.3 is a compact block
of release 1.1 for a shorter row: release 1.1's netlist laid out anew in
146.0 x 97.2 um (14,193 um2 against 16,958 um2), at 65% utilization after
placement, with the same function, clocks, port budgets, layers, supply and
pins, and 60 groups of spare gates for fixes in the metal layers alone.
Release 1.2 is a 1.25 GHz speed grade of release 1.1, at 800 ps in release
1.1's outline. Releases 1.0 to 1.3 stay as they are and are rebuilt and
signed off beside the fix. Release 1.1 differs from release 1.0 in one
behaviour: a commit that changes a slot's step restarts the slot,
as a new enable or bin does (block specification, section 14), made as an
ECO on the routed block of release 1.0, whose RTL, bench and layout scripts
stay as they were.

![Routed layout](doc/layout.png)

The picture shows the fixed block of release 1.4, 146.0 x 97.2 um, with the
cells shaded by unit and the supply and signal wires left out: the five
history register files in two columns around the MAC channel on the west
side, the FFT and its delay line in the south-east, the resampler, loops and
AGC under the north pins, and the ring and configuration registers along the
west edge (drawn by `flow/floorplan_picture.py`, `make floorplan_picture`).
The nets of the fix are mapped in `runs/fix_1_4.rst`, the cells of release
1.1's change in `runs/eco_1_1.rst`, and the grade and the compact block are
pictured in `runs/grade_1250.rst` and `runs/compact.rst`.

## Targets and results

The figures below come from the release run `release_1_4`
(`runs/fix_1_4.rst`, section 12): `make -j 2 THREADS=6 signoff` from a clean
checkout of commit `cb473e8` beside the locked limits, with empty home and
build folders, which rebuilt releases 1.0 to 1.3 and the fix to GDS and
signed off all five levels, with the project's own checks and the clock
report on every database, followed by `signoff run
signoff/chn_compact_eco.toml --release` on that build. The sign-off's
record check held each level's recorded figures (`runs/signoff.csv`: slack,
cells, areas, wire, power, rate) to those of the runs named in the records
(`signoff_fix` for the fix, `release_1_3` for release 1.1, the grade and the
compact block) and passed in all five, and the clock reports and own checks
of this run give the figures in the table. The RTL is the frozen one of commit `c28309d` with the
patch `eco/rtl.patch` in the last four, and the fix adds the patch
`eco/status/rtl.patch`. Figures that touch the register files rest on their
typical-only Liberty view and are estimates.

| Target | Limit | Release 1.1 | Grade (release 1.2) | Compact (release 1.3) | Fix (release 1.4) | Source |
|---|---|---|---|---|---|---|
| Core clock | 889 ps, 800 ps in the grade | 889 ps | 800 ps | 889 ps | 889 ps | locked limits |
| Setup at SS, 5% OCV, 27 ps uncertainty | >= 0 | +30.9 ps | +27.5 ps | +23.4 ps | +23.4 ps | sign-off slack |
| Hold at FF | >= 0 | +9.4 ps | +9.6 ps | +6.9 ps | +6.9 ps | sign-off slack |
| Die area | <= 16,958 um2, <= 14,300 um2 compact | 16,958 um2 | 16,958 um2 | 14,193 um2 | 14,193 um2 | sign-off goal |
| Ports and pin order of release 1.1 (and pins, outline in the grade; of release 1.3 for the fix) | unchanged | | 0 changes each | 0 changes each | 0 changes each, and in pins, outline, base layers and clock tree | sign-off `frozen` |
| Sustained input rate | >= 562 MS/s, >= 624 MS/s in the grade | 562.4 MS/s | 625 MS/s | 562.4 MS/s | 562.4 MS/s | bench, workload run |
| Clock insertion at SS | <= 350 ps | 255.5 ps (clk), 208.3 ps (ring_clk) | 254.9 ps (clk), 208.1 ps (ring_clk) | 242.3 ps (clk), 201.1 ps (ring_clk) | 242.3 ps (clk), 201.1 ps (ring_clk) | clock report |
| Clock skew, clk and ring_clk | <= 80 ps | 21.8 and 25.0 ps at SS, 19.3 and 19.6 ps at TT, 17.9 and 16.9 ps at FF | 17.8 and 24.0 ps at SS, 17.5 and 19.6 ps at TT, 17.8 and 17.1 ps at FF | 18.8 and 22.5 ps at SS, 17.3 and 19.6 ps at TT, 18.1 and 18.4 ps at FF | 18.8 and 22.5 ps at SS, 17.3 and 19.6 ps at TT, 18.1 and 18.4 ps at FF | clock report |
| West against east port registers | <= 40 ps | 6.8 ps at SS, 7.3 ps at TT, 8.0 ps at FF | 6.0 ps at SS, 5.6 ps at TT, 5.4 ps at FF | 4.2 ps at SS, 4.8 ps at TT, 4.9 ps at FF | 4.2 ps at SS, 4.8 ps at TT, 4.9 ps at FF | clock report |
| Port registers against the mean | <= 20 ps | 6.7 ps worst (north, FF) | 4.2 ps worst (east, SS) | 5.5 ps worst (east, SS) | 5.5 ps worst (east, SS) | clock report |
| SLVT share | <= 32% | 13.2% of 51,254 cells | 21.0% of 53,072 cells | 18.9% of 51,521 cells | 18.9% of 51,521 cells | own check `vt_mix` |
| Utilization at placement | 54%, 65% compact | 54.3% placed (release 1.0), 56.5% routed | 55.5% placed, 57.4% routed | 65.5% placed, 67.8% routed | 65.5% placed (release 1.3's placement), 67.8% routed | own check `utilization`, sign-off placement |
| Static IR drop per rail | <= 2% | 1.63% (VDD), 1.36% (VSS), estimates | 1.70% (VDD), 1.18% (VSS), estimates | 1.44% (VDD), 1.10% (VSS), estimates | 1.44% (VDD), 1.10% (VSS), estimates | sign-off ir |
| Signal layers | M1 to M6 | no signal on M7 or above | no signal on M7 or above | no signal on M7 or above | no signal on M7 or above | sign-off routing |
| M7 width taken by the supply columns under the M9 straps (the rest is free for the chip) | columns only | 15.776 of 159.408 um (9.9%) | 15.776 of 159.408 um (9.9%) | 14.688 of 146.016 um (10.1%) | 14.688 of 146.016 um (10.1%) | abstract report (runs `release_1_0`, `signoff_compact`), the grade's abstract equal to 1.1's and the fix's to 1.3's |
| Output pins with a gate before them | none | none of 144 | none of 144 | none of 144 | none of 144 | own check `port_registers` |
| East pins on the west partner's track | all | 117 of 117 | 117 of 117 | 117 of 117 | 117 of 117 | own check `pin_pairing` |
| Memory power taken for IR | >= 2 mW each | 6.05 mW lowest (estimate) | 6.71 mW lowest (estimate) | 6.05 mW lowest (estimate) | 6.05 mW lowest (estimate) | own check `memory_power` |
| Liberty views against the routed block | within 10 ps | 0 of 6,816 figures over, worst 0.54 ps | 0 of 6,816 figures over, worst 0.56 ps | 0 of 6,816 figures over, worst 0.48 ps | 0 of 6,816 figures over, worst 0.48 ps | own check `liberty_arcs` |
| Seam paths of four abutted instances | >= 0 | setup +567.5 ps at SS, hold +56.0 ps at FF | setup +479.9 ps at SS, hold +60.6 ps at FF, at 800 ps | setup +569.5 ps at SS, hold +54.5 ps at FF | setup +569.5 ps at SS, hold +54.5 ps at FF | own check `row_seams` |
| Endpoints a chip's timing session leaves untimed | clock-gate test pins only | 0 in `func`, 27 test pins in `shift` | 0 in `func`, 27 test pins in `shift` | 0 in `func`, 27 test pins in `shift` | 0 in `func`, 27 test pins in `shift` | own check `sdc_views` |
| Spare gate groups, share and reach | about 1%, within 15 um | | | 60 groups, 0.97% of the placed cells, 14.0 um | 59 groups whole, 3 cells of group 31 used, 16.2 um from a whole group | floorplan check |
| Abstract against release 1.1 (release 1.3 for the fix) | same pins, order, pairing, supply pins; the fix's identical | | identical file | same; outline and 261 pin positions differ | identical file | `make compact_lef_compare`, `make fix_lef_compare` |
| Cells added by the change of release 1.1 | <= 359, the synthesized cones | 359 | | | | sign-off goal on `frozen` |
| Cells moved or resized by that change | 0 | 0 (81 dead gates removed, listed) | | | | sign-off goal on `frozen` |
| Nets with changed wires by that change | <= 1,000 | 912 | | | | sign-off goal on `frozen` |
| Cells added, removed, moved or resized by the fix | 0 | | | | 0 each | sign-off goals on `frozen` |
| Nets routed again by the fix | <= 8, the nets whose connections change | | | | 8 | sign-off goal on `frozen` |
| Layers V4 to Pad against release 1.3 | unchanged | | | | 0 changes on each of the 12 | sign-off `frozen` |
| Planted faults of the fix caught by the bench | all | | | | 4 of 4 | sign-off `faults` |
| Cells (planned about 52,000) | | 44,822 synthesized, 51,254 routed | 46,162 synthesized, 53,072 routed | 44,822 synthesized, 51,521 routed | 44,992 synthesized, 51,521 routed | sign-off size, placement |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | sign-off mutants |
| Coverage | 90% | 98.3% lines, 95.9% branches | 98.3% lines, 95.9% branches | 98.3% lines, 95.9% branches | 98.3% lines, 95.9% branches | sign-off coverage |

Total power in the workload is 63.8 mW in release 1.1, of which the six
register files take 36.7 mW, 71.6 mW in the grade, of which they take
40.7 mW, and 64.2 mW in the compact block (estimates). Releases 1.1 and 1.2
are 159.408 x 106.380 um (16,958 um2) with a core of 156.816 x 104.220 um;
the compact block is 146.016 x 97.200 um (14,193 um2) with a core of
143.424 x 95.040 um.

## Releases

| Version | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | `d1f8540` | `release_1_0` | SIGNOFF PASS with `--release` (28 checks passed), nine own checks and the clock report passed |
| 1.1 | `865edae` | `release_1_1` | SIGNOFF PASS with `--release` (30 checks passed), release 1.0 rebuilt and passed in the same run, ten own checks and the clock report passed on both databases |
| 1.2 | `710391d` | `release_1_2` | SIGNOFF PASS with `--release` (30 checks passed, frozen 4 of 4, goals 2 of 2), releases 1.0 and 1.1 rebuilt and passed in the same run, ten own checks and the clock report passed on all three databases |
| 1.3 | `37c054a` | `release_1_3` | SIGNOFF PASS with `--release` (30 checks passed, frozen 2 of 2, goals 2 of 2), releases 1.0, 1.1 and 1.2 rebuilt and passed in the same run, ten own checks and the clock report passed on all four databases, and the compact block's floorplan check, equivalence proof and abstract comparison |
| 1.4 | `cb473e8` | `release_1_4` | SIGNOFF PASS with `--release` (31 checks passed, frozen 18 of 18, goals 7 of 7, faults 4 of 4, record 17 of 17), releases 1.0 to 1.3 rebuilt and passed in the same run, ten own checks and the clock report passed on all five databases, and the fix's floorplan check with the spares it uses and its abstract comparison |

Every `make signoff` builds and signs off all five levels, each in its own
folder. `make -j 2 THREADS=6 signoff` runs two levels side by side at six
threads each and took 69.4 minutes (4,165 s) in the release run of release 1.4, and 98.5
minutes for four levels in that of release 1.3.

| Release | Build | Folder | Sign-off |
|---|---|---|---|
| 1.0 | `make gds views` | `build/final`, `build/views` | `signoff run signoff/chn.toml` |
| 1.1 | `make patch_gds patch_views` | `build/eco/final`, `build/eco/views` | `signoff run signoff/chn_eco.toml` |
| 1.2, the grade | `make grade_gds grade_views` | `build/grade/final`, `build/grade/views` | `signoff run signoff/chn_1250.toml` |
| 1.3, the compact block | `make compact_gds compact_views` | `build/compact/final`, `build/compact/views` | `signoff run signoff/chn_compact.toml` |
| 1.4, the fix | `make fix_synth fix_gds fix_views` | `build/fix/final`, `build/fix/views` | `signoff run signoff/chn_compact_eco.toml` |

`rtl/`, `tb/`, `design.json` and the layout scripts of release 1.0 build
release 1.0 to the same DEF as before. Release 1.1 is that block with the
patches in `eco/`, the grade is release 1.1's copy synthesized and laid
out anew at 800 ps, the compact block is release 1.1's netlist laid out
anew in the smaller outline with spare gates, each with the settings of its
configuration (`flow/settings.tcl`, section Configurations, `flow/grade.mk`
and `flow/compact.mk`), and the fix is the compact block's routed database
with three spare cells wired in by the stage of `flow/fix.mk`, from the copy
that takes the patches in `eco/` and then those in `eco/status/`. A
checkout of commit `d1f8540` or `865edae` gives release 1.0 or 1.1 with the
documents of that release.

## Status

All five levels are signed off at the figures above. In the release run
`release_1_4` the whole sign-offs of `chn`, `chn-eco`, `chn_1250`,
`chn_compact` and `chn_compact-eco` ended in SIGNOFF PASS with the record
check passing in each, `signoff run signoff/chn_compact_eco.toml --release`
passed as well, and the ten own checks and the clock report at SS, TT and FF
passed on every database. The fix's sign-off holds its ports, pins, pin
order, outline, base layers, clock tree and every layer from V4 up to the
routed block of release 1.3, counts 0 cells added, removed, moved or resized
and 8 nets routed again, proves the fixed layout against the synthesis of
the twice-patched copy, and sees the bench fail on each of four planted
faults. Its floorplan check lists the three spares in use and the 59 groups
left whole, and its abstract is release 1.3's byte for byte. Releases 1.0 to
1.3 were rebuilt to the same DEFs as in their release runs, byte for byte.
The lock check compared the clean checkout with the locked folder beside it
and passed in all five. Commits after `cb473e8` change documents, records,
the DRC seed lists and the model's loop study only. No sign-off ran on them,
and CI passed on `2d5af88`.

The fix (`runs/fix_1_4.rst`): `eco/status/rtl.patch` puts the commit
pending state, the request or the synchronized acknowledgement that already
refuses writes, on bit 1 of `STATUS`. The stage `make fix_layout` finds the
four nets it changes by name and checks their register fan-in, takes the
nearest free NOR2, inverter and AOI21 by query (all three of group 31, 5.4
to 8.7 um from their drivers), leaves the group's other cells tied, and
routes the eight nets
whose connections change in a scratch block that holds every other net as
special wiring, on M1 to M3, without a router violation. Setup on the
changed ring paths stays above 8.98 ns of 10 ns at SS and hold above 59.6 ps
at FF, and the block's worst slacks are release 1.3's. The bench of release
1.4 (`eco/status/bench.patch`) reads `STATUS` in traffic, right after
`COMMIT` writes, while polling, across each reset and in the first cycle
after each, and holds each read and the next write's outcome to the model.
A review of the change found four faults, all in the text
(`doc/design_review.rst`, review of release 1.4); it ran after a first
trial routing of the fix in the working build, not before it, and before the
sign-off.

The compact block closed at the first placed floorplan, with every fence
filled to 73% or 74% net of its keep-outs, the memory grid's M5 stripes at
twice release 1.1's density, and the worst setup paths all logic depth in
the arithmetic (`runs/compact.rst`). The grade closed through synthesis at
800 ps and the layout's repair, which moved the critical arithmetic cones to
SLVT (`runs/grade_1250.rst`).

Closed: every check of the sign-off command in both modes, for `chn`,
`chn-eco`, `chn_1250`, `chn_compact` and `chn_compact-eco`, the ten own
checks and the clock report on all five databases, and every DRC window that
the fix touched (3 of 3, `make fix_drc`), and every DRC window of the
compact block (150 of 150, after screening 173 further seeds, record of
release 1.4, section 10). Open: no check fails. `signoff/pending` lists the
project's own item: one of the grade's 176 DRC windows, on its west edge,
that no draw has judged yet after 33 draws and 287 screened seeds, every
draw passing. All 115 windows that the release 1.1 change touched are
judged (the record of release 1.1 counted 116, with one window that a
misread patch offset had added). The locked limits give
the planned size as 104,000 cells, which their comment calls a ceiling for
synthesis settings, twice the requirements' plan of about 52,000. The size
check allows 1.5 times that setting, so it does not hold the block near its
plan; the blocks have 44,822, 46,162 and 44,992 cells synthesized and
51,254, 53,072 and 51,521 routed, within 1.5 x 52,000 either way.

The change of release 1.1: `eco/rtl.patch` adds the step to the restart comparison of the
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
In the fix, group 31 is spent in part, so the farthest point of the core
lies 16.2 um from a whole group, beyond the 15 um reach planned for a fresh
block; the floorplan check reports it for a block that uses spares and does
not fail on it. The fix's GDS rule repeats the merge's command line of
release 1.1's rule instead of sharing one macro with it.

## What went unchecked

- DRC was judged on 36 of the die's 176 windows (150 in the compact block)
  in each sign-off run. Further draws of release 1.1's change, of the grade
  and of the compact block, and the windows they left, are in
  `runs/eco_1_1.rst` (section 7), `runs/grade_1250.rst` (section 7),
  `runs/compact.rst`, `runs/fix_1_4.rst` (sections 9 and 10) and
  `signoff/pending`.
  The fix's three changed windows are judged; 72 of its 150 windows, all
  unchanged from release 1.3 and judged there, were not reached by its
  three draws. One window of the grade is not judged. Some
  34,000 to 37,000 markers a run, in 13 to 15 rules that stock blocks break
  too, were not judged.
- LVS traced the GDS's metal and vias to the cells' pins, since the kit has
  no LVS deck, and extracted no device. The register files have no layout in
  the kit, so they are empty cells in the GDS, taken as their LEF pins.
- The register files have a typical-only Liberty view, so the timing of
  paths through them, the power (36.7 of 63.8 mW in release 1.1, 40.7 of
  71.6 mW in the grade), the IR drop, the memory power check and the
  Liberty arcs through them are estimates.
- The grade's drop was compared over memory grids with an estimate of the
  grid and memories alone, and signed off only on the grid it took. Release
  1.1's netlist was laid out at 800 ps up to the tree's repair, not routed.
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
- The fix's eight nets were routed in a scratch block that holds every
  other net as special wiring, which the router spaces by the LEF's rules.
  The sign-off's routing check holds the clock nets' non-default rule to
  the LEF's spacing, not to the rule's wider one; a one-off measurement on
  the fixed DEF, not kept as a check, found no wire of a net with that rule
  within 0.74 um of the fix's wires on M1 to M3 (the rule asks 0.036 um),
  vias left out. The fix's review ran after a first trial routing, not
  before the fix was routed.
- The lock flag's error rates come from the model alone, for slots started
  by an enable or a bin change; a restart by a step change starts the slot
  alike, but was not run in the lock-flag study.
- The timing loop's scope (64- and 256-QAM with root-raised-cosine pulses,
  up to a lane at full scale) rests on the model alone (`runs/loop_lone.rst`).
  A strong channel alone on the lane was held up to 0.129 symbol off centre
  in 1,000 model runs a raster, and QPSK with raised-cosine pulses can slip.
  The integration notes exclude such signals. Their offset bounds lie about
  four standard deviations above the runs' mean; no limit is proven.
- The commit case of the test vectors is release 1.0's. Under release 1.1 its
  lock status depends on the boundary, so the bench of release 1.1 holds the
  slot whose step changes to the rules of a restart instead of to a list.

## Using the repository

The test command is `make check`, which CI runs through `.ci/run`: the design,
bench, coverage and mutant checks, every bench run again in the simulator with
the RTL assertions in force, the model's rebuild of the coefficient package
and the test cases, the flow through detailed placement with the scan chains
stitched, the equivalence proof of that netlist against the RTL, the early
sign-off on the placed layout, the floorplan check, the design, bench,
coverage and mutant checks of the patched copy, the lock, design and bench
checks of the grade at 800 ps, the compact block through detailed
placement with its floorplan check and the equivalence proof of its placed
netlist, and the lock, design and bench checks of the fix's twice-patched
copy, whose bench holds the commit pending flag to the model. `make signoff`
rebuilds everything from a clean checkout to GDS and
the hand-off views of release 1.0, applies the change and builds the views of
release 1.1, builds the grade and the compact block with their views, makes
the fix on the compact block's routed database with its views, then
runs for each level the whole sign-off, the project's own checks and the
clock report at SS, TT and FF (`make own_checks`, `make clock_report` and
their `patch_`, `grade_`, `compact_` and `fix_` forms), for the compact block
also its floorplan check, `make compact_eq` and `make compact_lef_compare`,
and for the fix its floorplan check with the spares it uses and `make
fix_lef_compare`. Each level runs as its own target (`signoff_chn`,
`signoff_chn-eco`, `signoff_chn_1250`, `signoff_chn_compact`,
`signoff_chn_compact-eco`), so `make -j 2` runs two side by side, and the
last lines name each level's verdict. `make patch_drc`, `make grade_drc`,
`make compact_drc` and `make fix_drc` draw further DRC windows and report
those that no draw has judged, `make grade_paths` and `make compact_paths`
class the worst setup paths at a stage, `make fix_paths` times the fix's
nets before and after, `make fix_picture` maps them, and `make
floorplan_picture` draws the picture above. The views, their files and their
targets are listed in the integration notes (`doc/integration.rst`, section
8).

The sign-off command `signoff` must be installed on the machine. The tools of
synthesis, layout, simulation and equivalence, their versions and the step
each runs are listed in [tools/README.rst](tools/README.rst).

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, integration notes, review findings |
| `rtl/`, `macros/` | RTL, one module per file, and the register-file models |
| `model/`, `tests/` | Bit-exact model, prototype generator, vectors, scan and reset runs |
| `tb/`, `eco/` | Self-checking testbench of release 1.0, eleven runs, the patches of release 1.1 to the RTL and bench, and those of release 1.4 with its planted faults (`eco/status/`) |
| `constraints/` | SDC of the `func` and `shift` modes, and of each at the grade's period |
| `flow/`, `scripts/` | Layout stages, views and the project's own checks |
| `signoff/`, `runs/` | Sign-off configuration, open items, run table and records |
