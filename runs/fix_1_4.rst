..
   ============================================================================
   fix_1_4.rst: metal-only fix of the compact block, release 1.4
   ============================================================================

##########################################
Release 1.4: Commit Pending Flag in Metal
##########################################

1 Target
========

Release 1.4 gives ``STATUS`` bit 1 the commit pending state (block
specification, section 7.5): 1 from the ``COMMIT`` write until the core's
acknowledgement has fallen again, over exactly the cycles in which a write
is refused. It is made the way a respin with unchanged base layers would be
made, on the routed database of release 1.3 (the compact block), with its
spare gates and new wiring only. The RTL change is ``eco/status/rtl.patch``,
applied after release 1.1's ``eco/rtl.patch`` to a copy in ``build/fix``,
and the bench change ``eco/status/bench.patch``, applied after the locked
``eco/bench.patch``. The level is ``chn_compact-eco``
(``signoff/chn_compact_eco.toml``), which includes the locked
``chn_compact`` limits, proves the layout against the synthesis of the
twice-patched copy, and freezes ports, pins, pin order, outline, base layers,
clock tree and every layer from V4 up, with goals of 0 cells added, removed,
moved or resized and at most 8 nets routed again.

2 The Change
============

In RTL the change is one field: the read data of ``STATUS`` takes
``commit_busy`` (the request or the synchronized acknowledgement, the signal
that refuses writes in the ring node) in bit 1. Synthesis of the
twice-patched copy gives 44,992 cells. The bench's run ``step,pending``
checks the flag after the step test of release 1.1: 27 commits judged, with
108 reads of ``STATUS`` and 132 writes, in traffic, across a ring reset,
across core resets with a commit pending or in flight, after the 1,024-cycle
wait and in the first cycle after each reset. It first ran as a thirteenth
run, which the sign-off's design check refuses (twelve at most), so it was
folded into the run of the step test. The four planted faults below each
fail that run, and so does the copy without the change.

==================  ===================================================  ====================================================
Fault               Change                                               First failing message of run ``step,pending``
==================  ===================================================  ====================================================
request_only        bit 1 is the request alone                           STATUS read in the packet after the COMMIT shows no
                                                                         commit pending
bit_zero            the flag is ORed into bit 0                          STATUS shows a FIFO overflow
inverted            bit 1 is the inverse of the pending state            a commit still pending after 40 probes
one_cycle_late      bit 1 lags the pending state by one ``ring_clk``     STATUS bit 1 reads 1 at W+6, where a write is taken
                    cycle
==================  ===================================================  ====================================================

3 Netlist Difference
====================

The read data of bit 1 reaches the east ring register ``u_ring/east_data_n[1]``
through the OA21 ``u_ring/_0329_`` in the west strip, whose output runs on
M5 and M6 to the east edge. The fix leaves that output and its wires alone and
changes the OA21's B input, which is low while a read selects a register with
bit 1 set. The stage (``flow/fix_layout.tcl``) finds the four nets by name,
checks each one's register fan-in (the eight ``pending_address`` flops, the
request and synchronized acknowledgement, the read select's four flops) and
that the OA21 reaches the register through the east wire's two inverters, and
takes the nearest free spare of each type by query. The three spares all come
from group ``spare_31``, whose other cells stay tied.

=====================  ====================  ================  =========================================
Spare                  Master                Place (um)        Wiring
=====================  ====================  ================  =========================================
``spare_31_nor2x1``    NOR2x1_ASAP7_75t_L    15.012, 58.725    ``status_busy`` = NOR2(``_0030_``, ``_0242_``)
``spare_31_invx1``     INVx1_ASAP7_75t_L     14.823, 59.265    ``read_data`` = INV(``_0054_``)
``spare_31_aoi21x1``   AOI21x1_ASAP7_75t_L   14.958, 58.455    new B = AOI21(``_0037_``, ``status_busy``; ``read_data``)
=====================  ====================  ================  =========================================

The table below lists the eight nets whose connections changed, which are
the only nets the sign-off's ``frozen`` check found with other wires.

