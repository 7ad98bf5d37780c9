..
   ============================================================================
   compact.rst: compact block of release 1.1 with spare gates
   ============================================================================

###########################
Release 1.3: Compact Block
###########################

1 Target
========

The compact block is release 1.1 laid out anew in at most 14,300 um2, in the
same 1.5:1 rectangle, for a chip whose row of four must be shorter. Its
locked limits (``chn_compact``) repeat those of ``chn``, 889 ps in ``func``
with the same uncertainty, port budgets, drop, layers and cell ceiling, with
the goals ``bench_input_msps`` >= 562 and ``die_area_um2`` <= 14,300. Release
1.1 fills 54.3% of its core at placement, so the compact block must fill
about 65%. It also carries spare gates, about 1% of the standard-cell area,
for later fixes in the metal layers alone.

The netlist is release 1.1's, the one that the patched synthesis gives
(``build/eco/synth/chn.v``, 44,828 cells), laid out by the released stage
scripts in ``build/compact`` with the settings of configuration
``chn_compact`` (``flow/settings.tcl``) and one new stage, the spare gates.
The plan is section 13 of the block specification, reviewed before the first
placement (review table C1 to C5).

2 Outline
=========

The floorplan stage sizes the die as for release 1.0, with a target of 65%
after placement less one point for repair, and counts the spare gates as 1%
of the standard cells. The floorplan of release 1.1's netlist gave the
figures below (``build/compact/layout/reports/floorplan.rpt``).

.. code-block:: text

   Die                         146.016 x 97.200 um
   Core                        143.424 x 95.040 um
   Cell area with scan          7259.2 um2
   Spare gate share               72.6 um2
   Tap cells                      82.1 um2 in 2816 cells
   Macro area                   1272.5 um2
   Expected utilization           63.7 %

The die is 14,192.8 um2, 1.502 times as wide as it is tall. The next smaller
step, 145.152 x 96.660 um, would have held 64.5%. Placement and repair then
filled 65.5% of the core (own check ``utilization``), and routing 67.8%.

3 Floorplans
============

The regions keep the released order (specification, sections 8.2 and 13.2).
Two floorplans were set up, and the second was routed and kept.

The first, as the plan first stood, sized the channel with its halos and
hold strips over the full core height and took densities of 0.74 in the
channel and 0.76 in the back end. The review (C1) showed that the placer
fills a fence net of its keep-outs, so that the FFT fence held 1,645 um2 of
cells at 79%, above the placement density of 0.78, while the channel was in
truth filled to 66%. The second sizes the channel from its free area,
34.3 um instead of 37.4 um, and gives the back end the 3.1 um and a density
of 0.73. The floorplan report now gives each fence's fill net of its
keep-outs. Both were placed and globally routed, the first after the second
had been kept, from a copy of the stage scripts whose compact settings had
``channel_free_area 0`` and ``back_end_density 0.76``. The table gives
their figures at placement and at global route, with ideal clocks, and the
drop estimate of the flow's own grid analysis at placement.

======================================  ==================  ==================
Figure                                  First plan          Kept floorplan
======================================  ==================  ==================
Net fill: channel, FFT, back end        66.0, 78.8, 75.8%   74.1, 73.8, 72.9%
Placer on the FFT fence                 GPL-0302, 79.4%     no warning
                                        above 0.78
Setup at SS, placement (TNS)            +53.7 ps (0)        +32.4 ps (0)
Setup at SS, global route (TNS)         +48.6 ps (0)        +29.4 ps (0)
Cells at placement                      47,987              47,911
SLVT at placement                       21.8%               16.0%
Utilization at placement                66%                 65.5%
Global route, over adjusted capacity    77 tracks on 74     104 tracks on 103
                                        edges               edges
Tightest area                           108% at (31.9,      117% at (17.1,
                                        77.5), 0.7% of the  49.0), 2.0% of the
                                        die over 100%       die over 100%
Drop estimate, VDD / VSS                1.44% / 2.24%       1.73% / 1.82%
======================================  ==================  ==================

