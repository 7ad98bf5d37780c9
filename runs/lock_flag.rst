..
   ============================================================================
   lock_flag.rst: lock flag errors in fully loaded and sparse bands
   ============================================================================

#################################################
Lock Flag Errors in Fully Loaded and Sparse Bands
#################################################

1 Run
=====

The lock flag was measured on the bit-exact model against the true symbol
timing of the generated channels, at the reset loop settings (``LOOP``
0x1A04, ``AGC_TARGET`` 0x0100, ``AGC_GAIN0`` 0x0400) and ``LOCK_THR`` 10.
The RTL and the model arithmetic are unchanged. The run was made on each
raster with 4 workers, and the figures below are quoted from the output of
these two commands, rounded in places.

.. code-block:: text

   python3 model/lock_flag.py                 8 MHz raster, 224 s
   python3 model/lock_flag.py --raster 6      6 MHz raster, 242 s

A band is generated as the test cases are (64-QAM or 256-QAM, offsets within
50 ppm, levels within 2 dB, 38 dB in the channel) and passed through the
filter bank and the FFT. A fully loaded band carries a channel on each of the
64 bins (seeds 100 to 111), and a sparse band one on every fourth bin, so
that each channel has two empty neighbours (seeds 200 to 223). A trial runs
one slot on the captures of one bin for 8,000 frames from the slot's start,
which is 500 us at 8 MHz and 667 us at 6 MHz. Slots do not interact in the
model, so all trials of a band share its captures. Eight slots of the first
band of each loading were also run through the whole chain, and their traces
matched the trials exactly.

The trials of each raster are listed below. The wrong steps are those that
firmware can write by mistake, and the empty bins are those that a slot meets
when a planned channel is absent.

==============================================  =============  ==============
Trial                                           Full band      Sparse band
==============================================  =============  ==============
Correct step on a channel                       768            384
Step 2% long                                    96             96
Step 2% short                                   96             96
Step of the other raster                        96             96
Step left at its reset value 0                  96             96
Empty bin next to a channel                                    384
Empty bin two bins from the nearest channel                    384
==============================================  =============  ==============

A loop is truly locked at an on-time interpolant when its last 32 on-time
instants lie within 0.15 symbol of the symbol centres on average and within
0.1 symbol rms. A slot on an empty bin is never truly locked. Both the flag
and this judgement hold from one on-time interpolant to the next. A missed
lock is a clear flag on a truly locked loop, counted at the last frame of a
correct-step trial or over the frames of its second half. A false set is a
set flag on a loop that is not truly locked, counted for the other trials in
any frame or over the frames of their second half. A correct-step loop that
is not truly locked in a frame of the second half is off centre, and the
share of those frames with the flag set is given as well. The flag has
settled when it does not change in the last 2,000 frames, and its settling
time is the frame of its last change. A frame lasts 62.5 ns (70.3 ``clk``
cycles) at 8 MHz and 83.3 ns (93.8 cycles) at 6 MHz.

2 Results
=========

The table below gives the figures at ``LOCK_THR`` 10, with the 95% interval
of each rate in parentheses. Per-trial intervals are Wilson intervals, and
per-frame ones come from resampling whole trials. Times count from the
slot's start.

=================================  ================  ================  ================  ================
Figure                             8 MHz full        8 MHz sparse      6 MHz full        6 MHz sparse
=================================  ================  ================  ================  ================
Truly locked at the end            713 of 768        384 of 384        653 of 768        384 of 384
Missed lock, per trial             8.0%              0.0%              20.2%             0.0%
                                   (6.2 to 10.2)     (0.0 to 1.0)      (17.3 to 23.5)    (0.0 to 1.0)
Missed lock, per frame             7.26%             0.00%             19.87%            0.25%
                                   (6.54 to 8.03)    (0.00 to 0.01)    (18.57 to 21.15)  (0.09 to 0.47)
False set, per trial               93.0%             3.9%              95.3%             1.0%
                                   (90.0 to 95.1)    (2.9 to 5.2)      (92.7 to 97.0)    (0.6 to 1.8)
False set, per frame               6.87%             0.04%             7.79%             0.01%
                                   (6.02 to 7.77)    (0.02 to 0.06)    (6.83 to 8.81)    (0.00 to 0.02)
Set while off centre, per frame    74.3%                               56.6%
Flag first set, median             37.7 us           20.5 us           57.8 us           31.4 us
Flag first set, 99th percentile    130.1 us          74.4 us           230.7 us          109.1 us
Settled trials                     351 of 768        382 of 384        137 of 768        372 of 384
Settled flag, median               unsettled         22.4 us           unsettled         38.9 us
Settled flag, 99th percentile      unsettled         81.4 us           unsettled         unsettled
=================================  ================  ================  ================  ================