===========================  ====================================================  ==================
Net                          Change                                                Layers after
===========================  ====================================================  ==================
``u_ring/_0030_``            STATUS decode, inverted; gains the NOR2's input       M1 to M3 (M4 before)
``u_ring/_0242_``            pending state, inverted; gains the NOR2's input       M1 to M3
``u_ring/_0037_``            read select; gains the AOI21's input                  M1 to M3
``u_ring/_0054_``            former B input; drives the INV instead of the OA21    M1 to M3
``u_ring/fix_status_busy``   new, NOR2 to AOI21                                    M1 to M3
``u_ring/fix_read_data``     new, INV to AOI21                                     M1 to M3
``u_ring/fix_read_data_n``   new, AOI21 to the OA21's B input                      M1 to M3
``spare_31_low``             tie net; loses the three spares' inputs               M1 to M3
===========================  ====================================================  ==================

The map (``make fix_picture``) draws the changed nets on the block and on
their region, M2 in blue, M3 in orange, the used spares in red and the other
spare groups in green.

.. image:: fix_1_4_map.png

.. image:: fix_1_4_zoom.png

4 Routing and Layers
====================

The changed nets lose their wires and are routed in a scratch block
(``flow/fix_hold.py``, ``flow/fix_route.tcl``): the block's DEF with every
other net turned into special wiring, each regular path segment extended by
half its width as the DEF rules for regular wiring do, patches as paths
along their longer side and vias as they stand (56,348 nets as 978,023
special shapes). The router keeps special wiring as it is, so it routes the
eight nets around the block's wires and can be held to M3 without touching
any other net. Its routes are then encoded into the nets of release 1.3's
own database (``flow/fix_final.tcl``), which keeps the block's pin order and
marks. M3 is the lowest top layer that carries them: the nets are local to
the west strip, and M2 alone has no vertical track.

The router left 0 violations. Against release 1.3, the COMPONENTS, PINS,
SPECIALNETS, VIAS, NONDEFAULTRULES and ROWS sections are identical, and 8 of
56,356 nets differ. ``u_ring/_0030_`` lost its M4 segments, so the changed
layers are M1 to M4 with V1 to V3, and the sign-off's ``frozen`` check found
0 changes on V4, M5, V5, M6, V6, M7, V7, M8, V8, M9, V9 and Pad. The block
is in ``build/fix/final``.

The scratch block holds the clock nets as special wiring too, so the router
spaced the new wires from them by the LEF's rules, not by the wider spacing
of their non-default rule (0.036 um on M1 to M3), which the sign-off's
routing check does not hold either. A one-off measurement on the fixed DEF,
not kept as a check, found no wire of a net with a non-default rule within
0.74 um of the eight nets' wires on M1 to M3, vias left out.

5 Timing of the Changed Paths
=============================

``make fix_paths`` times the worst path through each changed net in release
1.3 and in the fix, in both modes, at SS and FF with the parasitics
extracted from each database. The changed nets are all in the ``ring_clk``
domain (10 ns in both modes). The table gives the worst slack through each
net in ``func``, in ps; the ``shift`` figures of this build are the same to
the last digit, since the changed paths start and end at ring registers
whose constraints the two modes share.

===========================  ===============  ===============  ===============  ===============
Net                          Setup SS before  Setup SS after   Hold FF before   Hold FF after
===========================  ===============  ===============  ===============  ===============
``u_ring/_0030_``            9,293.2          9,283.0          145.6            143.3
``u_ring/_0242_``            9,566.0          9,556.1          56.5             59.6
``u_ring/_0037_``            9,236.1          9,222.3          152.9            143.2
``u_ring/_0054_``            9,042.7          8,983.8          125.1            145.8
``u_ring/fix_status_busy``   --               9,407.7          --               124.4
``u_ring/fix_read_data``     --               8,983.8          --               145.8
``u_ring/fix_read_data_n``   --               8,983.8          --               124.4
===========================  ===============  ===============  ===============  ===============

