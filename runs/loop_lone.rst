..
   ============================================================================
   loop_lone.rst: timing loop of a channel alone on the lane
   ============================================================================

##########################################
Timing Loop of a Channel Alone on the Lane
##########################################

1 Run
=====

The loop figures of the reference model came from sub-bands with a channel
on every other bin or on every bin, whose gains settle at 590 to 1660. This
run measures the loop where the gain settles far below the initial 1024: one
channel on bin 5 with both neighbouring bins empty, the lane scaled so that
its largest value is 2047 (full scale) or 1024 (half scale). The signals are
64- and 256-QAM with root-raised-cosine pulses, and QPSK with pulses already
shaped to a raised cosine, each at -50 and +50 ppm with eight seeds on each
raster and the test cases' noise of 38 dB in the channel. The loop settings
are the reset values. The RTL and the model arithmetic are unchanged.

.. code-block:: text

   python3 model/loop_gains.py --lone 8                 26 s with 4 workers
   python3 model/loop_gains.py --lone 8 --gain 0x40     AGC_GAIN0 at 64

2 Results
=========

The lines below are from the first command's output (frames from the first
live frame as median/largest, offsets and jitter in symbols).

.. code-block:: text

   signal            QAM full   QAM full   QAM half   QAM half   QPSK RC full  QPSK RC full
   raster            8 MHz      6 MHz      8 MHz      6 MHz      8 MHz         6 MHz
   final gain        101-154    98-142     209-295    209-279    96-116        96-121
   integrator max    83         69         46         54         112           148
   offset max        0.083      0.077      0.048      0.066      0.343         0.356
   slips             0          0          0          0          13            26
   set early         5          3          4          2          14            11

With ``AGC_GAIN0`` at 64 the largest integrator and offset became 28 and
0.031 (8 MHz) and 36 and 0.042 (6 MHz) for the full-scale QAM channels, and
20 and 0.079 (8 MHz) and 78 and 0.276 (6 MHz) for QPSK, with no slip.

3 Cause and Outcome
===================

A strong channel starts at a gain several times its final one, so its
outputs clip while the gain falls and the detector's errors are large. The
integrator, which moves only on errors of about 2^15 or more at ``ki_shift``
16, winds up and then stays, and the proportional path holds the
loop off centre to cancel it. For 64- and 256-QAM this more than doubles the
largest offset of the alternate-bin sub-bands (0.034), without a slip. QPSK
with raised-cosine pulses slips at the reset settings and stays up to 0.28
symbol off centre even from a gain of 64, so the signal itself adds to the
offset.

No setting or RTL changed. The integration notes (Bonnethead-CHN Integration
Notes, section 5) now bound the signals for which the reset loop settings are
specified, and the reference model gives the figures (Reference Model,
section 3). The lock flag set before the loop acquired in 14 of the 128 QAM
channels, so the model's description no longer says that the flag stays
clear until the loop has held the symbol centres.

4 Longer Runs
=============

The offsets above are the largest of 32 or 16 channels, and those of the
sub-band study the largest of 13. A later run of the model measured how the
offsets spread, with more channels and over the range of levels. The first
command repeats the study above with 250 runs for each order and offset, the
others run 64- and 256-QAM channels with root-raised-cosine pulses on bin 5
at largest lane values spread evenly from 130 to 400 (at which the gains
settle around those of the alternate-bin sub-bands) and from 400 to full
scale. Runs from the tenth on take seeds of their own, so that the figures
of ``--lone 8`` are unchanged.

.. code-block:: text

   python3 model/loop_gains.py --lone 250 --workers 8                       2 min 36 s
   python3 model/loop_gains.py --levels 1000 --workers 8                    4 min 03 s
   python3 model/loop_gains.py --levels 500 --peaks 400 2047 --workers 8    1 min 54 s
   python3 model/loop_gains.py --levels 250 [--taps 6] --workers 3          TAPS 10 and 6

Lines from the outputs (offsets in symbols):

.. code-block:: text

   largest lane value  130-400    130-400    400-2047   400-2047   2047       2047
   raster              8 MHz      6 MHz      8 MHz      6 MHz      8 MHz      6 MHz
   runs                4000       4000       2000       2000       1000       1000
   final gain          541-2084   550-2091   97-663     105-637    93-158     96-155
   offset mean         +0.014     +0.019     +0.015     +0.022     +0.016     +0.023
   offset spread       0.008      0.010      0.019      0.023      0.026      0.030
   offset max          0.041      0.057      0.077      0.108      0.090      0.129
   slips               0          0          0          0          0          0

At half scale the largest offsets were 0.061 and 0.075. QPSK with
raised-cosine pulses slipped 853 and 1,627 times in 500 channels a raster
and was held up to 0.449 and 0.490 symbol off centre. ``--levels 250`` gave
largest offsets of 0.044 and 0.054 at ``TAPS`` 10 and 0.036 and 0.055 at
``TAPS`` 6, with mean offsets within 0.001 of each other.

The loops sit slightly late on average, and a sample's largest offset
grows with the number of channels, so the 0.035 and 0.09 symbol that the
integration notes gave were exceeded. They now bound the offset at 0.06
symbol at the levels of the alternate-bin sub-bands and at 0.15 symbol up to
full scale, each about four standard deviations above the mean, and put the
QPSK figure at 0.49 symbol (Bonnethead-CHN Integration Notes, section 5).
The reference model gives the table (Reference Model, section 3).

5 Not Checked
=============

The runs are in the model only. The bench holds the RTL to the model on the
test cases, but none of these signals was simulated on the RTL here. No
other ``AGC_TARGET``, loop setting, QPSK level or pulse shape was run, nor a
channel with one occupied neighbour. The bounds are set from the runs'
spread, about four standard deviations above the mean; no run shows that no
channel lies beyond them.