In the sparse band the lock average of a locked loop came down to 9 at
8 MHz and to 4 at 6 MHz, which left a few flags blinking clear to the end of
their trials. At 8 MHz the false sets of the sparse band come from the empty
bins next to a channel (33 of 384 trials) and from the steps 2% long (12 of
96), and they cover 0.10% and 0.08% of those trials' second halves.

The lock average over the second half of the 8 MHz trials spans the ranges
below.

==========================  ==============  ==============
Trial                       Full band       Sparse band
==========================  ==============  ==============
Correct step                -24 to 51       9 to 47
Wrong steps                 -27 to 31       -14 to 15
Empty bins                                  -12 to 12
==========================  ==============  ==============

The other thresholds give the per-frame rates below (8 MHz). None of them
brings both rates of the full band under 2%.

========  ===========  ==========  =============  ============
LOCK_THR  Full missed  Full false  Sparse missed  Sparse false
========  ===========  ==========  =============  ============
6         2.28%        19.95%      0.00%          1.26%
10        7.26%        6.87%       0.00%          0.04%
14        18.42%       1.78%       0.18%          0.00%
18        37.01%       0.46%       2.69%          0.00%
========  ===========  ==========  =============  ============

Firmware reads were judged as series of ``STATUS`` reads that start at every
frame from 2,500 frames (8 MHz) or 3,000 frames (6 MHz) after the slot's
start, which is the 99th percentile of the first set rounded up. A series
takes a lock when enough of its reads show the flag set. The table below
gives the share of series that take a lock on a wrong step or an empty bin
(false) and the share that miss a loop locked at every read (missed), in
percent.

=========  ======  ==============  ==============  ==============  ==============
Set reads  Apart   8 MHz full      8 MHz sparse    6 MHz full      6 MHz sparse
=========  ======  ==============  ==============  ==============  ==============
1 of 1             6.92 / 7.59     0.03 / 0.00     7.76 / 19.89    0.01 / 0.25
5 of 5     20 us   0.10 / 19.83    0.00 / 0.02     0.29 / 39.55    0.00 / 0.87
2 of 3     40 us   2.86 / 3.05     0.00 / 0.00     3.95 / 13.28    0.00 / 0.13
3 of 5     40 us   1.23 / 1.31     0.00 / 0.00     1.83 / 9.26     0.00 / 0.07
5 of 9     40 us   0.05 / 0.36     0.00 / 0.00     0.59 / 4.72     0.00 / 0.00
=========  ======  ==============  ==============  ==============  ==============

Each cell gives the false share before the missed one. In both loadings and
rasters a slot on an empty bin ended with a ``GAIN`` at least 2.11 times the
median ``GAIN`` of the correct-step slots of its band, and a slot on a
channel at 0.71 to 1.36 times that median.

3 Cause
=======

With a channel on every bin the prototype passes the band edges of both
neighbours into the bin. They raise the midpoint magnitudes and vary the
on-time ones, so the lock average of a locked loop falls below zero at times
while that of a loop on a wrong step reaches 31. No threshold separates the
two, so firmware has to combine several reads. Reads 40 us apart, about one
time constant of the average (256 symbols, 37 us at 8 MHz), combine well,
and 5 of 9 set reads bring both rates under 0.4% at 8 MHz. The neighbours
also pull the loop off centre. At the end 55 of the 768 correct-step loops
at 8 MHz were not truly locked, and 32 of them would pass with 0.2 symbol
allowed. The flag cannot show this and read set in 74% of the off-centre
frames. The 6 MHz raster fares worse, likely because its roll-off of 0.12
leaves the detector less excess bandwidth than 0.15 does, but the run does
not separate that cause.

The lock detector stays as it is in this release. The reading rule for
firmware that follows from these figures is given in the integration notes
(Bonnethead-CHN Integration Notes, section 4.3).

4 Not Checked
=============

The flag logic was run in the model only, and the bench compares the RTL with
the model on cases with a channel on every other bin. Loadings between the
two of this run (one neighbour occupied, or channels on alternate bins, which
``loop_gains.py`` covers), level differences beyond 2 dB between neighbours,
other loop settings and thresholds other than 6, 10, 14 and 18 were not run.
A commit that changes only a slot's step does not restart the slot, so its
average and flag carry over, and that case was not run either. Flag changes
rarer than once in a trial (500 us at 8 MHz) would not show. Trials on one
band share its channels, while the intervals treat trials as independent, so
the intervals are somewhat too narrow. No demodulator judged whether a loop
off centre is still usable.