The setup slack of the read path drops by 59 ps of its 10 ns, the two gates
and the wire to the spares, and the least hold slack among the changed nets
rises from 56.5 to 59.6 ps. The worst hold path through ``_0242_`` runs from
the acknowledgement's synchronizer to ``u_ring/pending_write`` and does not
pass the spares. The block's worst slacks in the stage's report are
unchanged at SS (setup +17.6 ps, hold +30.5 ps) and at FF (hold +9.0 ps),
and the FF setup figure moved from +278.0 to +276.7 ps.

6 Review
========

A reviewer with no part in the change worked the register map, the sampled
interval against the refusal, the resets, the spares and their timing
through the twice-patched RTL and both netlists. It compared the cone of
``u_ring/east_data_n[1]`` with the RTL's intent over all 32,768
combinations of its 15 control inputs, each with 124 patterns on the 29 data
inputs, and found no fault in the logic, the wiring or the timing. Its four
findings were in the text (review table F1 to F4 of the design review) and
are mended. The review ran after the first routing of the fix in the working
build and before its sign-off.

7 Sign-off
==========

Run ``signoff_fix`` is ``signoff run signoff/chn_compact_eco.toml -j 8
--record`` on the working build of commit ``cb473e8`` (the same code as the
release run of section 12). It ended in SIGNOFF PASS with 30 checks passed
and wrote the level's 15 figures to ``runs/signoff.csv``. Excerpt of its
lines (times and notes left out):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  frozen       18 of 18 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  goals        7 of 7 items passed
   PASS  faults       4 of 4 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS chn_compact-eco: 30 passed; not applicable: antenna, rebuilt, levels, record

===================================  ===========  ================================
Figure                               Release 1.3  Fix
===================================  ===========  ================================
Setup slack, SS (``func``)           +23.4 ps     +23.4 ps
Hold slack, FF                       +6.9 ps      +6.9 ps
Synthesized cells                    44,822       44,992 (the twice-patched copy)
Placed cells, cell area              51,521       51,521, 7,894.9 um2
Power in the workload (estimate)     64.18 mW     64.18 mW
Static drop, VDD (estimate)          1.44%        1.44%
Wire length                          304,508 um   304,554 um, 0 router violations
Cells added, removed, moved,         --           0, 0, 0, 0 (goals at 0)
resized
Nets routed again                    --           8 (goal at most 8)
===================================  ===========  ================================

The ``frozen`` check compared the fixed DEF with release 1.3's: ports, pins,
pin order, outline, base layers and clock tree unchanged, and 0 changes on
V4, M5, V5, M6, V6, M7, V7, M8, V8, M9, V9 and Pad. ``equiv`` proved the
fixed layout's netlist against the synthesis of the twice-patched copy. The
bench ran its twelve runs on that copy, ``step,pending`` among them, and
``faults`` planted each of the four faults of section 2 in a copy of the
project and saw the bench fail on each. The mutant check's four survivors
are those of release 1.3, none in the ring node.

8 Views and Own Checks
======================

On the fixed database (``make fix_views fix_own_checks fix_clock_report
check_floorplan_fix fix_lef_compare``, working build of commit ``cb473e8``):

