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

The picture shows the routed block of run `route_closure`, 159.4 x 106.4 um: the five history
register files in two facing columns around the MAC channel on the west side,
the FFT delay line in the south-east and the back end under the north pins
(written by `flow/route_picture.tcl`, `make route_picture`).

## Targets and results

The figures below come from the whole sign-off run `signoff_closure`
(`runs/route_closure.rst`), the clock report and the project's own checks on
the same database, built from commit `7be9a3a`. Its RTL is the frozen one of
commit `c28309d`.
Figures that touch the register files rest on their typical-only Liberty and
are estimates.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup at SS, 5% OCV, 27 ps uncertainty | >= 0 | +30.5 ps | sign-off slack |
| Hold at FF | >= 0 | +9.6 ps | sign-off slack |
| Die area at RTL freeze | <= 16,958 um2 | 16,958 um2 | sign-off goal |
| Sustained input rate | >= 562 MS/s | 562.4 MS/s | bench, workload run |
| Clock insertion at SS | <= 350 ps | 254.5 ps (clk), 207.8 ps (ring_clk) | clock report |
| Clock skew | <= 80 ps | 20.8 ps (clk) and 24.6 ps (ring_clk) at SS, 17.7 and 16.7 ps at FF | clock report |
| West against east port registers | <= 40 ps | 6.6 ps at SS, 7.9 ps at FF | clock report |
| Port registers against the mean | <= 20 ps | 6.8 ps worst (north, FF) | clock report |
| SLVT share | <= 32% | 13.3% of 50,966 cells | own check `vt_mix` |
| Utilization at RTL freeze | 54% | 54.3% placed, 56.4% routed | own check `utilization`, sign-off placement |
| Static IR drop per rail | <= 2% | 1.63% (estimate) | sign-off ir |
| Signal layers | M1 to M6 | no signal on M7 or above | sign-off routing |
| Output pins with a gate before them | none | none of 144 | own check `port_registers` |
| East pins on the west partner's track | all | 117 of 117 | own check `pin_pairing` |
| Memory power taken for IR | >= 2 mW each | 6.05 mW lowest (estimate) | own check `memory_power` |
| Liberty views against the routed block | within 10 ps | 0 of 6,816 figures over, worst 0.54 ps | own check `liberty_arcs` |
| Seam paths of four abutted instances | >= 0 | setup +567 ps at SS, hold +56 ps at FF | own check `row_seams` |
| Cells (planned about 52,000) | | 44,534 synthesized, 50,966 routed | sign-off size, placement |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | sign-off mutants |
| Coverage | 90% | 98.3% lines, 95.9% branches | sign-off coverage |

Total power in the workload is 63.7 mW, of which the six register files take
36.7 mW (estimate). The die is 159.408 x 106.380 um (16,958 um2) and the core
156.816 x 104.220 um (16,343 um2).

## Status

The block is signed off at the figures above, under the frozen outline that
the locked limits now hold as a goal (die area at most 16,958 um2). The whole
sign-off run in both modes, made with `--record` so that it wrote
`runs/signoff.csv`, ended in SIGNOFF PASS, and all nine of the project's own
checks passed on the same database (Vt mix, utilization, pin pairing, port
registers, memory power, Liberty arcs, row seams, scan shift and the
four-state reset simulation). A `make signoff` from a clean checkout of
commit `39b842a`, with an empty home folder, rebuilt the block and repeated
every figure exactly, with the record check matching `runs/signoff.csv` (29
minutes at 8 threads).

Closed: every check of the sign-off command in both modes, and all nine own
checks. Open: nothing fails, and `signoff/pending` lists no item. The locked
limits give the planned size as 104,000 cells, which their comment calls a
ceiling for synthesis settings, twice the requirements' plan of about
52,000. The size check allows 1.5 times that setting, so it does not hold
the block near its plan; the block has 44,534 logic cells synthesized and
50,966 routed, within 1.5 x 52,000 either way.

The Liberty views are written by the layout tool's timing-model writer, one
corner a session, which leaves out the common-tree credit in the clock pins'
pulse width. Those two tables are filled from the block's own pulse width
checks (`flow/views_liberty.tcl`), and every other arc is the writer's own.

The RTL was first frozen at commit `a6084b9`. A second review of the plan
found four cases that needed RTL changes (ring packet framing, the commit
wait limit, the engine restart on a lane change, synchronized reset
assertion; see the review table in `doc/design_review.rst` and
`runs/route_review.rst`), so the freeze was lifted for them. An audit of the
output pins then found an inverter between every output register and its pin,
which the registers' inverted storage removed (`runs/route_ports.rst`). The
RTL is frozen again at commit `c28309d`. Later changes to the RTL go through
an ECO as the requirements describe.

The last placement repair gates, an inverter pair on the five `out_chan`
pins, came from their registers standing 37 um below the pins. The north port
registers now sit under their pins and the output nets are kept from repair,
so every output register drives its pin through its port buffer alone. The
117 west inputs keep hold buffers behind their port buffer (420 in all),
since their zero minimum input delay needs about 43 ps at FF between pin and
flop (`runs/route_closure.rst`).

The specification now gives the engine schedule to the cycle (section 5.4),
with slot `s` of a sweep on the north pins 12 + `s` cycles after its frame
boundary, and the bench checks every output of every run against it. The lock
flag's errors are measured in the model (`runs/lock_flag.rst`), and the
integration notes give firmware the figures and a rule for reading it.

Noticed and left as they are: four mutants survive, one that changes only a
clock gate's opening and three that no input within the specification's
reset rules can show (reasoned in `runs/route_review.rst`; the slot select
of `nco` was tried again with resets inside a sweep, `runs/route_closure.rst`). The lock flag is
advisory in a fully loaded band (a single read is wrong about 7% of the time
each way on the 8 MHz raster). In the ring node the data word's test of the
valid history is redundant with the header flag, and the back-end units take
the engine reset on ports still named `rst_core`; both were left so as not to
reopen the frozen RTL.

## Using the repository

The test command is `make check`, which CI runs through `.ci/run`: the design,
bench, coverage and mutant checks, every bench run again in the simulator with
the RTL assertions in force, the model's rebuild of the coefficient package
and the test cases, the flow through detailed placement with the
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
