..
   ============================================================================
   route_first.rst: first routed block and whole sign-off
   ============================================================================

##################################
First Routed Block and Sign-Off
##################################

1 Run
=====

The block was built from a clean synthesis at 10 taps through the clock
tree, repair after the tree, routing, the routed ECO and the final stage
(``make gds``), and the whole sign-off ran on the result in both modes
(``signoff run signoff/chn.toml``). Every stage was run once, with 8 threads.
Timing at each stage is the router's own, with SS and FF libraries loaded in
one session and extracted parasitics from routing on.

2 Stages
========

The table below gives the figures of each stage. Slack is in ps, setup at SS
and hold at SS and FF.

==============  ========  =======  =======  ======  =================================
Stage           Setup SS  Hold SS  Hold FF  Cells   Added
==============  ========  =======  =======  ======  =================================
Placement       +72.4     -9.9     --       48,026  repair before the tree
Clock tree      +56.8     -52.9    -41.2    48,713  671 clock buffers
Repair          +22.9     +20.4    +7.8     50,151  1,565 hold buffers
Route           +21.0     +6.3     +0.3     51,058  906 hold buffers at global route
ECO             +21.0     +28.6    +8.9     51,822  764 hold buffers, 1,660 nets rerouted
==============  ========  =======  =======  ======  =================================

Global routing had no overflow and detailed routing ended with no violation.
Most hold buffers sit on scan paths between neighbouring flops, which the fast
corner makes short. The estimate of global routing reads hold at FF about
5 ps better than extraction, so the ECO stage adds its buffers in every run.

3 Clock Tree
============

The clock report measured the final database at each corner, one corner a
session. Every item passed.

======  =============  ========  ======================  ================
Corner  Mean arrival   Skew      Worst port register      West to east
======  =============  ========  ======================  ================
SS      223.7 ps       14.2 ps   6.2 ps from the mean     8.2 ps
TT      173.5 ps       13.6 ps   7.6 ps                   5.1 ps
FF      146.4 ps       17.2 ps   10.4 ps (north)          3.4 ps
======  =============  ========  ======================  ================

Insertion delay at SS is 250.2 ps for ``clk`` and 237.5 ps for ``ring_clk``,
against the limit of 350 ps.

4 Sign-Off
==========

The whole run passed 28 checks and failed one, ``record``, because
``runs/signoff.csv`` had no row yet. Its lines:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   ERROR record       0 of 1 items passed
   figures: die_area_um2=16958 core_area_um2=16343 cell_area_um2=7888.2
     power_mw=63.782 setup_slack_ns=0.029164 hold_slack_ns=0.009011

Setup slack at SS is +29.2 ps and hold at FF +9.0 ps. Paths into the register
files, their power and so the IR drop rest on the files' typical-only
Liberty, so those figures are estimates. DRC judged 36 of 176 windows, as the
command draws them, and LVS traced metal to the cells' pins with the register
files as black boxes, since the kit has no LVS deck.

The project's own checks then ran on the same database. Seven passed and one
failed: the Liberty views differ from the block's own timing by up to 213 ps
on the reset recovery arcs, by up to 22.5 ps on pulse width and by 21 to
96 ps on the minimum period of ``clk``, while every data and clock-tree arc is
within 3.3 ps. The item stands in the pending list.

5 Recorded Run
===============

The whole run was repeated on the same database with ``--record``
(``signoff_record``), which wrote ``runs/signoff.csv``. Every figure equalled
the first run's, and its verdict line was:

.. code-block:: text

   SIGNOFF PASS chn: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

The block is still not signed off, because the project's Liberty check fails.
That item needs views whose reset arcs follow the block's own bound.
