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

4 Not Checked
=============

The run is in the model only. The bench holds the RTL to the model on the
test cases, but none of these signals was simulated on the RTL here. Levels
between half and full scale were not run beyond these two, nor any other
``AGC_TARGET``, loop setting, QPSK level or pulse shape, nor a channel with
one occupied neighbour.
