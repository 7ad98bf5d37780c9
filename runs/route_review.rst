..
   ============================================================================
   route_review.rst: routed block after the second review's fixes
   ============================================================================

#########################################
Routed Block after the Second Review
#########################################

1 Cause
=======

A second reading of the plan raised five cases (Design Review of the Plan,
Second Review). Each got a directed test or an assertion and was run on the
frozen RTL of commit ``a6084b9``. Four held and needed RTL changes, so the
freeze was lifted for them:

* S1. The ring node paired words by counting them from its reset. On the
  frozen RTL the new ring reset run failed with ``ring word 595a left with no
  word taken`` and ``read of register 14 returned 9235, expected 000a``.
* S2. A commit waited for a frame boundary forever once a frame had left the
  FFT. With the selected lane idle the lane run failed with ``writes still
  refused 1430 ns after the commit``.
* S4. A lane change left the old lane's samples in the history and the loop
  state of unchanged slots, and the lane run's new stream missed the model
  from frame 22 on.
* S5. The reset synchronizers asserted asynchronously into synchronous resets.
  No run shows metastability, so this one rests on the structure alone.

S3 held already. The shadow registers clear one ``ring_clk`` cycle after the
commit request drops, and six ring resets against a pending commit each gave
one of the two allowed outcomes (four applied at boundary 499 or 500, two
dropped). With the shadow cleared at the same edge as the request, the new
RTL assertion failed in that run.

2 Fix
=====

The ring node frames packets by idle cycles and follows ``ring_in_valid``
through its reset. A commit waits at most 1,024 cycles for a boundary. A
commit that changes the lane, or that is applied after the wait, restarts the
engine for three cycles, with the FIFO flushed and the configuration, the
overflow flag and the ring side kept. Both reset synchronizers became plain
two-flop synchronizers, and the reset inputs became timed inputs of one core
period into them, with their clock latency kept. The Liberty views then carry
the reset arcs within 0.5 ps, against up to 212 ps before.

The views' pulse width tables at ``clk`` and ``ring_clk`` are now filled from
the block's own pulse width checks. The model writer leaves out the credit
for the part of the tree that both edges of a pulse share. With that credit
off, the block's own check reads the same figure as the writer (420.5 ps
against 441.7 ps of actual width at the tightest register, SS), which placed
the cause.

The bench gained the runs ``lane`` and ``commit_reset`` and reset pulses of
the minimum width. The sign-off bench build leaves the RTL assertions out, so
``make check_assertions`` repeats every run in the simulator with them in
force, and CI runs it.

3 Run
=====

The whole flow was rebuilt from synthesis (``make gds``, 6 threads), and the
whole sign-off ran with ``--record`` on the result. Slack is in ps.

=================  ============  =============  ==========================
Figure             route_freeze  route_review   Remark
=================  ============  =============  ==========================
Placed setup, SS   +44.1         +64.7          within the 5% bar
Routed setup, SS   +19.8         +21.0          router, after the ECO
Routed hold, FF    +9.7          +9.8           router, after the ECO
Sign-off setup     +24.5         +25.9          SS, func mode
Sign-off hold      +9.1          +9.5           FF
Cells              51,786        51,399
SLVT share         13.9%         12.9%
IR drop            1.59%         1.63%          estimate
=================  ============  =============  ==========================

The sign-off verdict line:

.. code-block:: text

   SIGNOFF PASS chn: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record
   figures: die_area_um2=16958 core_area_um2=16343 cell_area_um2=7861.6
     power_mw=63.68 setup_slack_ns=0.025922 hold_slack_ns=0.00945

All eight own checks passed on the same database (``make own_checks``):

.. code-block:: text

   PASS vt_mix: SLVT 12.9 % of 51399 cells (6617), limit 32 %
   PASS utilization: 54.4 % of the core, target 54 % within 2 points
   PASS pin_pairing: 117 of 117 east pins on the layer and track of their west partner
   PASS memory_power: lowest 6.054 mW over 6 register files, least 2 mW
   PASS liberty_arcs: worst -0.57 ps (ss scan_out[7] early rise at 20ps_2.0fF), 0 of 6816 figures over 10 ps, 0 unpaired
   PASS row_seams: setup at ss, worst slack 509.4 ps into u1/bus_in[27] over 351 seam pins
   PASS row_seams: hold at ff, worst slack 71.3 ps into u1/bus_in[89] over 351 seam pins
   PASS scan_shift: 9 chains, 8839 flops, 2933 bits checked
   PASS reset_known: rtl, 4165 clk and 371 ring_clk cycles checked, 28 channel outputs
   PASS reset_known: netlist, 4165 clk and 371 ring_clk cycles checked, 28 channel outputs

The clock report at SS gives an insertion delay of 253.0 ps for ``clk`` and
212.8 ps for ``ring_clk``, a skew of 15.7 ps, 7.0 ps between the west and
east bus registers and at most 4.9 ps between a port register and its
clock's mean (9.6 ps at FF).

4 Mutants
=========

The mutant draw follows the RTL's text, so it moved with the new RTL. The
bench catches 29 of 30 mutants over all modules and 17 of 20 in control
logic, against bars of 26 and 14. Four survive. The one in the sweep counter's
compare changes only the opening of a clock gate. The other three change
nothing that any legal input shows:

* The reset of the slot select in ``nco`` stuck off. The stale select can act
  only on a back-end clock edge, and after a reset or restart the back-end
  gate opens again only at a frame boundary, a slot restart or a reset, none
  of which can come within the seven cycles the stale select lasts. The
  interpolator windows it may still turn are refilled with three samples
  before any slot's first interpolant.
* The reset of the detector's valid bit ``interp_c4`` stuck off. Its source
  is cleared at the first reset edge, so the bit reads 0 from the second, and
  every reset lasts at least three cycles.
* The reset value of ``farrow_first`` inverted. The lone marker that it sends
  clears the detector and loop state of one slot, which that slot's own
  marker clears again three frames before its first interpolant, and it
  writes no phase, gain, flag or output.

A mutant that stretches the engine restart one cycle past a core reset
survived the first draw and is now caught by a gain read after a core reset
that meets a pending commit.
