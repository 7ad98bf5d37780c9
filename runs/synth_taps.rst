..
   ============================================================================
   synth_taps.rst: trial synthesis at 6, 8 and 10 taps
   ============================================================================

###################################
Trial Synthesis at 6, 8 and 10 Taps
###################################

1 Purpose
=========

The taps per branch set the size of the block more than any other parameter,
and ``TAPS`` is to be chosen as the count whose block comes nearest 52,000
cells. The complete RTL was synthesized at 8 taps (``make synth``) and at 6
and 10 taps (``make synth_taps``), each variant from a build copy of the RTL
with ``TAPS`` set in ``chn_pkg`` and its prototype designed anew by the model
script.

2 Results
=========

All three runs used the functional constraints at 889 ps, the SS corner and
the LVT and SLVT cells. Area includes the register files. Slack is the
synthesis estimate of the layout, which met the clock in each run.

======  ======  =========  ==========  =========  ==========  =============
Taps    Cells   Registers  Area (um2)  Slack      Banks       From 52,000
======  ======  =========  ==========  =========  ==========  =============
6       40,324  8,222      6,697.5     +11 ps     3           -11,676
8       42,129  8,496      7,191.0     +1 ps      4           -9,871
10      45,117  8,774      7,810.7     +1 ps      5           -6,883
======  ======  =========  ==========  =========  ==========  =============

The filter bank units account for the difference. The table gives their
cells (and area in um2) at each count.

======  ==============  ==============  ================
Taps    ``u_mac``       ``u_coef``      ``u_hist``
======  ==============  ==============  ================
6       5,368 (767)     465 (59)        1,327 (897)
8       6,881 (1,002)   557 (73)        1,434 (1,168)
10      8,657 (1,247)   691 (90)        2,167 (1,484)
======  ==============  ==============  ================

A pair of taps adds 1,800 to 3,000 cells. The largest other units at 8 taps
are ``u_fft`` (about 10,800 cells) and ``u_farrow`` (about 10,000). At every
count the latest path lies inside the Farrow interpolator.

The model script gives the prototypes below. The rejection from 1.0 bin
spacing grows quickly with length, while the passband and the rejection from
1.5 bins hardly change.

======  ================  ====================  ====================
Taps    Passband ripple   Rejection at 1.0 bin  Rejection at 1.5 bin
======  ================  ====================  ====================
6       0.0019 dB         10.6 dB               80.1 dB
8       0.0019 dB         27.5 dB               81.2 dB
10      0.0020 dB         77.0 dB               80.1 dB
======  ================  ====================  ====================

3 Placement at 8 Taps
=====================

The flow was run at 8 taps through detailed placement, with the chains
stitched, to check the stages that continuous integration runs. The placed
block holds 44,201 cells on rows (taps, scan enable buffers and the repair of
global placement included) at 53.5% utilization. With ideal clocks and before
any timing repair, setup misses by 167 ps (TNS -20.7 ns) and hold by 10 ps.
The placed and stitched netlist was proved equal to the RTL, and the early
sign-off run passed its constraint checks on the placed DEF.

4 Decision and Open Points
==========================

Synthesized cells put 10 taps nearest 52,000 (6,883 short), ahead of 8 taps
(9,871 short), so ``TAPS`` is set to 10. The history then takes five register
files, two in the west column and three in the east one, and six memories are
placed in all. The bench passed all nine runs at 10 taps with new vectors
from the model (input rate 562.4 MS/s). Slack here is an estimate with ideal
clocks, and the register files' timing rests on their typical-only view, so
every timing figure above is an estimate. The 6 tap variant was neither
placed nor checked for equivalence.