.. code-block:: text

   PASS vt_mix: SLVT 18.9 % of 51521 cells (9731), limit 32 %
   PASS utilization: 65.5 % of the core, target 65 % within 2 points
   PASS pin_pairing: 117 of 117 east pins on the layer and track of their west partner
   PASS port_registers: 263 of 263 ports meet their register through at most a port buffer, 390 hold buffers behind west inputs
   PASS memory_power: lowest 6.053 mW over 6 register files, least 2 mW
   PASS liberty_arcs: worst +0.48 ps (ss bus_out[59] late rise at 60ps_10.0fF), 0 of 6816 figures over 10 ps, 0 unpaired
   PASS row_seams: setup at ss, worst slack 569.5 ps into u1/bus_in[36] over 351 seam pins
   PASS row_seams: hold at ff, worst slack 54.5 ps into u1/ring_in_data[14] over 351 seam pins
   PASS sdc_views: func, 0 unconstrained endpoints, 0 of them clock gate test pins reached from scan_en alone
   PASS sdc_views: shift, 27 unconstrained endpoints, 27 of them clock gate test pins reached from scan_en alone
   PASS scan_shift: 9 chains, 8839 flops, 2933 bits checked
   PASS reset_known: rtl, 4165 clk and 371 ring_clk cycles checked, 28 channel outputs
   PASS reset_known: netlist, 4165 clk and 371 ring_clk cycles checked, 28 channel outputs
   own checks: 10 passed, 0 failed
   PASS  clk insertion delay          242.3 ps, limit 350          (SS)
   PASS  ring_clk insertion delay     201.1 ps, limit 350          (SS)
   PASS  clk skew 18.8 / 17.3 / 18.1 ps, ring_clk skew 22.5 / 19.6 / 18.4 ps   (SS / TT / FF)
   PASS  west_bus against east_bus 4.2 / 4.8 / 4.9 ps, limit 40                (SS / TT / FF)
      used spare_31_invx1       INVx1_ASAP7_75t_L      A=u_ring/_0054_ Y=u_ring/fix_read_data
      used spare_31_nor2x1      NOR2x1_ASAP7_75t_L     A=u_ring/_0030_ B=u_ring/_0242_ Y=u_ring/fix_status_busy
      used spare_31_aoi21x1     AOI21x1_ASAP7_75t_L    A1=u_ring/_0037_ A2=u_ring/fix_status_busy B=u_ring/fix_read_data Y=u_ring/fix_read_data_n
   PASS  spare_gates            59 groups, 72.6 um2, 0.61 % of the cells, farthest point 16.2 um, reach 15 um
         3 spare cells used in 1 groups (31), 59 groups whole, farthest point 16.2 um from a whole group
   SKIP  utilization            67.8 % of the routed core, judged on the start's placement
   17 passed, 0 failed
   PASS lef_identical: the abstract equals release 1.3's byte for byte

The clock report's lines are shortened above; every figure equals release
1.3's. The utilization and the scan chains are judged on release 1.3's
placement, which the fix leaves as it is; the floorplan check skips the
routed utilization for that reason and says so. With group 31 in use, the
farthest point of the core lies 16.2 um from a whole group, beyond the
15 um reach that the plan gives a fresh block; the check reports that reach
for a block that uses spares and does not fail on it, since a spent group
cannot be had back.

The views differ from release 1.3's as the integration notes list (section
12): the LEF abstract is the same file, the netlist differs in the three
spares' connections, the three new nets and the OA21's B input, the SDC
views' ``ring_clk`` budgets count from another reference register with the
same values, and the Liberty views differ by at most 0.14 ps at SS, 0.09 ps
at TT and 0.06 ps at FF, line by line against release 1.3's. They stay
within 0.48 ps of the routed block's own timing, well inside the 10 ps
bound.

9 DRC Windows
=============

The fix changed nets in 3 of the die's 150 windows, all in column 1 (x 9.7
to 19.5 um, lines 6, 7 and 8, y 58.3 to 87.5 um). ``make fix_drc`` reads
the whole sign-off's draw (seed 0) and the draws of seeds 2 and 4 (``signoff
run ... --only drc --seed N``), each of which passed with no violation
judged:

.. code-block:: text

   seed      judged   new  judged so far  changed judged
   0             36    36             36               1
   2             36    23             59               2
   4             36    19             78               3

   windows judged                         78 of 150
   changed windows judged                  3 of 3
     changed column  1 line  6 (x    9.73, y   58.32 um) judged by seeds 0 4
     changed column  1 line  7 (x    9.73, y   68.04 um) judged by seeds 4
     changed column  1 line  8 (x    9.73, y   77.76 um) judged by seeds 2
   changed windows not judged              0
   windows not judged                     72