Neither routed globally with real overflow: every edge over the adjusted
capacity still had free tracks. The first plan's slack came with 5.8 points
more SLVT, which repair spent on its crowded FFT fence, and with the placer's
warning that the fence could not be spread to the target density. The kept
floorplan fills its three large fences alike, leaves 13 points of SLVT under
the limit of 32% after routing, and met every target at sign-off, so the first
plan was not routed. After the tree the kept floorplan had +19.7 ps of setup
slack at SS and +7.8 ps of hold slack at FF.

The flow's drop estimate takes the SS supply and its own sources, and read
1.1 points above the sign-off for release 1.0 on ``VDD``; it served only to
compare floorplans. The congestion map shows the memories as the only hot spots, and
the density map an even fill of the channel and of the FFT and back end.
The tightest area lies at the west edge of the west bank column, where the
row bus and the ring climb from the west strip to M5 and M6 to cross it.

.. image:: compact_density.png
   :width: 48%

.. image:: compact_congestion.png
   :width: 48%

The 200 worst setup endpoints at SS (``make compact_paths``) are all logic
depth, as in the grade, and no port, register-file or clock-gate path comes
near them.

.. code-block:: text

   place_detail, placement parasitics, ideal clocks
   unit           cause                  paths  worst_ps  cells  lvt_%  adder_%  wire_%  skew_ps
   u_mac          logic depth               63      32.4   22.4   13.4     55.5     0.5      0.0
   u_fft          logic depth               79      36.7   24.0   21.3     21.6     0.5      0.0
   u_farrow       logic depth               42      42.3   23.2   22.7     38.6     0.4      0.0
   u_loop         logic depth               12      42.3   26.5    1.3     11.8     0.4      0.0
   u_agc          logic depth                4      51.1   23.2   33.7     31.5     0.9      0.0

   worst path of each other class, cts_repair
   clock gate enable         90.3  u_hist/eng_adv$_SDFF_PP0_ -> u_regs/u_active_gate/u_icg
   output port              127.4  u_fft/u_s4/line[1][11]$_DFF_P_ -> scan_out[7]
   input port               260.3  scan_in[5] -> u_fft/u_t1/prod_rr[16]$_DFF_P_
   register file input      474.5  u_hist/mem_write_odd$_DFF_P_ -> u_hist/g_bank[2].u_ram/u_mem
   register file output     561.3  u_hist/g_bank[4].u_ram/u_mem -> u_hist/capture_data[8][18]$_DFF_P_

The goal of 14,300 um2 was met by the first floorplan that was placed, so no
larger outline was tried.

4 Spare Gates
=============

The stage ``flow/spare_gates.tcl`` runs after the chains are stitched. With
7,288.5 um2 of standard cells it placed 60 groups of 11 cells (1.210 um2
each, 72.6 um2, 1.00%) at the centres of a 10 x 6 grid of 14.34 x 15.84 um,
whose corners lie 10.68 um from a centre. Twelve centres moved off a memory,
its halo or its hold strip (specification, section 13.6). Every spare cell
and tie net is marked don't-touch. The floorplan check found 60 complete
groups with every input tied and every output free, 0.97% of the placed
cells, and every point of the core within 14.0 um of a group's centre.

The check was seen to fail three times on bad inputs:

.. code-block:: text

   spare flops with their clock pins open (a first stage skipped clock pins)
   FAIL  spare_gates  60 groups, 72.6 um2, 1.00 % of the cells, farthest point 14.6 um, reach 15 um
                      spare_00_dffhqnx1/CLK is not on clk, spare_01_dffhqnx1/CLK is not on clk, ...
   group 27 removed from the placed compact block
   FAIL  spare_gates  59 groups, 71.4 um2, 0.95 % of the cells, farthest point 14.0 um, reach 15 um
                      59 complete groups against 10 x 6 planned
   groups 4, 14, 24, 34, 44 and 54 removed
   FAIL  spare_gates  54 groups, 65.3 um2, 0.87 % of the cells, farthest point 16.3 um, reach 15 um
                      54 complete groups against 10 x 6 planned, a point 16.3 um from the nearest group

