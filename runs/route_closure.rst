..
   ============================================================================
   route_closure.rst: port registers without repair gates, frozen outline
   ============================================================================

##################################################
Port Registers Without Repair Gates, Frozen Outline
##################################################

1 Cause
=======

The routed block of run ``route_ports`` drove the five ``out_chan`` pins
through an inverter pair. The repair log of that build shows which step put
it there. Design repair left the net alone, since the outputs have no slew
limit and it only noted the slowest of them:

.. code-block:: text

   [INFO RSZ-9982] 144 output port(s) have no buffer and no limit of slew;
   the slowest is out_chan[3] at 261.124.

Setup repair then split the net in its buffering pass (``rebuffer10738`` and
``rebuffer10739``). The port path itself had +241 ps of slack. The cause was
placement: the five ``out_chan`` registers stood 37 um below their pins,
pulled towards the slot logic that loads them, so their output net carried
19.5 fF and a 254 ps slew to the pin and to the scan input of a loop-filter
register, which is where setup repair found its gain.

A new rule, every port but the clocks and the scan ports meets its register
through at most its port buffer, was run on the ``route_ports`` databases
before the fix. It failed on the placed block (258 of 263 ports, the five
``out_chan`` pins). On the routed block it failed on 122 ports: the five
``out_chan`` pins and all 117 west inputs, where hold repair had put 560
buffers behind the port buffers.

2 Fix
=====

After global placement each north port register is moved under its pin,
three rows deep in pin order, and detailed placement legalizes it inside the
back end. From placement repair on, the nets of the east and north port
registers are kept from repair, on both sides of the port buffer that the
clock tree stage inserts.

The west inputs could not follow. A first rebuild with their nets kept as
well met setup but missed hold on every one of the 117 inputs:

.. code-block:: text

   fail hold/func/FF: -0.028573 ns (at least 0), bus_in[21] to u_bus/west[21]$_DFF_P_/D;
   117 of 18298 endpoints miss, by 2.761 ns in all

Their minimum input delay is zero against the mean clock arrival, the hold
uncertainty is 10 ps and the 5% derate splits early reference and late
capture clocks. A port register clocked near the mean then needs about
43 ps of delay at FF between pin and flop, and its port buffer gives 14 ps.
The kit's slowest buffer, HB4xp67, gives 30 ps at FF as a port buffer, which
would still leave about 13 ps to come from clocking the registers early,
against the 20 ps target for port registers against the mean at every
corner. That was not tried. The west inputs keep their hold buffers behind
the port buffer (420 in this build), the rule allows plain buffers there
alone, and the interface states it.

The rule stands in the floorplan check on the placed block and as the own
check ``port_registers`` on the routed one. The floorplan check and the own
utilization check now share one target and tolerance (54% within 2 points).

3 Run
=====

The layout was rebuilt from the synthesized netlist of the frozen RTL, and
the whole sign-off ran with ``--record`` on the result at commit ``7be9a3a``
(8 threads, 23 minutes), followed by the nine own checks. Slack is in ps.

=============================  ============  =============  ======================
Figure                         route_ports   route_closure  Remark
=============================  ============  =============  ======================
Placed setup, SS               +48.0         +51.7          estimate
Routed setup, SS               +21.4         +25.0          router, after the ECO
Routed hold, FF                +10.1         +10.0          router, after the ECO
Sign-off setup                 +27.6         +30.5          SS, func mode
Sign-off hold                  +9.6          +9.6           FF
Cells placed                   47,084        47,364         taps aside
Cells routed                   51,056        50,966
Hold buffers, routed ECO       737           616
Hold buffers behind west pins  560           420
Output pins with a gate        5             0
Die area                       16,958 um2    16,958 um2     goal at most 16,958
Power                          64.2 mW       63.7 mW        estimate
=============================  ============  =============  ======================

The sign-off verdict line:

.. code-block:: text

   SIGNOFF PASS chn: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record
   figures: die_area_um2=16958 core_area_um2=16343 cell_area_um2=7855.2
     power_mw=63.743 setup_slack_ns=0.030525 hold_slack_ns=0.009602

All nine own checks passed on the same database (``make own_checks``):

.. code-block:: text

   PASS vt_mix: SLVT 13.3 % of 50966 cells (6785), limit 32 %
   PASS utilization: 54.3 % of the core, target 54 % within 2 points
   PASS pin_pairing: 117 of 117 east pins on the layer and track of their west partner
   PASS port_registers: 263 of 263 ports meet their register through at most a port buffer, 420 hold buffers behind west inputs
   PASS memory_power: lowest 6.054 mW over 6 register files, least 2 mW
   PASS liberty_arcs: worst +0.54 ps (ss scan_out[5] late fall at 60ps_10.0fF), 0 of 6816 figures over 10 ps, 0 unpaired
   PASS row_seams: setup at ss, worst slack 567.4 ps into u1/bus_in[69] over 351 seam pins
   PASS row_seams: hold at ff, worst slack 56.0 ps into u1/bus_in[17] over 351 seam pins
   PASS scan_shift: 9 chains, 8839 flops, 2933 bits checked
   PASS reset_known: rtl, 4165 clk and 371 ring_clk cycles checked, 28 channel outputs
   PASS reset_known: netlist, 4165 clk and 371 ring_clk cycles checked, 28 channel outputs

The clock report at SS gives an insertion delay of 254.5 ps for ``clk`` and
207.8 ps for ``ring_clk``, skews of 20.8 and 24.6 ps, 6.6 ps between the west
and east bus registers (7.9 ps at FF) and at most 6.8 ps between a port
register and its clock's mean, at FF.

A ``make signoff`` from a clean checkout of commit ``39b842a``, with an
empty home folder and an empty build folder, rebuilt everything from
synthesis and repeated each figure exactly (setup 0.030525 ns, hold
0.009602 ns), with the record check matching all 17 recorded figures and all
nine own checks passing, in 29 minutes at 8 threads.

4 Bench and Mutants
===================

The bench now predicts every frame boundary from the pins, by the schedule of
the specification's section 5.4, and checks in all eleven runs that slot
``s`` of a sweep leaves exactly 12 + ``s`` cycles after its boundary and that
no output leaves in the window of a frame that is not swept. A latency of 13,
a predictor one cycle late and a warm-up two frames long each failed every
run. Four core resets of the minimum width were added at boundary + 0 to 3 of
a swept frame, so that a reset cuts a sweep inside its eight decision cycles.

The mutant figures are unchanged, 29 of 30 and 17 of 20, with the same four
survivors. Mutant 93 (the slot select of ``nco`` not cleared by reset) still
passes every run. After such a reset the stale select lasts at most two
edges, in which the back-end clock gate is closed and the sweep's enables
are clear, so it only turns the Farrow window ring that each slot refills
before its first interpolant. It shows in the RTL assertion ``a_select``,
which the mutant check leaves out.

Not checked: the flat timing of four instances is limited to the seam paths
of the own check ``row_seams``, and the hold buffers behind the west inputs
were counted but not placed by hand.
