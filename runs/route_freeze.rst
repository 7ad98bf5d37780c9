..
   ============================================================================
   route_freeze.rst: routed block of the frozen RTL
   ============================================================================

##############################
Routed Block of the Frozen RTL
##############################

1 Cause
=======

The first routed block (``route_first``) passed sign-off, but its Liberty
views gave the minimum period of ``clk`` 21 to 108 ps above the block's own
register-to-register figure. The view writer evaluates the period at the top
of its load table, about 160 fF on each output. The AGC's gain update and the
timing detector read ``out_i`` and ``out_q`` straight from the north port
registers, so after port buffering their logic hung on the nets that drive
those pins. The block's internal timing then depended on the chip's load on
``out_i`` and ``out_q``, and the block missed 889 ps at SS above about 60 fF.

2 Fix
=====

The AGC keeps a copy of the channel sample in its own register, loaded like
the port registers, and the detector and the gain update read the copy. The
port registers now drive their pins alone. Function and latency did not
change, and all nine bench runs passed. This is the last RTL change before
the freeze.

3 Run
=====

The whole flow was rebuilt from synthesis (``make gds``), and the whole
sign-off ran with ``--record`` on the result. The table below compares the
stages with the first routed block. Slack is in ps.

================  ===========  ============  ======================
Figure            route_first  route_freeze  Remark
================  ===========  ============  ======================
Placed setup, SS  +72.4        +44.1         within the 5% bar
Routed setup, SS  +21.0        +19.8         router, after the ECO
Routed hold, FF   +8.9         +9.7          router, after the ECO
Sign-off setup    +29.2        +24.5         SS, func mode
Sign-off hold     +9.0         +9.1          FF
Cells             51,822       51,786
IR drop           1.64%        1.59%         estimate
================  ===========  ============  ======================

The sign-off verdict line:

.. code-block:: text

   SIGNOFF PASS chn: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record
   figures: die_area_um2=16958 core_area_um2=16343 cell_area_um2=7854.9
     power_mw=63.924 setup_slack_ns=0.024488 hold_slack_ns=0.009138

The Liberty check now finds the period, setup, hold, clock-to-output and
clock-tree arcs within 0.7 ps at every corner. It still fails on 30 figures:
the recovery arcs of ``rst_n`` and ``ring_rst_n`` (117 to 225 ps optimistic,
since the view writer takes the synchronizers' clock latency off the arc that
the block bounds with ``-ignore_clock_latency``) and the pulse width of
``clk`` (15.6 to 23.9 ps pessimistic, with no reconvergence credit). Making
the synchronizers' clock pins ideal in the view session fixed the recovery
arcs to 0.04 ps but zeroed the minimum clock-tree arc, so it was not kept. The
item stays open in the pending list.

The other seven own checks passed: SLVT 13.9%, utilization 54.0% placed,
117 of 117 pin pairs, the lowest memory power 6.08 mW (estimate), row seams
+561 ps setup at SS and +63 ps hold at FF, 8,825 flops shifted through nine
chains, and no unknown control output after reset in RTL or netlist.
