..
   ============================================================================
   place_repair.rst: timing repair in the placement stages
   ============================================================================

###############################
Timing Repair in the Placement
###############################

1 Starting Point
================

At 10 taps the flow ran no repair of its own between global and detailed
placement. From a clean build the placed block missed setup at SS by 200 ps
(TNS -29.5 ns, 270 failing endpoints), and one net of the core reset tree
broke the slew limit with 665 ps against 320 ps. The table below groups the
worst failing endpoints by start and end register.

=========  =========  ===================================================
Slack      Endpoints  Start and end
=========  =========  ===================================================
-199.9 ps  36         ``u_fft/out_pos`` to ``u_agc/gain_slot``
-195.8 ps  144        ``u_loop/loop_slot`` to ``u_nco/phase``
-125.0 ps  1          ``u_fft/out_pos`` to ``u_loop/locked``
-81.0 ps   7          ``u_agc/agc_slot`` to ``u_ted/diff_*_c4``
-70.8 ps   21         ``u_nco/sweep_count`` to ``u_farrow/*c1_f1``, ``*c3_f1``
=========  =========  ===================================================

2 Cause
=======

The worst path runs from the FFT position through the frame boundary and
restart logic, which synthesis leaves at the top level, into the AGC gains.
Cells of the top level and some of the buffers that timing-driven global
placement kept belong to no unit, so they are in no region. Global placement put some
of them inside the exclusive unit fences, and legalization then pushed them
out. The boundary logic landed at the south edge and at the east strip, and
the path crossed the core twice, from (75, 35) to (75, 9), (150, 74),
(150, 93) and back to (76, 97) um. The reset buffers were pushed out of the
fences in the same way, which left the slew violation.

Global placement also kept the sizing of its own repair, which had moved
47% of the cells to RVT, six of the eleven cells on the worst path among
them. Synthesis uses LVT and SLVT only.

3 Fix
=====

A repair stage, ``flow/place_repair.tcl``, now runs between chain stitching
and detailed placement. It repairs slew and capacitance with a margin of 20%
of each limit and cuts long wires (over 100 um in these runs, over 180 um
since ``place_select``), legalizes, repairs setup with a margin of 20 ps and
legalizes again. Before each legalization every cell of no unit whose centre
lies inside a fence joins that fence's region, so that it stays beside the
logic it serves. Global placement keeps none of its own
buffers and sizes, and RVT is barred from the layout's repairs.

4 Runs
======

Each run below went from a clean build through detailed placement. Slack
and TNS are at SS with the flow's constraints (5% OCV, 27 ps setup
uncertainty, ideal clocks), with wires estimated from the placement. Cells
count everything on rows, taps included.

=====================  ===========================  =========  ========  ======  ===================
Run                    Change                       WNS        TNS       Cells   LVT / SLVT / RVT
=====================  ===========================  =========  ========  ======  ===================
``place_base``         none                         -199.9 ps  -29.5 ns  50,042  41.6 / 11.3 / 47.0
``place_repair_rvt``   repair stage, RVT allowed    +52.3 ps   0         50,652  42.8 / 16.6 / 40.5
``place_repair``       RVT barred                   +57.4 ps   0         50,295  80.0 / 20.0 / 0.0
``place_repair_keep``  placer keeps its own repair  +54.1 ps   0         51,373  80.5 / 19.5 / 0.0
=====================  ===========================  =========  ========  ======  ===================

With RVT allowed, setup repair sized 37,574 cells, 33,338 of them to another
flavour, mostly to RVT on paths with slack. That is leakage recovery, and
before the clock tree and the routes it spends slack that those stages will
need, so RVT stays out of the repairs. Leakage can be recovered with RVT once
the routed timing is known. Keeping the placer's own
repair added 1,078 cells and lost 3 ps, so it is not kept.

In ``place_repair`` the three worst groups of the starting point have
+285 ps (position to gains), +118 ps (loop slot to phase) and +81 ps (sweep
count to Farrow coefficients) of slack, no endpoint fails, and the worst
slew is 201 ps. Utilization is 53.9% of the core.

5 Open Points
=============

Setup repair runs after the chains are stitched, and it buffers some
functional nets that also feed a scan input with pairs of inverters. Every
chain keeps an even number of them, so no chain changes polarity, but the
chain walk of ``scripts/check_floorplan.tcl`` follows buffers only and fails
on them. Hold before the tree misses by 10 ps at the row bus inputs, whose
minimum input delay is 0, as it did before. All figures rest on placement
estimates with ideal clocks and on the register files' typical-only view, so
they are estimates.
