..
   ============================================================================
   place_select.rst: one-hot slot selects in the back end
   ============================================================================

####################################
One-Hot Slot Selects in the Back End
####################################

1 Worst Paths after the Repair
==============================

With the placement repair of ``place_repair`` the block met the clock at SS
with +57.4 ps, but two groups of back-end paths met only because setup repair
had sized them up with SLVT cells and wide buffers. The table below gives
their slack after design rule repair and before setup repair, which shows
the paths as the RTL builds them.

=========  =========  ===================================================
Slack      Endpoints  Start and end
=========  =========  ===================================================
-236.3 ps  27         ``u_nco/sweep_count`` to ``u_farrow/*c1_f1``
-230.2 ps  24         ``u_nco/sweep_count`` to ``u_farrow/*c3_f1``
-57.1 ps   30         ``u_nco/sweep_count`` to ``u_nco/phase``
-50.2 ps   8          ``u_nco/sweep_count`` to ``u_nco/ontime``
-48.0 ps   114        ``u_loop/loop_slot`` to ``u_nco/phase``
-47.3 ps   48         ``u_nco/sweep_count`` to ``u_farrow/window``
=========  =========  ===================================================

2 Cause
=======

The sweep count gave the slot number, whose three bits selected the new
sample from the 256-bit hold bank and the state of the slot in the NCO. Each
select bit fanned out to several hundred mux inputs, and the Farrow
coefficient sums followed in the same cycle. The phase write read the mu and
step of the loop's slot by its number, added the two and the loop adjustment
in 19 bits, clamped the sum and loaded it, all in one cycle.

The path from the FFT position to the AGC gains, the worst one before the
repair, was left as it is. Once its logic stayed inside the fences it met
with +266 ps, so the frame boundary stays combinational.

3 Fix
=====

The RTL of ``nco``, ``farrow``, ``loop_filter`` and ``chn`` changed. No
latency, output or order changed, and the nine-cycle loop of the
specification's section 4 is as before.

* The NCO keeps the slot under the sweep as a one-hot register,
  ``sample_select``, which shifts once a cycle from the sweep start. The slot
  state in the NCO and the hold bank in the interpolator are read through
  AND-OR selects on it, and ``sample_valid`` is the OR of it with the slot
  enables.
* The phase write reads mu and step a cycle ahead, while the loop filter
  forms the adjustment, and registers their sum in ``phase_base``. The slot
  comes one-hot from a register loaded with the detector's slot
  (``read_select``). The write cycle adds only the adjustment and loads the
  slot that a registered one-hot ``write_select`` names. Mu and step cannot
  change in between, since a slot has one interpolant a sweep and the step
  loads only between sweeps.

The assertions ``a_select``, ``a_base_current`` and ``a_write_select`` check
in every cycle that the one-hot selects and the early sum equal what the slot
numbers select. They held in all nine bench runs, as did ``a_loop_budget``.

4 Runs
======

Each run below went from a clean build through detailed placement, and the
last three through global route. Slack is at SS after detailed placement,
with ideal clocks and wires from the placement. The first run had the old RTL
and a wire cut at 100 um. The second brought
the one-hot sweep select and the early read by slot number, the third raised
the wire cut to 180 um, and the fourth read the early sum through the one-hot
``read_select``.

=========================  =========  ======  ======  ============
Run                        WNS        Cells   SLVT    Utilization
=========================  =========  ======  ======  ============
``place_repair``           +57.4 ps   50,295  20.0%   53.9%
``place_select_wire100``   +66.5 ps   51,140  16.0%   54.4%
``place_select_number``    +67.5 ps   50,909  16.4%   54.4%
``place_select``           +65.8 ps   51,570  20.9%   54.9%
=========================  =========  ======  ======  ============

The cut at 100 um buffered 196 long wires, under the spacing below which the
router warned that a cut adds delay, and the cut at 180 um only 15, for the
same slack, so 180 um is kept. The early read by slot number moved the
problem to the loop filter's slot register, which missed by 209 ps before
setup repair (16 endpoints) and needed wide buffers to reach its loads in the
NCO. With ``read_select`` the phase paths have over 300 ps before setup
repair, and the sweep select paths miss by 17 and 25 ps there. The table
below gives the slack of the groups after all repair.

======================  ================  ================
Endpoints               ``place_repair``  ``place_select``
======================  ================  ================
``u_nco/phase``         +118.0 ps         +198.2 ps
``u_nco/phase_base``    none              +138.6 ps
``u_farrow/*c1_f1``     +85.3 ps          +122.7 ps
``u_farrow/*c3_f1``     +76.9 ps          +121.8 ps
======================  ================  ================

The last change added eight registers and little logic, yet setup repair
resized 18,807 cells in that run against 15,949 in the one before, and the
cell count and SLVT share follow that. The whole-block figures of the last
three runs therefore do not rank their RTL, and the group slacks above do.
In ``place_select`` only three endpoints have less than 80 ps of slack, all
of them multipliers of the Farrow interpolator and the filter bank.

5 Result
========

The final run, ``place_select``, is summarized below.

=====================================  ======================================
Figure                                 Value
=====================================  ======================================
Setup WNS, TNS at SS, placed           +65.8 ps, 0
Setup WNS, TNS at SS, global route     +64.6 ps, 0
Hold WNS before the tree               -9.9 ps (row bus inputs)
Cells on rows, taps included           51,570 (48,716 without taps)
Registers                              8,816
Utilization                            54.9% of the core
Vt mix                                 79.1% LVT, 20.9% SLVT, no RVT
Worst slew                             230 ps against a 320 ps limit
Global route overflow                  1 track on M3, in the filter bank
                                       channel at (34, 75) um
=====================================  ======================================

The placed netlist was proved equal to the RTL, the bench passed in all nine
runs, and the early sign-off run passed on the placed DEF. The floorplan
check passed but for its chain walk, which stops at the inverter pairs that
setup repair puts on nets feeding scan inputs (``place_repair``). These are
placement estimates with ideal clocks, and the register files rest on a
typical-only view.

6 Maps
======

The density and congestion maps of the placed block, as the flow builds it
now (``make layout_picture``, ``flow/picture.tcl``), are kept beside this
record as ``place_select_density.png`` and ``place_select_congestion.png``.
The MAC channel between the memory columns is the densest region, without a
hot spot, and the congestion estimate peaks only over the register files,
whose obstructions block M1 to M4. The routing stage's global route of the
same placement reported no overflow (``route_first``), against the one M3
track of the estimate above.
