..
   ============================================================================
   grade_1250.rst: 1.25 GHz speed grade of release 1.1
   ============================================================================

###########################
Release 1.2: 1.25 GHz Grade
###########################

1 Target
========

The grade is release 1.1 closed at an 800 ps core clock (``chn_1250``), with
the same function, outline, pins, pin order, layers and supply pins. Its
locked limits repeat those of ``chn`` with ``clk`` at 0.800 ns in ``func``,
the same uncertainty (27 ps setup, 10 ps hold) and port budgets in
picoseconds, and the goals ``bench_input_msps`` >= 624 and ``die_area_um2``
<= 16,958. Release 1.1 is 889 ps with +30.9 ps of setup slack, so the grade
needs about 58 ps more from the same RTL.

The grade's copy is release 1.1's, ``rtl/`` with ``eco/rtl.patch`` and the
bench with ``eco/bench.patch``, and its design description takes the period
of 0.800 ns, which the bench reads as ``+period_ns``. The constraints of each
mode set the core period in their top file (``constraints/func_1250.sdc``
and ``shift_1250.sdc``), and ``chn.sdc`` bounds resets and crossings by it.
The stage scripts are the released ones, in ``build/grade``, with the
grade's settings in the configuration section of ``flow/settings.tcl``.

2 Paths at the Start
====================

The copy was synthesized with the released script at 800 ps and placed with
the released settings, scan flops, clock gates, OCV and uncertainty in
(``make grade_paths``, ``flow/path_classes.py``). The tables below class the
200 worst setup endpoints at SS by unit and cause, after placement repair
with ideal clocks, and after the clock tree and its repair with propagated
clocks. ``cells`` is the mean number of cells on a path, ``lvt_%`` and
``adder_%`` the share of LVT cells and of full adders and majority gates
among its logic, ``wire_%`` the share of delay in wires, and ``skew_ps`` the
mean capture latency less the launch latency, both derated.

.. code-block:: text

   place_detail, placement parasitics, ideal clocks
   unit           cause                  paths  worst_ps  cells  lvt_%  adder_%  wire_%  skew_ps
   u_fft          logic depth              104      46.9   23.2    2.5     26.4     0.5      0.0
   u_mac          logic depth               50      53.0   21.0    3.5     48.7     0.5      0.0
   u_agc          logic depth               11      59.1   21.5    3.5     21.2     1.5      0.0
   u_loop         logic depth               12      62.4   25.0    0.0     12.5     0.5      0.0
   u_farrow       logic depth               23      63.2   19.3   27.4     28.1     0.7      0.0

   cts_repair, placement parasitics, propagated clocks
   unit           cause                  paths  worst_ps  cells  lvt_%  adder_%  wire_%  skew_ps
   u_fft          logic depth               87      18.5   21.9   22.2     21.4     0.5    -37.8
   u_farrow       logic depth               43      19.6   18.5   48.0     30.1     0.7    -36.4
   u_mac          logic depth               40      20.1   20.4   28.6     50.0     0.6    -35.6
   u_ted          logic depth                7      23.2   18.4   45.9     27.9     0.3    -37.7
   u_loop         logic depth               12      24.0   25.0    1.0     16.7     0.4    -35.8
   u_agc          logic depth               11      24.5   19.3   28.4     13.4     1.7    -39.3

   worst path of each other class, cts_repair
   output port               75.9  u_fft/u_t2/prod_rr[26]$_DFF_P_ -> scan_out[7]
   clock gate enable        118.8  u_fft/out_pos[2]$_DFF_P_ -> u_regs/u_active_gate/u_icg
   input port               123.2  scan_in[7] -> u_fft/u_s4/line[1][24]$_DFF_P_
   register file input      312.3  u_hist/mem_write_odd$_DFF_P_ -> u_hist/g_bank[2].u_ram/u_mem
   register file output     475.8  u_hist/g_bank[4].u_ram/u_mem -> u_hist/capture_data[9][7]$_DFF_P_

Every one of the 200 worst endpoints is a register-to-register path of 18 to
25 cells in the arithmetic: the FFT twiddle products, the Farrow products,
the MAC adders, the timing loop's filter and the AGC. Wires take under 2% of
their delay, and no port, register-file or clock-gate path comes within
75 ps of them. The negative skew of about 37 ps is the same on every class,
and about 23 ps of it is the 5% derate on either side of a 230 ps tree, so
useful skew has no systematic margin to move. The register files' 218 ps clock-to-output leaves
their paths 475 ps to spare.

3 Levers
========