The flops are a matter of the clock tree builder. Builders are known to stop
on a register that may not be touched. The one used here did not: a trial
build on a placed block with 60 spare flops, marked don't-touch, hung every
one of them on a leaf net of the balanced tree, exactly as a second build
with the flops left free did (8,485 sinks on ``clk`` in both). The flops
therefore keep their mark, and the clock tree stage is the released one.

What the checks say of the spare gates:

* Equivalence: the sign-off proved 144 of 144 outputs and 8,852 register
  next states equal to the synthesized netlist, which has no spare cell, so
  the spare flops are outside its comparison and no compared point depends on
  them. The project's own proof of the placed netlist against release 1.1's
  RTL (``make compact_eq``) ended EQUIVALENT with 2,633 candidate instances
  dropped as reaching no output or register.
* LVS: 0 opens over 56,355 nets and 0 shorts, the 60 tie nets among them.
* Power: the 660 spare cells draw 0.083 mW of the 64.18 mW in the workload,
  all but 0.6 uW of it in the flops' clock pins.
* Scan: the floorplan check lists 8,839 flops on the nine chains and the 60
  spare flops apart, and the own check ``scan_shift`` shifted through all
  nine chains (8,839 flops, 2,933 bits checked).

5 What Failed on the Way
========================

* The first spare stage left every spare flop's clock pin open, since its
  loop took signal pins only and a flop's clock pin is a clock pin to the
  database. The floorplan check had the same gap. Both now take clock pins,
  and the check failed on that database as shown above.
* A ``return`` at the top of the spare stage, for configurations that plan
  no group, stopped the router with an error when releases 1.0 and 1.2 were
  rebuilt. The stage now ends with ``exit`` there.
