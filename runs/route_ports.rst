..
   ============================================================================
   route_ports.rst: output port registers without a gate to their pins
   ============================================================================

###########################################
Output Port Registers Driving Their Pins
###########################################

1 Cause
=======

The routed block of run ``route_review`` was audited pin by pin, following
each output port back through the netlist to its register. Every one of the
151 outputs of the row bus, the ring and the north bus had an inverter
between its flop and its port buffer:

.. code-block:: text

   100  bus_out:        BUFx4/Y <- INVx1/Y <- SDFHx1/QN
    27  out_*:          BUFx4/Y <- INVx1/Y <- SDFHx1/QN
    17  ring_out_*:     BUFx4/Y <- INVx1/Y <- SDFHx1/QN

The kit's flops have an inverted output alone, and synthesis keeps each
register's polarity so that the equivalence proof can pair registers by
name. A register that holds the port's value therefore needs an inverter
after it. The interface promises no logic between a pin and its flop, and
the inverter also sat in every output path's timing.

2 Fix
=====

The east bus, east ring and north registers hold their words inverted
(``east_n``, ``east_data_n``, ``out_*_n`` and the like), and each port is the
register's inverted output. The flop's output then drives the port buffer
directly. The west bus registers feed the east ones from their inverted
output too, so the bus crosses the block with no gate at all. Function and
latency are unchanged, and the eleven bench runs pass, in Verilator and with
the assertions in force.

After the change every output is a flop and its port buffer, except
``out_chan``, where placement repair drove the pins through an inverter pair
(``BUFx4 <- INVx1 <- INVx1 <- SDFHx1/QN``), which buffers and does not
invert.

3 Run
=====

The whole flow was rebuilt from synthesis (``make gds``), and the whole
sign-off ran with ``--record`` on the result. Slack is in ps.

=================  ============  ============  ==========================
Figure             route_review  route_ports   Remark
=================  ============  ============  ==========================
Placed setup, SS   +64.7         +48.0         within the 5% bar
Routed setup, SS   +21.0         +21.4         router, after the ECO
Routed hold, FF    +9.8          +10.1         router, after the ECO
Sign-off setup     +25.9         +27.6         SS, func mode
Sign-off hold      +9.5          +9.6          FF
Cells              51,399        51,056
IR drop            1.63%         1.63%         estimate
=================  ============  ============  ==========================

The sign-off verdict line:

.. code-block:: text

   SIGNOFF PASS chn: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record
   figures: die_area_um2=16958 core_area_um2=16343 cell_area_um2=7887.8
     power_mw=64.188 setup_slack_ns=0.027606 hold_slack_ns=0.0096

All eight own checks passed on the same database (``make own_checks``):

.. code-block:: text

   PASS vt_mix: SLVT 14.0 % of 51056 cells (7168), limit 32 %
   PASS utilization: 54.2 % of the core, target 54 % within 2 points
   PASS pin_pairing: 117 of 117 east pins on the layer and track of their west partner
   PASS memory_power: lowest 6.054 mW over 6 register files, least 2 mW
   PASS liberty_arcs: worst -0.61 ps (ss out_chan[0] early rise at 20ps_2.0fF), 0 of 6816 figures over 10 ps, 0 unpaired
   PASS row_seams: setup at ss, worst slack 532.7 ps into u1/bus_in[15] over 351 seam pins
   PASS row_seams: hold at ff, worst slack 58.7 ps into u1/ring_in_data[7] over 351 seam pins
   PASS scan_shift: 9 chains, 8839 flops, 2933 bits checked
   PASS reset_known: rtl, 4165 clk and 371 ring_clk cycles checked, 28 channel outputs
   PASS reset_known: netlist, 4165 clk and 371 ring_clk cycles checked, 28 channel outputs

The clock report at SS gives an insertion delay of 253.4 ps for ``clk`` and
245.3 ps for ``ring_clk``, a skew of 24.1 ps, 4.2 ps between the west and east
bus registers (6.4 ps at FF) and at most 8.0 ps between a port register and
its clock's mean. The seam hold margin fell from +71.3 to +58.7 ps, because
the east registers now reach their pins one gate sooner.

A ``make signoff`` from a clean checkout of commit ``f16c1cf`` then rebuilt
everything from synthesis and repeated each figure exactly (setup
0.027606 ns, hold 0.0096 ns), with the record check matching all 17 recorded
figures and all eight own checks passing, in 23 minutes at 8 threads.