The paths are logic depth in adder and multiplier cones, so the levers are
the arithmetic's structure and Vt. Synthesis builds sums and products as one
adder tree with a carry network sized to the clock, so at 800 ps it chose
wider carry networks (46,168 cells and 7,973.5 um2 against 44,828 and
7,843.9 um2 at 889 ps, its estimate missing 800 ps by 25 ps before layout).
Repair then moved the critical cones to SLVT. Both were measured at
placement and after the tree against release 1.1's netlist, synthesized at
889 ps, placed by the same stages at 800 ps in the same outline (run
``grade_released_netlist``).

=========================  ==============================  =================
Figure                     Release 1.1 netlist at 800 ps   Grade netlist
=========================  ==============================  =================
Setup after place repair   +33.9 ps                        +41.6 ps
SLVT after placement       23.1%                           27.0%
Setup after tree repair    +19.7 ps                        +18.5 ps
Hold at FF after the tree  +8.0 ps                         +8.0 ps
SLVT after tree repair     23.8%                           19.6%
Utilization, placed        56%                             55%
=========================  ==============================  =================

Both netlists close after the tree, with about 20 ps to spare at SS, so Vt
was the lever that closed the grade: the SLVT share of the routed grade is
21.0%, against 13.2% in release 1.1 and the limit of 32%. Synthesis at the
grade's clock gained 7.7 ps at placement and, after the tree, the same slack
with 4.2 points less SLVT. The grade keeps its own netlist for that margin
under the SLVT limit. Floorplan changes, useful skew and an RTL change were
not needed: the outline and pins are fixed, the macros follow the netlist's
areas as in release 1.1, and no path class was left that these would fix.
The released netlist's run stopped after the tree; it was not routed.

The layout stages then closed without a miss. The table below gives their
own timing of the grade, after placement repair with ideal clocks and with
extracted parasitics from the routing stage on.

==========  ==========  =========  ==========  ========  ======
Stage       Setup, SS   Hold, FF   Cells       SLVT      Util.
==========  ==========  =========  ==========  ========  ======
placement   +41.6 ps               49,250      27.0%     55%
cts_repair  +18.5 ps    +8.0 ps    51,477      19.6%     57%
route       +21.3 ps    +2.6 ps    52,306      21.3%
eco         +21.3 ps    +10.1 ps   53,072      21.0%
==========  ==========  =========  ==========  ========  ======

The routed ECO stage raised hold at FF from +2.6 to +10.1 ps, above the
flow's margin of 8 ps, and the router reported no violation.

4 What Failed on the Way
========================

The floorplan stage sizes the die from the netlist's area, and the grade's
larger netlist gave 161.136 x 107.460 um. The grade's settings now give the
released outline, 159.408 x 106.380 um, and the stage keeps it.

With the outline fixed, the first whole sign-off failed ``frozen`` on 27
pins: the north outputs sit over the centre of the back-end region, whose
west edge follows the east memory column, and the grade's larger channel
moved it by 0.864 um, so every north pin moved 0.432 um east.

.. code-block:: text

   FAIL  frozen       3 of 4 items passed
           fail pins: 27 changes: out_chan[0] (was M5 107.568 106.296 107.592 106.38,
           is M5 108.0 106.296 108.024 106.38), ... and 22 more

The grade's settings now centre the north pins at x = 112.880 um, where the
released back end put them, and all 286 pins of the grade's DEF, the supply
pins among them, equal those of release 1.1.

The same sign-off passed IR with 1.95% on ``VDD`` (13.7 mV), at the FFT delay
memory. Each of the six register files draws 6.7 mW at 800 ps against
6.1 mW at 889 ps, and the FFT memory has the smallest outline of them. The
other memories dropped about 7 mV. The M8 and M9 straps are the
block's supply pins, which the grade must keep, so the grid was strengthened
below them. A drop estimate of the power grid alone, with 6.8 mW in each
memory, showed the drop at the FFT memory's centre fall from 17.3 to 12.5 mV
with the memory grid's M5 stripes at 0.54 um instead of 1.08 um, against
13.7 mV with stripes twice as wide and 13.9 mV at 0.72 um. The grade takes
0.54 um, and the sign-off's drop fell to 1.70%.

5 Sign-off
==========