* The first whole sign-off stopped in its netlist reader: each group's tie
  cell and tie net were both named ``spare_NN_tie``, which a Verilog netlist
  cannot hold. The net is now ``spare_NN_low``.

  .. code-block:: text

     ERROR crossings    0 of 1 items passed, 31 s
       error run: yosys exited with 1: .../layout/final.v:66771: ERROR: Cannot add
       cell `\spare_00_tie' because a signal with the same name was already created

* A view build started beside that sign-off found the spare stage changed and
  rebuilt the block under it. The run was stopped and started again on the
  rebuilt block, whose DEF was byte for byte the one before.

6 Sign-off
==========

``signoff/chn_compact.toml`` includes the locked limits of ``chn_compact``,
takes release 1.1's patched copy as its design and synthesized netlist, and
repeats every other setting of ``chn.toml``. Its frozen table starts from the
routed DEF of release 1.1 and keeps ports and pin order. The outline and pin
shapes change by design, so they are not held. The whole sign-off with
``--record`` (run ``signoff_compact``, 8 threads, 28 minutes) ended in
SIGNOFF PASS, 29 checks passed, and wrote the record of ``chn_compact`` in
``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed    0.023439 ns, u_farrow/g_rail[0].d0_f7[2]$_DFF_P_/QN to
                                               u_farrow/g_rail[0].high0_f8[25]$_DFF_P_/D
   PASS  frozen       2 of 2 items passed      0 changes each: ports, pin order
   PASS  ir           2 of 2 items passed      1.4436 % (at most 2), 10.1 mV at u_fft/u_dly32/u_mem
   PASS  goals        2 of 2 items passed      562.4 (at least 562), 14193 (at most 14300)
   PASS  mutants      2 of 2 items passed      29 of 30, 17 of 20 in control logic
   SIGNOFF PASS chn_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The table below gives the layout stages' own timing, with ideal clocks at
placement and extracted parasitics from the routing stage on, and the
sign-off against release 1.1.

==========  ==========  =========  ==========  ========  ======
Stage       Setup, SS   Hold, FF   Cells       SLVT      Util.
==========  ==========  =========  ==========  ========  ======
placement   +32.4 ps               47,911      16.0%     65.5%
cts_repair  +19.7 ps    +7.8 ps    49,964      17.5%     67%
route       +17.6 ps    -0.1 ps    50,760      19.2%
eco         +17.6 ps    +9.0 ps    51,521      18.9%     67.8%
==========  ==========  =========  ==========  ========  ======

=====================  ================  ================
Figure                 Release 1.1       Compact block
=====================  ================  ================
Die area               16,958 um2        14,193 um2
Setup, SS              +30.9 ps          +23.4 ps
Hold, FF               +9.4 ps           +6.9 ps
Cells placed           51,254            51,521
SLVT share             13.2%             18.9%
Cell area              7,883.6 um2       7,894.9 um2
Utilization, routed    56.5%             67.8%
Wire                   322,033 um        304,508 um
Power                  63.76 mW          64.18 mW
IR drop, VDD and VSS   1.63%, 1.36%      1.44%, 1.10%
Input rate             562.4 MS/s        562.4 MS/s
=====================  ================  ================

Power and IR drop rest on the register files' typical-only Liberty view and
are estimates. The ten own checks passed on the compact block's database, as
did the clock report at SS, TT and FF, the floorplan check, the equivalence
proof of the placed netlist and the comparison of the abstract with release
1.1's.

.. code-block:: text

   PASS vt_mix: SLVT 18.9 % of 51521 cells (9731), limit 32 %
   PASS utilization: 65.5 % of the core, target 65 % within 2 points
   PASS pin_pairing: 117 of 117 east pins on the layer and track of their west partner
   PASS port_registers: 263 of 263 ports meet their register through at most a port buffer, 390 hold buffers behind west inputs
   PASS memory_power: lowest 6.053 mW over 6 register files, least 2 mW
   PASS liberty_arcs: worst +0.48 ps (ss bus_out[59] late rise at 60ps_10.0fF), 0 of 6816 figures over 10 ps, 0 unpaired
   PASS row_seams: setup at ss, worst slack 569.5 ps into u1/bus_in[36] over 351 seam pins
   PASS row_seams: hold at ff, worst slack 54.5 ps into u1/ring_in_data[14] over 351 seam pins
   PASS scan_shift: 9 chains, 8839 flops, 2933 bits checked
   PASS clk insertion delay          242.3 ps, limit 350
   PASS clk skew                     18.8 ps, limit 80
   PASS west_bus against east_bus    4.2 ps, limit 40

At TT and FF the skew of ``clk`` was 17.3 and 18.1 ps and the west and east
port registers 4.8 and 4.9 ps apart.

7 Views
=======

The views are in ``build/compact/views`` (``make compact_views``). The
abstract's pins were compared with release 1.1's (``make
compact_lef_compare``, ``flow/lef_compare.py``), which failed once on a copy
of release 1.1's abstract with ``bus_in[5]`` and ``bus_in[6]`` swapped.

.. code-block:: text

                                            before                  after
   outline (um)                159.408 x 106.380      146.016 x 97.200
   signal pins                                 284                    284
   west pins (um along)       117 at 42.060-64.332   117 at 37.452-59.724
   east pins (um along)       117 at 42.060-64.332   117 at 37.452-59.724
   north pins (um along)     27 at 106.620-119.100   27 at 96.780-109.260
   south pins (um along)        23 at 1.980-12.540     23 at 1.980-12.540
   VDD M8/M9 shapes                             23                     22
   VSS M8/M9 shapes                             25                     23
   signal pins moved                                                  261
   PASS lef_compare: 284 signal pins and 2 supply pins, names, directions, layers, edges, order and pairing the same

The integration notes, section 11, tabulate what differs for the chip.

8 Releases 1.0 to 1.2
=====================

The spare stage runs in every configuration and copies the stitched block
where no group is planned, and placement repair now starts from it. The
floorplan stage's channel sizing from free area and its fence report are
settings and lines that the released configurations leave as they were.
After these changes releases 1.0, 1.1 and 1.2 were rebuilt in the working
build, 1.0 and the grade from their floorplans on and 1.1 by its patch
stage, and their routed DEFs came out byte for byte the references
kept from before (SHA-256 ``2e50c929db99``, ``2585a3b73057`` and
``c2813d618ab5``).

9 DRC Windows
=============

The compact die has 150 windows of about 10 um, and each sign-off run judges
36 of them. The block is laid out anew, so every window holds a new cell or
wire and every one is to be judged. Draws with seeds 1 to 8 ran to their end
(``make compact_drc``), each passing with no marker beyond the rules that
stock blocks break, and after them 125 of the 150 windows were judged.

.. code-block:: text

   seed      judged   new  judged so far  changed judged
   0             36    36             36              36
   1             36    27             63              63
   2             36    15             78              78
   3             36    16             94              94
   4             36    10            104             104
   5             36     5            109             109
   6             36     5            114             114
   7             36     5            119             119
   8             36     6            125             125

The draws then added five or six windows each, so the rest were screened
(``make compact_drc_screen``, as for release 1.1, 25 minutes of starts).
Seeds 9 to 12 each reached a window still listed and ran to their end,
passing. After 13 draws 133 of the 150 windows are judged. The report was
made by running the rule's command directly, since the working build's
compact layout was then due to be rebuilt for two comment changes.

.. code-block:: text

   9             36     1            126             126
   10            36     2            128             128
   11            36     4            132             132
   12            36     1            133             133

   windows judged                        133 of 150
   changed windows not judged             17

Six of the 17 lie over the register files (four over the east bank column,
one over the west column, one over the FFT memory), whose cells are empty in
the GDS, four at the west edge (column 0, lines 0, 1, 8 and 9) and seven at
scattered places. The weighted draw seldom picks such
windows. They stood as ``compact_drc_windows`` in ``signoff/pending``.
The screening went on with the work of release 1.4 (record of release 1.4,
section 10): seeds 13 to 185, of which 14 reached the 17 windows, and every
window of the compact block is now judged, each draw passing.

10 Release Run
==============

Release 1.3 is commit ``37c054a``. A clean clone of it beside the locked
limits, with empty home and build folders, ran ``make -j 2 THREADS=6
signoff``, two levels side by side at six threads each. It rebuilt releases
1.0, 1.1 and 1.2 and the compact block to GDS and their views and signed off
all four: SIGNOFF PASS for ``chn`` (29 checks), ``chn-eco`` (31),
``chn_1250`` (30) and ``chn_compact`` (30), each with the record check 17
of 17, the
ten own checks and the clock report at SS, TT and FF on each database, and
for the compact block its floorplan check (18 passed), the equivalence proof
of its placed netlist and the comparison of its abstract with release 1.1's.
The lock check compared the clone with the locked folder beside it and
passed in all four. ``make signoff`` took 5,910 s (98.5 minutes) and exited
0. Then ``signoff run signoff/chn_compact.toml --release`` on that build
(8 threads, 1,656 s) ended in SIGNOFF PASS with 30 checks passed, and of its
99 figures only the RTL simulation time differed from those of
``signoff_compact``.

.. code-block:: text

   level chn passed
   level chn-eco passed
   level chn_1250 passed
   level chn_compact passed
   SIGNOFF PASS chn_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

The four routed DEFs and every view (LEF, netlist, SPEF at three corners,
SDC of both modes, Liberty at three corners) are byte for byte those of the
working build, and the DEFs of releases 1.0, 1.1 and 1.2 are those of their
own release runs. Of the figures of each sign-off only the RTL simulation's
run time differed from the working build's runs.

A first release run of commit ``5cde4bc`` with ``make -j 2`` failed: the
grade's and the compact block's sign-offs started before release 1.1's
routed DEF, the start of their frozen tables, had been built, and both failed
``frozen`` with no file to read. Their levels now wait for that DEF, and the
compact block's also for release 1.1's abstract.
