# Bonnethead-CHN

Bonnethead-CHN is the fine SC-QAM channelizer of a DOCSIS 4.0 cable modem
chip, hardened as one ASAP7 macro (level and top module `chn`) and arrayed four
times in a row. Each instance takes one complex sub-band from the 100-bit row
bus, forwards the bus to its east neighbour two cycles later, and delivers up
to eight channels at two samples per symbol on its north edge. Inside, a
64-branch polyphase filter bank with 10 taps per branch feeds a streaming
64-point FFT, a bin selector passes eight bins to one time-shared cubic Farrow
resampler, and each channel has its own Gardner timing loop and AGC. The core
runs at 889 ps (1.125 GHz); configuration comes over a register ring at 10 ns.

![Routed layout](doc/layout.png)

The picture shows the routed block of run `route_freeze`, 159.4 x 106.4 um: the five history
register files in two facing columns around the MAC channel on the west side,
the FFT delay line in the south-east and the back end under the north pins
(written by `flow/route_picture.tcl`, `make route_picture`).

## Targets and results

The figures below come from the whole sign-off run `signoff_freeze`
(`runs/route_freeze.rst`), the clock report and the project's own checks on
the same database, built from commit `a6084b9`, whose RTL is the frozen one.
Figures that touch the register files rest on their typical-only Liberty and
are estimates.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup at SS, 5% OCV, 27 ps uncertainty | >= 0 | +24.5 ps (shift mode +480 ps) | sign-off slack |
| Hold at FF (and SS) | >= 0 | +9.1 ps (+30.0 ps) | sign-off slack |
| Sustained input rate | >= 562 MS/s | 562.4 MS/s | bench, workload run |
| Clock insertion at SS | <= 350 ps | 255.9 ps (clk), 218.8 ps (ring_clk) | clock report |
| Clock skew | <= 80 ps | 16.7 ps at SS, 24.0 ps in sign-off | clock report, sign-off clocks |
| West against east port registers | <= 40 ps | 8.4 ps at SS, 4.7 ps at FF | clock report |
| Port registers against the mean | <= 20 ps | 9.7 ps worst (north, SS) | clock report |
| SLVT share | <= 32% | 13.9% of 51,786 cells | own check `vt_mix` |
| Utilization at RTL freeze | 54% | 54.0% placed, 56.4% routed | own check, sign-off placement |
| Static IR drop per rail | <= 2% | 1.59% (estimate) | sign-off ir |
| Signal layers | M1 to M6 | no signal on M7 or above | sign-off routing |
| East pins on the west partner's track | all | 117 of 117 | own check `pin_pairing` |
| Memory power taken for IR | >= 2 mW each | 6.08 mW lowest (estimate) | own check `memory_power` |
| Liberty views against the routed block | within 10 ps | 30 of 6,804 figures over, worst 225 ps | own check `liberty_arcs` (open) |
| Seam paths of four abutted instances | >= 0 | setup +561 ps at SS, hold +63 ps at FF | own check `row_seams` |
| Cells (planned about 52,000) | | 44,955 synthesized, 51,786 placed | sign-off size, placement |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | sign-off mutants |
| Coverage | 90% | 98.3% lines, 95.9% branches | sign-off coverage |

Total power in the workload is 63.9 mW, of which the six register files take
36.9 mW (estimate). The die is 159.408 x 106.380 um (16,958 um2) and the core
156.816 x 104.220 um (16,343 um2).

## Status

The block is not signed off. The sign-off command passed every check in both
modes: the whole run on the frozen RTL, made with `--record` so that it wrote
`runs/signoff.csv`, ended in SIGNOFF PASS. One of the project's own checks is
open and stands in `signoff/pending`: the Liberty views miss the block's own
timing on the recovery arcs of `rst_n` and `ring_rst_n` (up to 225 ps
optimistic) and on the pulse width of `clk` (up to 23.9 ps pessimistic),
while the period, setup, hold, clock-to-output and clock-tree arcs are within
0.7 ps.

Closed: function (bench, gate simulation, coverage, mutants), equivalence and
RTL comparison, crossings, setup and hold in both modes at SS, TT and FF,
clocks, electrical rules, placement, routing, grid, power, IR drop, DRC and
LVS as the command judges them for ASAP7, and seven of the eight own checks.
Open: the Liberty views against the routed block.

The RTL is frozen at commit `a6084b9`. Later changes to the RTL go through an
ECO as the requirements describe.

## Using the repository

The test command is `make check`, which CI runs through `.ci/run`: the design,
bench, coverage and mutant checks, the flow through detailed placement with the
scan chains stitched, the equivalence proof of that netlist against the RTL,
the early sign-off on the placed layout and the floorplan check. `make signoff`
rebuilds everything from a clean checkout to GDS and the hand-off views, runs
the whole sign-off and then the project's own checks (`make own_checks`).

The sign-off command `signoff` must be installed on the machine. The tools of
synthesis, layout, simulation and equivalence, their versions and the step
each runs are listed in [tools/README.rst](tools/README.rst).

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, integration notes, review findings |
| `rtl/`, `macros/` | RTL, one module per file, and the register-file models |
| `model/`, `tests/` | Bit-exact model, prototype generator, vectors, scan and reset runs |
| `tb/` | Self-checking testbench, nine runs |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/`, `scripts/` | Layout stages, views and the project's own checks |
| `signoff/`, `runs/` | Sign-off configuration, open items, run table and records |