``signoff/chn_1250.toml`` includes the locked limits of ``chn_1250``, takes
the grade's copy as its design, and repeats every other setting of
``chn.toml`` with the grade's constraint files. Its frozen table starts from
the routed DEF of release 1.1 and keeps ports, pins, pin order and outline.
The whole sign-off with ``--record`` (run ``signoff_grade``, 8 threads, 28
minutes beside DRC draws of release 1.1) ended in SIGNOFF PASS, 29 checks passed, and wrote the record of
``chn_1250`` in ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack       36 of 36 items passed    0.027519 ns, u_farrow/line_mu[19]$_DFF_P_/QN to
                                              u_farrow/g_rail[1].low2_f4[18]$_DFF_P_/D
   PASS  frozen       4 of 4 items passed     0 changes each: ports, pins, pin order, outline
   PASS  ir           2 of 2 items passed     1.704 % (at most 2), 11.9 mV at u_fft/u_dly32/u_mem
   PASS  goals        2 of 2 items passed     625 (at least 624), 16958 (at most 16958)
   PASS  mutants      2 of 2 items passed     29 of 30, 17 of 20 in control logic
   SIGNOFF PASS chn_1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures against release 1.1 are below.

=====================  ================  ================
Figure                 Release 1.1       Grade
=====================  ================  ================
Period                 889 ps            800 ps
Setup, SS              +30.9 ps          +27.5 ps
Hold, FF               +9.4 ps           +9.6 ps
Cells placed           51,254            53,072
SLVT share             13.2%             21.0%
Cell area              7,883.6 um2       8,030.3 um2
Utilization, routed    56.5%             57.4%
Wire                   322,033 um        321,350 um
Power                  63.76 mW          71.60 mW
IR drop, VDD and VSS   1.63%, 1.36%      1.70%, 1.18%
Synthesized cells      44,822            46,162
Input rate             562.4 MS/s        625 MS/s
=====================  ================  ================

Power and IR drop rest on the register files' typical-only Liberty view and
are estimates. The grade's worst setup path runs inside the Farrow's
products, and its worst hold path is a ``func`` path at FF.

6 Views, Own Checks and Clock
=============================

The ten own checks passed on the grade's database (``make
grade_own_checks``), the row check with four abutted grade instances at
800 ps, and the clock report passed at SS, TT and FF (``make
grade_clock_report``). The grade's LEF abstract is release 1.1's byte for
byte. The picture shows the routed grade (``make grade_picture``): the
memories of the middle column and the FFT memory sit 0.864 um east of
release 1.1's, where the grade's larger channel put them, under the same
straps and pins.

.. image:: grade_1250_layout.png

.. code-block:: text

   PASS vt_mix: SLVT 21.0 % of 53072 cells (11133), limit 32 %
   PASS utilization: 55.5 % of the core, target 54 % within 2 points
   PASS liberty_arcs: worst +0.56 ps (ss scan_out[7] late rise at 60ps_10.0fF), 0 of 6816 figures over 10 ps, 0 unpaired
   PASS row_seams: setup at ss, worst slack 479.9 ps into u1/bus_in[69] over 351 seam pins
   PASS row_seams: hold at ff, worst slack 60.6 ps into u1/ring_in_data[7] over 351 seam pins
   PASS scan_shift: 9 chains, 8839 flops, 2933 bits checked
   PASS  clk insertion delay          254.9 ps, limit 350      (SS)
   PASS  west_bus against east_bus    6.0 ps, limit 40         (SS)

7 DRC Windows
=============

The whole sign-off judged 36 of the grade's 176 windows (seed 0) and passed,
with no marker beyond the rules that stock blocks break. Further draws ran
with ``--only drc`` and seeds of their own, each into its own folder (``make
grade_drc``, seeds in ``GRADE_DRC_SEEDS``), and ``flow/patch_windows.py``
counts the windows that each judged against release 1.1's routed block, in
which every window of the grade differs. From seed 4 on, the windows of each
draw were read from its cut files as soon as the deck had its input, and a
draw that reached no window still unjudged was stopped there, before the deck
ran, and is not counted (seeds 17 and 24). The table below is the report
(``build/grade/drc_windows.rpt``).

.. code-block:: text

   windows                               176 (16 x 11 of 9.963 x 9.671 um)
   changed cells                       62466
   changed fill cells                 349153
   changed nets                        61281
   windows with a changed cell or net    176

   seed      judged   new  judged so far  changed judged
   0             36    36             36              36
   1             36    30             66              66
   2             36    19             85              85
   3             36    19            104             104
   4             36    14            118             118
   5             36     7            125             125
   6             36     5            130             130
   7             36     6            136             136
   8             36     3            139             139
   9             36     4            143             143
   10            36     5            148             148
   11            36     3            151             151
   12            36     0            151             151
   13            36     2            153             153
   14            36     2            155             155
   15            36     1            156             156
   16            36     1            157             157
   18            36     2            159             159
   19            36     2            161             161
   20            36     0            161             161
   21            36     1            162             162
   22            36     1            163             163
   23            36     1            164             164
   25            36     0            164             164
   26            36     3            167             167

   windows judged                        167 of 176
   changed windows judged                167 of 176
   changed windows not judged              9
     column  0 line  0 (x    0.00, y    0.00 um)
     column  0 line  1 (x    0.00, y    9.67 um)
     column  0 line  9 (x    0.00, y   87.04 um)
     column  0 line 10 (x    0.00, y   96.71 um)
     column  1 line  0 (x    9.96, y    0.00 um)
     column  6 line  5 (x   59.78, y   48.35 um)
     column  7 line  5 (x   69.74, y   48.35 um)
     column  7 line  6 (x   69.74, y   58.03 um)
     column  9 line  1 (x   89.67, y    9.67 um)
   windows not judged                      9

