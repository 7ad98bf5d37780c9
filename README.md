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

The picture shows the routed block of run `route_ports`, 159.4 x 106.4 um: the five history
register files in two facing columns around the MAC channel on the west side,
the FFT delay line in the south-east and the back end under the north pins
(written by `flow/route_picture.tcl`, `make route_picture`).

## Targets and results

The figures below come from the whole sign-off run `signoff_ports`
(`runs/route_ports.rst`), the clock report and the project's own checks on
the same database, built from commit `c28309d`, whose RTL is the frozen one.
Figures that touch the register files rest on their typical-only Liberty and
are estimates.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup at SS, 5% OCV, 27 ps uncertainty | >= 0 | +27.6 ps | sign-off slack |
| Hold at FF | >= 0 | +9.6 ps | sign-off slack |
| Sustained input rate | >= 562 MS/s | 562.4 MS/s | bench, workload run |
| Clock insertion at SS | <= 350 ps | 253.4 ps (clk), 245.3 ps (ring_clk) | clock report |
| Clock skew | <= 80 ps | 24.1 ps at SS, 22.0 ps at FF | clock report |
| West against east port registers | <= 40 ps | 4.2 ps at SS, 6.4 ps at FF | clock report |
| Port registers against the mean | <= 20 ps | 8.0 ps worst (north, SS) | clock report |
| SLVT share | <= 32% | 14.0% of 51,056 cells | own check `vt_mix` |
| Utilization at RTL freeze | 54% | 54.2% placed, 56.6% routed | own check `utilization`, sign-off placement |
| Static IR drop per rail | <= 2% | 1.63% (estimate) | sign-off ir |
| Signal layers | M1 to M6 | no signal on M7 or above | sign-off routing |
| East pins on the west partner's track | all | 117 of 117 | own check `pin_pairing` |
| Memory power taken for IR | >= 2 mW each | 6.05 mW lowest (estimate) | own check `memory_power` |
| Liberty views against the routed block | within 10 ps | 0 of 6,816 figures over, worst 0.61 ps | own check `liberty_arcs` |
| Seam paths of four abutted instances | >= 0 | setup +533 ps at SS, hold +59 ps at FF | own check `row_seams` |
| Cells (planned about 52,000) | | 44,534 synthesized, 51,056 routed | sign-off size, placement |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | sign-off mutants |
| Coverage | 90% | 98.3% lines, 95.9% branches | sign-off coverage |

Total power in the workload is 64.2 mW, of which the six register files take
36.7 mW (estimate). The die is 159.408 x 106.380 um (16,958 um2) and the core
156.816 x 104.220 um (16,343 um2).

## Status

The block is signed off at the figures above. The whole sign-off run in both
modes, made with `--record` so that it wrote `runs/signoff.csv`, ended in
SIGNOFF PASS, and all eight of the project's own checks passed on the same
database (Vt mix, utilization, pin pairing, memory power, Liberty arcs, row
seams, scan shift and the four-state reset simulation). A `make signoff` from
a clean checkout of commit `f16c1cf`, with an empty home folder, rebuilt the
block and repeated every figure exactly: SIGNOFF PASS with the record check
matching `runs/signoff.csv`, and all eight own checks passed (23 minutes at 8
threads).

Closed: every check of the sign-off command in both modes, and all eight own
checks. Open: nothing fails, and `signoff/pending` lists no failing item. It
keeps one note: the locked limits give the planned size as 104,000 cells,
twice the requirements' plan of about 52,000, which the block meets either
way.

The Liberty views are written by the layout tool's timing-model writer, which
leaves out the common-tree credit in the clock pins' pulse width. Those two
tables are filled from the block's own pulse width checks
(`flow/views_liberty.tcl`), and every other arc is the writer's own.

The RTL was first frozen at commit `a6084b9`. A second review of the plan
found four cases that needed RTL changes (ring packet framing, the commit
wait limit, the engine restart on a lane change, synchronized reset
assertion; see the review table in `doc/design_review.rst` and
`runs/route_review.rst`), so the freeze was lifted for them. An audit of the
output pins then found an inverter between every output register and its pin,
which the registers' inverted storage removed (`runs/route_ports.rst`). The
RTL is frozen again at commit `c28309d`. Later changes to the RTL go through
an ECO as the requirements describe.

Noticed and left as they are: four mutants survive, one that changes only a
clock gate's opening and three that no input within the specification's
reset rules can show (reasoned in `runs/route_review.rst`). Placement repair
drives the five `out_chan` pins through an inverter pair. Most hold buffers
sit on scan paths between neighbouring flops. The lock flag is not reliable
with all 64 bins loaded. In the ring node the data word's test of the valid
history is redundant with the header flag, and the back-end units take the
engine reset on ports still named `rst_core`; both were left so as not to
reopen the frozen RTL.

## Using the repository

The test command is `make check`, which CI runs through `.ci/run`: the design,
bench, coverage and mutant checks, every bench run again in the simulator with
the RTL assertions in force, the flow through detailed placement with the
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
| `tb/` | Self-checking testbench, eleven runs |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/`, `scripts/` | Layout stages, views and the project's own checks |
| `signoff/`, `runs/` | Sign-off configuration, open items, run table and records |