Every window that the fix touched is judged, so none stands in pending for
the fix. The window report read a patch's RECT offsets as points, which put
the die's south-west window among the changed ones. With that mended,
release 1.1's change touches 115 windows, all judged, where the record of
release 1.1 counted 116.

10 Open Items of Release 1.3
============================

The equivalence proof of the compact block's placed netlist
(``make compact_eq``) counted 2,633 instances dropped in the candidate.
``make compact_eq_dropped`` sorts them by kind against the proved netlist:
all 2,633 are tap cells (``TAPCELL_ASAP7_75t_L``), which the checker drops
as instances of a type that no timing view defines, and none is a spare,
fill, tie, register, memory or other cell. The script was seen failing on a
report that names a register, on a count that does not add up, and on a
buffer whose output is read. The candidate holds 8,938 registers against
the reference's 9,000, which the proof accounts for as it matches registers.

The sign-off configurations now include one file of shared settings,
``signoff/common.toml`` (ports, register files, crossings, scan, coverage),
and keep only their own (name, design, files, modes, frozen layout, goals,
faults). The reader takes a list of included files, and resolved
configurations of all four earlier levels compared equal value by value
before and after.

The DRC screening of the compact block and of the grade went on
(``flow/drc_screen.py``, as in the records of releases 1.1 to 1.3), on a
build of commit ``cb473e8`` taken from the release run of section 12. The
windows of the draws judged before (seeds 0 to 12 of the compact block, the
grade's 32) were cut again, each draw stopped once its windows were cut, to
list the windows still open; those draws had run to their end and passed in
the runs of their records. The screener then started draws and kept those
that reached an open window, to run to their end; every kept draw passed,
with no marker beyond the 14 or 15 rules that stock blocks break too.

.. code-block:: text

   block      seeds screened             kept   windows judged   open
   compact    13 to 185 (173)            14     150 of 150       none
   grade      85 to 262, 308 to 348      1      175 of 176       column 0, line 1
              (218, 169 skipped)

   compact draws kept (seed, windows new to the draw):
   13 3, 14 1, 16 1, 18 2, 19 1, 22 1, 25 1, 31 1, 38 1, 42 1, 48 1,
   68 1, 90 1, 183 1 (column 0, line 9)
   grade draw kept: 183 (column 0, line 9)

Every window of the compact block is now judged, the four at its west edge,
the six over the register files and the seven scattered ones, and
``compact_drc_windows`` has left ``signoff/pending``. The kept seeds are in
``COMPACT_DRC_SEEDS`` and ``GRADE_DRC_SEEDS``, so ``make compact_drc`` and
``make grade_drc`` draw them again. The report above was made by the rule's
command run directly on the cut and finished draws, not by ``make
compact_drc``, which would draw all 26 listed seeds again to their end. One window
of the grade, at its west edge above the south-west corner, stays open
after 33 draws and 287 screened seeds (17, 24, 27 to 262 and 300 to 348);
it stands in ``signoff/pending``.

11 What Failed on the Way
=========================

- The first routing of the fix ran the detailed router with M4 as its top
  layer on the block itself. The router draws anew every net with wire
  above its top layer (5,836 nets), and had 103,950 violations after 30
  minutes, so it was stopped.
- With the block's top layer and guides up to M4, the router routed the
  eight nets in 21 s without a violation, but redrew one neighbour
  (``_2516_``) and used M5 on two changed nets. The scratch block with
  special wiring followed.
- The first fixed block was read back from a merged DEF, which put the
  supply pins first in the database, so its abstract listed VDD and VSS
  before the signal pins. The routes are now encoded into release 1.3's
  database, and the abstract equals release 1.3's byte for byte.
- The first whole sign-off failed ``design`` on a thirteenth bench run and
  ``faults`` on fault patches that did not say they are deliberate test
  bugs and named the RTL outside the copy. Both were mended.
- The floorplan check failed on the fixed block at first, on its routed
  utilization (judged on the start's placement) and on the group count
  taken from routed cell area. For a block that uses spares it now lists
  the used cells and reports the reach of the whole groups.
- A change of ``tools/tools.mk`` changed the stamp that every synthesis
  reads, so the working build synthesized and laid out the earlier levels
  again, to the same DEFs.
- The working build was then laid out anew from an empty build folder, and
  two rules of the fix proved wrong there. The fix's stage stamps release
  1.3's database, for which make had no rule, since the compact block's
  files came only through its phony layout targets; those files are now made
  through the same targets, so one make starts one compact layout. And the
  fix's sign-off found no design file, since the layout by net names never
  asked for the synthesis of the twice-patched copy; the level and the own
  checks now ask for it. The rebuilt DEFs of releases 1.0, 1.1 and 1.3 were
  byte for byte those of their release runs.
- An earlier timing of the changed paths in the working build, before the
  last changes to the stage, gave after figures that differ from the table
  of section 5 by up to 18.5 ps of setup and 7.1 ps of hold, within the
  10 ns ``ring_clk`` period. The table holds the figures of the database
  that was signed off.

12 Release Run
==============

Release 1.4 is commit ``cb473e8``. A clean clone of it beside the locked
limits, with empty home and build folders, ran ``make -j 2 THREADS=6
signoff``, two levels side by side at six threads each. It rebuilt releases
1.0 to 1.3 to GDS and their views, made the fix on the compact block's
routed database with its views, and signed off all five levels: SIGNOFF
PASS for ``chn`` (29 checks), ``chn-eco`` (31), ``chn_1250`` (30),
``chn_compact`` (30) and ``chn_compact-eco`` (31, the record check 17 of 17
against the figures of ``signoff_fix``), with the ten own checks and the
clock report at SS, TT and FF on each database. The compact block's
floorplan check (18 passed), the equivalence proof of its placed netlist
(EQUIVALENT, 2,633 instances dropped in the candidate, as in section 10)
and the comparison of its abstract with release 1.1's passed, and so did
the fix's floorplan check (17 passed, the routed utilization skipped as in
section 8, the three spares of group 31 listed) and the comparison of its
abstract with release 1.3's (byte for byte). The lock check compared the
clone with the locked folder beside it and passed in all five. ``make
signoff`` took 4,165 s (69.4 minutes) and exited 0. Then ``signoff run
signoff/chn_compact_eco.toml --release`` on that build (8 threads, 1,106 s)
ended in SIGNOFF PASS with 31 checks passed.

.. code-block:: text

   level chn passed
   level chn-eco passed
   level chn_1250 passed
   level chn_compact passed
   level chn_compact-eco passed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       18 of 18 items passed, 164 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       4 of 4 items passed, 185 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS chn_compact-eco: 31 passed; not applicable: antenna, rebuilt, levels

The routed DEFs of releases 1.0 to 1.3 are byte for byte those of their own
release runs (SHA-256 beginning ``2e50c929``, ``2585a3b7``, ``c2813d61``
and ``5a85c31e``), and the fix's DEF (``bf895075``) is that of the working
build signed off in ``signoff_fix``. The 15 figures that the level records
are those of ``signoff_fix`` in both sign-offs of the release run: setup
+23.4 ps at SS, hold +6.9 ps at FF, 44,992 cells synthesized, 7,894.9 um2
of cells, 304,554 um of wire and 64.18 mW. The fix's own checks, clock
report and floorplan check gave the lines of section 8. The views of the
release run were not compared file by file with the working build's, whose
build folder was lost with a restart of the machine before the comparison.

The first release run of this commit was cut off by that restart while
``signoff run --release`` was running, after its ``make signoff`` had
passed (6,508 s, beside a continuous integration run); its build folder was
lost, so the whole release run above was made again from a fresh clone.

Continuous integration (``.ci/run``) from a clean clone of commit ``62ed9bb``
(the code of ``cb473e8`` with this record's first sections) with an empty
home, beside the ``--release`` sign-off: 11 of 11
checks passed in 1,015 s. On commit ``d6ad6ae``, which adds the kept DRC
seeds to the seed lists and the screening to section 10, 11 of 11 passed in
1,024 s.