Every draw run to the end passed, 25 in all (seed 0 of the whole sign-off,
seeds 1 to 16, 18 to 23, 25 and 26), and 167 of the 176 windows have been
judged. The nine left are sparse, so the draw, which prefers windows with
more wires, seldom takes them: five at the west edge's corners, which hold
fill, taps and a few wires beside the pin band, and four over register
files (three over the middle memory column, one over the FFT memory), which
are empty cells in the GDS with only the supply straps and a few wires over
them. They stay open as
``grade_drc_windows`` in ``signoff/pending``, and the report fails until
every window is judged.

Further draws were screened by ``make grade_drc_screen`` (``flow/drc_screen.py``,
as for the patch, record of release 1.1, section 7): seeds 27 to 84, 169 to
173 and 300 to 307. Seeds 28, 34, 38, 41, 42, 169 and 305 each reached one
window still listed and ran to their end, passing (seed 36 also ran to its
end and passed, but reached only a window that seed 28 had judged, so it is
not listed). With 32 draws 174 of the 176 windows are judged. The two left
are columns 0 of lines 1 and 9, on the west edge, which none of the 71
screened seeds reached; in the 55 draws that ran to their end a window of
column 0 was taken at most once. ``grade_drc_windows`` stays in
``signoff/pending`` with those figures.
The screening went on with the work of release 1.4 (record of release 1.4,
section 10): of seeds 85 to 262 and 308 to 348, seed 183 reached column 0
of line 9 and passed, and column 0 of line 1 stays open.

8 Releases 1.0 and 1.1
======================

The constraints now take the core period from each mode's top file, the
settings have a configuration section and the floorplan stage can keep a
given outline and north pin centre, so releases 1.0 and 1.1 were rebuilt in
the working build from synthesis on. The 1.125 GHz netlist came out byte for
byte as before, and the routed DEFs of both releases equal those of their
release run ``release_1_1`` byte for byte.

.. code-block:: text

   2e50c929db9937b444d7e408bb62de8920af2d901bc331d55364a3e863a64ea7  build/final/chn.def       (release 1.0)
   2585a3b73057872cf0d5abdec9aa22e9285cea96fa006d4a5f3731dd3b4da4e8  build/eco/final/chn.def   (release 1.1)

9 Release Run
=============

The release run ``release_1_2`` cloned commit ``710391d`` beside the locked
limits, with an empty home folder and no build folder, and ran ``make
THREADS=8 signoff`` (141 minutes, beside DRC draws) and then ``signoff run
signoff/chn_1250.toml --release`` (39 minutes). Both exited with 0.

.. code-block:: text

   SIGNOFF PASS chn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks: 10 passed, 0 failed
   SIGNOFF PASS chn-eco: 31 passed; not applicable: antenna, rebuilt, levels
   own checks: 10 passed, 0 failed
   SIGNOFF PASS chn_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks: 10 passed, 0 failed
   SIGNOFF PASS chn_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults   (--release)

The lock check compared the clone with the locked folder and passed in all
three sign-offs. The clock report passed at every corner for each block. Of
the 99 figures of ``chn_1250``, only the RTL simulation's run time differed
from those of run ``signoff_grade`` (5.85 s against 6.22 s), and the record
check passed 17 of 17. The grade's own-check lines and clock reports equal
those of the working build line for line. The routed DEFs of all three
blocks equal those of the working build, releases 1.0 and 1.1 those of
``release_1_1``, and every hand-off view of the three (LEF, netlist, SPEF,
SDC of both modes, Liberty at three corners) equals the working build's byte
for byte, the views of releases 1.0 and 1.1 having been written there before
the constraints took the period from each mode's top file.

Continuous integration from a clean clone of the same commit with an empty
home folder (``.ci/run``, 8 checks with the grade's lock, design and bench)
passed all eight in 34 minutes, beside the release run.
