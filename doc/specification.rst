..
   ============================================================================
   specification.rst: Bonnethead-CHN block specification
   ============================================================================

#########################################
Bonnethead-CHN Fine Channelizer Datasheet
#########################################

1 Description
=============

Bonnethead-CHN is the fine SC-QAM channelizer of a DOCSIS 4.0 downstream
receiver, hardened as one macro (level ``chn``, top module ``chn``) and arrayed
four times along a row. Each instance takes one of four complex sub-bands from
the 100-bit row bus, forwards the whole bus to its east neighbour two cycles
later, and delivers up to eight channels on its north edge at two samples per
symbol.

A 64-branch polyphase filter bank decimating by 32 feeds a streaming 64-point
FFT. A bin selector passes up to eight bins to one time-shared cubic Farrow
resampler. A timing loop for each slot (Gardner detector, PI filter and NCO)
locks the resampler to the symbol rate, and an AGC for each slot sits inside
the loop ahead of the requantization to 10-bit I and Q.

The datapath runs on ``clk`` at 889 ps (1.125 GHz), or at 800 ps (1.25 GHz) in
the speed grade of section 12.5. Configuration arrives on a daisy-chained
register ring on ``ring_clk`` at 10 ns, asynchronous to ``clk``.

The number of taps per branch is the parameter ``TAPS`` (package ``chn_pkg``).
The history uses ``TAPS/2`` memories of 64 words by 64 bits.

This datasheet describes release 1.4, the compact block with a commit
pending flag in ``STATUS`` (section 7.5). Release 1.1, its 1.25 GHz grade
(release 1.2) and its compact block (release 1.3) behave exactly as release
1.4 except that this flag reads 0. Section 14 lists where each release
differs from the one before it.

2 Data Flow
===========

The table below lists the units in data-flow order.

===============  ==============================================================
Unit             Function
===============  ==============================================================
``bus_fwd``      West and east port registers of the row bus, lane select
``in_fifo``      16-entry sample FIFO with sticky overflow flag
``pfb_hist``     History write and read addressing, tap rotation, frame control
``pfb_coef``     Constant prototype coefficients, ``TAPS`` for each branch
``pfb_mac``      ``2 x TAPS`` multipliers, two adder trees, rounding to 16 bits
``fft64``        Radix-2\ :sup:`2` single-path delay feedback FFT, 64 points
``bin_sel``      Eight slot comparators, capture and hold banks, odd-frame sign
``farrow``       Four-sample history for each slot, cubic Lagrange interpolator
``nco``          Phase accumulator for each slot, interpolant decision and mu
``agc``          Gain multiply, saturating requantization, gain update
``ted``          Gardner timing error detector
``loop_filter``  PI filter, lock detector
``ring_node``    Register ring protocol
``cfg_regs``     Shadow registers (ring domain), active registers (core domain)
``cfg_cdc``      Commit and status handshakes between the two domains
===============  ==============================================================

Wrappers hide every cell and memory that is specific to the kit:
``hist_ram`` and ``fft_ram`` (register-file macros), ``clk_gate`` (integrated
clock gate with a test enable), ``sync`` (two-flop synchronizer) and
``reset_sync`` (reset synchronizer).

3 Formats and Arithmetic
========================

This section defines the arithmetic exactly. The Python model in ``model/``
follows it bit for bit.

3.1 Notation
------------

All values are two's complement unless called unsigned.

* ``floor(a / 2^s)`` is an arithmetic right shift by ``s`` (written ``a >>> s``).
* ``rhu(a, s) = floor((a + 2^(s-1)) / 2^s)`` rounds half up, and
  ``rhu(a, 0) = a``.
* ``rhe(a, s)`` rounds ``a / 2^s`` to the nearest integer, ties to the even
  integer.
* ``sat(a, w)`` clamps ``a`` to ``[-2^(w-1), 2^(w-1) - 1]``.

3.2 Lane sample
---------------

A lane sample is 12-bit I and 12-bit Q. In the history and the FIFO a sample is
packed as ``{I, Q}`` (24 bits, I in the upper half).

3.3 Filter bank
---------------

The prototype ``h[i]``, ``i = 0 .. 64*TAPS - 1``, is a set of 14-bit signed
constants, designed and rounded as the reference model gives (Reference
Model, section 2). Its scaling keeps
``sum_t |h[k + 64 t]| < 2^13`` for every branch ``k``, so no sum below can
overflow.

Input samples are numbered ``n = 0, 1, 2, ...`` from the end of a core reset,
in the order in which they are accepted. Frame ``f`` holds samples ``32 f`` to
``32 f + 31`` and has its newest sample at ``N_f = 32 f + 31``. For each branch
``k = 0 .. 63`` the filter bank computes, for I and Q separately:

.. code-block:: text

   acc[k] = sum over t = 0 .. TAPS-1 of  h[k + 64 t] * x[N_f - k - 64 t]
   y[k]   = rhu(acc[k], 9)                       (16 bits, never saturates)

Samples with a negative index are whatever the history holds (section 3.8).

3.4 FFT
-------

The FFT input of frame ``f`` is ``u[m] = y[63 - m]``, ``m = 0 .. 63``, since
branches are produced in descending order. The transform is a decimation in
frequency radix-2\ :sup:`2` FFT with three stage pairs of sizes
``L = 64, 16, 4``. On a block ``v`` of length ``L`` a stage pair does:

.. code-block:: text

   BF2I   for n in 0 .. L/2-1:
            a = v[n], b = v[n + L/2]
            v[n]       = half(a + b)
            v[n + L/2] = half(a - b)
   BF2II  for h in 0, 1 and n in 0 .. L/4-1:
            a = v[h L/2 + n], b = v[h L/2 + n + L/4]
            if h == 1: b = -j b                  (re, im) -> (im, -re), exact
            v[h L/2 + n]       = half(a + b)
            v[h L/2 + n + L/4] = half(a - b)
   twiddle (L = 64 and 16 only) for p in 0 .. L-1:
            k1 = p div (L/2), k2 = (p div (L/4)) mod 2, n3 = p mod (L/4)
            v[p] = tmul(v[p], W[L, n3 * (k1 + 2 k2)])
   then each quarter v[q L/4 .. q L/4 + L/4 - 1] is transformed alike with L/4.

``half(s) = sat(rhe(s, 1), 16)``, applied to real and imaginary parts, with
``s`` formed in 17 bits. Twiddles are 16-bit signed with 14 fraction bits:

.. code-block:: text

   W[L, m].re = round_half_away(cos(2 pi m / L) * 16384)
   W[L, m].im = round_half_away(-sin(2 pi m / L) * 16384)

``tmul(a, w)`` forms ``a.re w.re - a.im w.im`` and ``a.re w.im + a.im w.re``
exactly and returns ``sat(rhe(., 14), 16)`` of each.

The output leaves in position order ``p = 0 .. 63``, where position ``p``
holds bin ``q = bitrev6(p)``. The result is the DFT of ``u`` divided by 64, up
to rounding, with ``W = exp(-j 2 pi / 64)``.

3.5 Bin selection
-----------------

Each of the eight slots has an enable, a bin ``b`` (6 bits) and a channel
number (5 bits). Frames leave the FFT in the order they entered and are counted
at the FFT output from ``g = 0`` after a core reset or an engine restart
(section 7.2). A slot captures the value at
the position whose bin equals ``b``. In an odd frame (``g`` odd) an odd bin is
negated, ``sat(-x, 16)`` on both parts, which undoes the half-frame shift of a
filter bank that decimates by half its branch count.

Frames ``g < 2 TAPS - 1`` are warm-up frames. Their oldest taps were written
before the reset or restart, so their captures are never passed on. Frame ``2 TAPS - 1``
is the first live frame.

After the last position of frame ``g`` the eight captures move to the hold
bank, and the resampler sweeps slots 0 to 7 in eight consecutive cycles. Two
slots on one bin both capture the same value, with no arbitration.

3.6 Resampler and timing loop
-----------------------------

Each slot keeps:

===================  =========  ==============================================
State                Width      Cleared at restart to
===================  =========  ==============================================
window ``s0 .. s2``  3 x 32     zero
fill count           2          0
phase ``p``          18, 2.16   0
next is on-time      1          1
previous on-time     2 x 10     zero
previous midpoint    2 x 10     zero
integrator           13         0
lock average         20         0
lock flag            1          0
gain ``g``           12         initial gain register
===================  =========  ==============================================

A live frame's sweep gives each enabled slot one new sample ``s3`` from the
hold bank. If the fill count is below 3 the sample only enters the window
(``s0 <- s1, s1 <- s2, s2 <- s3``, count plus one). Otherwise the NCO decides:

* ``p >= 65536``: no interpolant, ``p <- p - 65536``.
* ``p < 65536``: one interpolant at ``mu = p`` (16 bits unsigned).

Either way the window then shifts. With ``step`` from the slot's step register,
the phase after an interpolant is ``p <- clamp(p + step + v, 0, 2^18 - 1)``,
where ``v`` is the loop filter output for that interpolant.

The interpolant lies between ``s1`` and ``s2``. For I and Q separately:

.. code-block:: text

   c3 = -s0 + 3 s1 - 3 s2 + s3
   c2 = 3 s0 - 6 s1 + 3 s2
   c1 = -2 s0 - 3 s1 + 6 s2 - s3
   c0 = 6 s1
   d2 = c2 + rhu(c3 * mu, 16)
   d1 = c1 + rhu(d2 * mu, 16)
   d0 = c0 + rhu(d1 * mu, 16)
   z  = sat(rhu(d0 * 10923, 16), 16)

The AGC scales the interpolant and requantizes it:

.. code-block:: text

   oi = sat(rhu(zi * g, 12), 10)          oq likewise
   m  = |oi| + |oq|                        (11 bits unsigned)
   g  <- clamp(g + ((target - m) >>> agc_shift), 1, 4095)

Interpolants alternate between on-time and midpoint, starting on-time after a
restart. At an on-time interpolant ``(oi, oq)`` the Gardner detector forms

.. code-block:: text

   e = mi * (pi - oi) + mq * (pq - oq)            (22 bits)

with ``(pi, pq)`` the previous on-time and ``(mi, mq)`` the previous midpoint
output. The previous on-time then becomes ``(oi, oq)``. A midpoint interpolant
gives ``e = 0`` and becomes the previous midpoint. The loop filter follows:

.. code-block:: text

   integ <- sat(integ + rhu(e, ki_shift), 13)
   v      = sat(integ + rhu(e, kp_shift), 13)     (with the updated integ)

A positive ``e`` means the interpolant came early, and a positive ``v`` delays
the next one. The gains round half up, so that the integrator carries no bias
and a narrow loop holds still.

The lock detector compares the magnitude of on-time and midpoint outputs. On
average the on-time outputs are the larger only while the loop samples near the
symbol centres. At an on-time interpolant, with ``m`` its AGC magnitude:

.. code-block:: text

   d      = m - (|mi| + |mq|)
   avg   <- avg + d - (avg >>> 8)                  (20 bits, never saturates)
   locked = (avg >>> 8) >= lock_threshold          (threshold unsigned)

3.7 Channel output
------------------

Each interpolant appears once on the north bus with ``out_valid`` high, the
slot's channel number on ``out_chan``, ``(oi, oq)`` on ``out_i`` and ``out_q``,
and ``out_strobe`` high for an on-time interpolant. While ``out_valid`` is low
the other north outputs are zero. Outputs of one sweep appear in slot order,
and the north bus carries at most one output a cycle.

3.8 Warm-up after a core reset
------------------------------

The history memories are not cleared. Frame ``2 TAPS - 1`` is the first whose
oldest tap was written after the reset, and a slot then takes three samples into
its window before its first interpolant, so no output depends on memory or
register contents from before the reset. An engine restart (section 7.2) is
followed by the same warm-up, so no output depends on samples of the lane
taken before it.

4 Timing Loop Budget
====================

Counted from the cycle in which an interpolant is registered at the Farrow
output (cycle 0), the NCO phase that steers the same slot's next interpolant is
written in cycle 8 at the latest. The table gives the stage budget.

=======  ===================================================
Cycle    Work
=======  ===================================================
0        Interpolant registered at the Farrow output
1 - 2    AGC gain multiply, 16 x 12 bits
3        Round and saturate to 10 bits, north output register
4        Gardner differences
5        Two 11 x 10 multiplies
6        Sum to the timing error, proportional term
7        PI output, integrator update
8        NCO phase written
=======  ===================================================

A slot's next sample arrives a frame later, at least 64 cycles on, so the
limit never throttles throughput.

5 Engine Schedule
=================

5.1 History layout
------------------

Sample ``n`` is written to word ``n mod 64`` of slot ``(n div 64) mod TAPS``.
Slot ``s`` is bank ``s div 2``, bits ``[23:0]`` for an even slot and
``[55:32]`` for an odd one, written through the bit mask. The taps that branch
``k`` of frame ``f`` needs all sit at word ``(N_f - k) mod 64`` of every bank.

5.2 Frame order
---------------

Branches are read in descending order, branch 63 in the first read cycle of a
frame and branch 0 in the last, one branch a cycle. Sample ``j`` of frame
``f + 1`` overwrites the oldest tap that branch ``63 - j`` needs in frame
``f``, so it is written only after that branch has been read. The read of frame
``f`` starts once its 32 samples are written and the read of frame ``f - 1`` has
ended. Frames are read back to back whenever samples are ready, so the engine
sustains one sample every two cycles. A read and a write never address one
word in the same cycle.

The engine pipeline from the history read to the FFT output advances only in
read cycles, and its clock is gated otherwise. The bins of a frame therefore
leave the FFT while later frames are read. In continuous traffic this is
invisible. Across a pause in the input, the outputs of the last frames before
the pause wait for the frames after it.

5.3 FIFO
--------

The front end must deliver at most ``ceil(W/2) + 15`` samples on a lane in
any ``W`` consecutive cycles, for every ``W``. That is the engine's long-term
rate of one sample every two cycles with bursts of up to 15 samples above it.
The worst FIFO occupancy under this limit is the burst allowance plus one, so
the FIFO holds 16 samples. The model's FIFO search finds exactly that
occupancy over random and adversarial patterns, and an occupancy of one at the
plain rate.

A lane sample that arrives while the FIFO is full is dropped and sets the
sticky overflow flag, even if a pop frees an entry in the same cycle. A commit
with bit 0 set or a core reset clears the flag, but a drop in the same cycle
leaves it set.

5.4 Latency
-----------

The schedule fixes every frame boundary and every north output to the cycle.
Times are counted in rising edges of ``clk``, and a lane sample is taken at the
edge ``a`` at which it is on ``bus_in``. Samples and frames are numbered from 0
after a core reset or an engine restart (section 7.3). ``R_f`` is the edge that
reads branch 63 of frame ``f``, and ``W_f`` the edge that writes its last
sample to the history. The table below gives each step.

=================================  ==============================================
Step                               Edge
=================================  ==============================================
Sample enters the FIFO             ``a + 1``, dropped if 16 samples are then held
Sample leaves the FIFO             ``a + 2`` or later, one an edge, in order
Sample ``j`` of frame ``f + 1``    Leaves the FIFO at ``R_f + j`` or later
Sample written to the history      One edge after it leaves the FIFO
Branch 63 of frame ``f`` read      ``R_f = max(W_f + 1, R_(f-1) + 64)``
Branch ``63 - i`` of frame ``f``   ``R_f + i``
Boundary of frame ``g``            ``B_g = R_(g+2) + 17``
Output of slot ``s``               ``B_g + 12 + s``
=================================  ==============================================

A sample counts as held from the edge after it enters the FIFO up to the edge
at which it leaves, so a sample that leaves at ``a + 1`` still fills an entry
for the sample taken at ``a``. Frame 0 waits for no earlier read.

The FFT pipeline advances only at read edges, and the last position of frame
``g`` leaves it 82 read edges after branch 0 of the frame is read. That is the
edge that reads branch 46 of frame ``g + 2``, so a boundary waits for the read
of the frame two later. Slot ``s`` of the sweep then leaves on the north pins at
``B_g + 12 + s``, the edge at which the north output registers load it. Frames
``g < 2 TAPS - 1`` and the frame that ends at the edge applying an engine
restart (section 7.3) have a boundary but no sweep, and no output leaves in the eight
edges from ``B_g + 12``.

With a lane sample every second cycle from the first one on, the boundary of
frame ``g`` falls 149 cycles after the edge at which sample ``32 g + 31`` is on
``bus_in`` (4 to the read of branch 63, 128 to that of frame ``g + 2`` and 17
more), and the output of slot ``s`` leaves ``161 + s`` cycles after that edge.

6 Clocks, Resets and Modes
==========================

======== ======== ========= ========== =======================================
Clock    Port     ``func``  ``shift``  Notes
======== ======== ========= ========== =======================================
clk      clk      0.889 ns  10 ns      From the chip spine, south-west corner;
                                       0.800 ns in the grade (section 12.5)
ring_clk ring_clk 10 ns     10 ns      Asynchronous to ``clk``
======== ======== ========= ========== =======================================

``rst_n`` resets the core and ``ring_rst_n`` the ring. Each passes through a
two-flop synchronizer on its domain's clock for assertion as well as release,
so every register of the domain sees the reset change at one clock edge. The
domain enters reset at the second rising edge of its clock at which the reset
input is low, and leaves it at the second rising edge at which the input is
high. Every other register has a synchronous reset or none, and datapath
registers have none.

A reset input must stay low for at least four cycles of its clock, and that
clock must run while it is low. A shorter pulse can be missed or leave the
engine pipeline partly cleared. At power-up both clocks must run before the
resets are released.

A core reset clears the FIFO, the engine, the slot state and the active
configuration (all slots disabled, lane 0), and forces ``out_valid`` low from
the third rising edge of ``clk`` at which ``rst_n`` is low. The row bus keeps
flowing from ``bus_in`` to ``bus_out`` through a core reset. The last lane
sample accepted before a core reset is the one on ``bus_in`` at the first
rising edge at which ``rst_n`` is low.
Each slot's state is cleared as at a restart (section 3.6), with the initial
gain at its reset value, 0x0400, so a slot that the next commit does not
restart keeps that gain. The active registers are reset too, so the next
commit restarts every slot whose enable, bin or step differs from 0, disabled
slots included (section 7.2).

The lane is unknown until the first commit after a core reset, so the lane tap
takes no sample before it. The first lane sample accepted is the one on
``bus_in`` at the rising edge of ``clk`` that applies that commit. A commit
whose request has passed the synchronizer before the edge that releases the
domain is applied at the third rising edge at which ``rst_n`` is high, and a
later one as section 7.2 gives.

A ring reset clears the ring node and the shadow registers and forces
``ring_out_valid`` low from the third rising edge of ``ring_clk`` at which
``ring_rst_n`` is low. The core keeps its active configuration. The last ring
word accepted before the reset is the one on ``ring_in_*`` at the first rising
edge at which ``ring_rst_n`` is low. The first word accepted after it is the
one at the second rising edge at which ``ring_rst_n`` is high, provided that
it starts a packet (section 7.1).

No port accepts a transfer while the logic behind it is in reset. Lane samples
are not taken into the FIFO during a core reset, and words that reach
``ring_in_*`` during a ring reset are dropped, together with the packets they
belong to. The outcome of a commit that meets a reset of either domain is
given in the interface document (Bonnethead-CHN Interface, section 3).

In ``shift`` mode ``scan_en`` is 1 and the scan chains shift at 100 MHz. In
``func`` mode ``scan_en`` is 0.

7 Register Ring
===============

7.1 Packets
-----------

A packet is two 16-bit words, a header then data, in two consecutive cycles
with ``ring_in_valid`` high. Packets are separated by at least one cycle with
``ring_in_valid`` low, and the first valid word after such a cycle is a header.
The header is:

======== ======== ===========================================================
Bits     Field    Values
======== ======== ===========================================================
15:14    op       0 read, 1 write, 2 done, 3 busy
13:8     hop      Instances still to pass
7:0      address  Register address
======== ======== ===========================================================

A node executes a read or write packet whose hop count is 0. It returns a read
with the register value in the data word and a write with its data unchanged,
both with op 2. It decrements the hop count of any other read or write packet
and passes done and busy packets unchanged. Each node delays the ring by two
``ring_clk`` cycles and keeps the gaps between packets. An address that holds
no register reads as 0 and ignores writes.

A node passes on only packets that it took in from their header. It drops a
valid word that follows a data word, and one that follows a header it did not
take, such as a header that arrived while the ring was in reset. A write or a
read acts only when its data word is taken, so a header whose data word does
not follow in the next cycle does nothing. That header has already been passed
on, with the same op and hop changes as in a whole packet, and every later
node treats it the same way, so it returns to the ring master alone and the
master must send the packet again. The node follows
``ring_in_valid`` through a ring reset, so a reset that starts or ends inside
a packet loses that packet and no other, and the first packet that starts
after the reset is taken whole.

7.2 Commit
----------

Writes go to shadow registers in the ring domain. A write to ``COMMIT`` raises
a request at the rising edge of ``ring_clk`` that follows the one capturing
its data word from ``ring_in_*``. The request passes a two-flop synchronizer
into the core at the second or third rising edge of ``clk`` after it rises.
At the next frame boundary (the hold-bank load of section 3.5) the core
copies the shadow registers into its active registers and raises an
acknowledgement. The node then drops the request and the core drops the
acknowledgement. While the request or the acknowledgement is high, every
write is refused and returned with op 3.

The boundary that copies the settings ends frame ``g``, and frame ``g + 1`` is
the first frame captured and swept with them. A slot whose enable, bin or
step changed is restarted (section 3.6), so that its first sample under the
new settings comes from frame ``g + 1``. Its sample of frame ``g`` is still
swept with its old state and settings, and the restart comes at the next
boundary, the one that ends frame ``g + 1``, ahead of that frame's sweep. The
lock flag clears and the gain takes ``AGC_GAIN0`` there, so a ``STATUS`` or
``GAIN`` read made right after the commit has completed can still show the
old values. A commit applied without a boundary (below) restarts its slots
at the rising edge after the applying one, before any sample reaches them.

The shadow registers are compared with the active registers in the cycle
before the applying edge. A commit that writes a slot's active step again
therefore leaves the slot running, and a slot whose step changed restarts
whether it is enabled or not. A disabled slot gives no output, so its restart
only clears its state and loads ``AGC_GAIN0`` into the gain that ``GAIN``
shows.

Two cases need no boundary. Until the first frame after a core reset or an
engine restart has left the FFT, a commit is applied at once, at the second
rising edge of ``clk`` after its request has passed the synchronizer. This
lets the first commit after a reset select the lane, and no lane sample is
accepted before it (section 6). If the lane carries no samples, no boundary
comes, so a commit that has waited 1,024 ``clk`` cycles from the cycle in
which its request reaches the core is applied then.

7.3 Engine restart
------------------

A commit restarts the engine if it changes the lane or if it was applied after
the 1,024-cycle wait, unless it is the first commit after a core reset. After a
lane change the history still holds the old lane's samples, and after the wait
a frame may be partly through the FFT, so neither may reach a slot. The
restart acts like a core reset on the FIFO contents, the history schedule, the
FFT, the frame count and every slot's state, and keeps the active
configuration, the overflow flag and the whole ring side.

The restart lasts three ``clk`` cycles after the edge that applies the commit.
The frame that ends at that edge is not swept, and ``out_valid`` stays low.
The first lane sample accepted after the restart is the one on ``bus_in`` at
the third rising edge of ``clk`` after the applying edge. It is sample 0 of a
new stream, frames are counted from ``g = 0`` again and the warm-up of section
3.8 repeats.

7.4 Register map
----------------

The table below lists the registers. Reset values apply at a ring reset.

======== ============== ====== ===========================================
Address  Name           Reset  Fields
======== ============== ====== ===========================================
0x00-07  SLOT_CFG s     0x0000 15 enable, 12:8 channel, 5:0 bin
0x08-0F  SLOT_STEP s    0x0000 Step fraction, ``T = 1 + value / 65536``
0x10     LANE           0x0000 1:0 lane of the row bus
0x11     LOOP           0x1a04 4:0 kp_shift, 9:5 ki_shift, 13:10 agc_shift
0x12     AGC_TARGET     0x0100 9:0 target magnitude ``|oi| + |oq|``
0x13     AGC_GAIN0      0x0400 11:0 initial gain
0x14     LOCK_THR       0x000a 15:0 lock threshold, unsigned
0x1F     COMMIT         0x0000 Commit on write, bit 0 clears the overflow flag
0x20     STATUS         --     15:8 locked per slot, 1 commit pending, 0
                               overflow (read only)
0x21-28  GAIN s         --     11:0 current gain of slot s (read only)
======== ============== ====== ===========================================

Status crosses from the core by a four-phase handshake of its own and is
renewed continually. The commit pending bit is the exception, since it is
taken from the ring domain's own handshake state at the read (section 7.5).

7.5 Commit pending flag
-----------------------

Bit 1 of ``STATUS`` reads 1 while a commit is pending and 0 otherwise. A
commit is pending from the rising edge of ``ring_clk`` that raises the
request, the one after the edge that captures the ``COMMIT`` data word, until
the core's acknowledgement has fallen again as seen through the ring domain's
synchronizer. This is exactly the state in which writes are refused (section
7.2). Bits 7:2 read 0.

A node decides a write's refusal on the state after the edge that captures
the write's header from ``ring_in_*``. A read takes its value at the edge
after the one that captures its data word, and bit 1 is the state after the
data word's capture edge. A read whose data word is captured at edge ``n``
therefore returns bit 1 set exactly when a write whose header was captured at
edge ``n`` would be refused.

With both clocks running and the core out of reset, the request rises at edge
``W + 1``, where ``W`` captures the ``COMMIT`` data word, and a commit stays
pending after edges ``W + 1`` to ``W + 5`` at least. A read whose header
follows the ``COMMIT`` packet after at most three idle cycles therefore
always returns bit 1 set. The flag clears no earlier than edge ``W + 6``, and
two or three ``ring_clk`` edges after the acknowledgement falls. A commit applied at a frame boundary holds the
flag for the wait for that boundary as well, and a commit applied after the
1,024-cycle wait holds it for that wait.

The table below gives the flag across resets. In each case the flag and the
refusal of writes still agree cycle for cycle.

================================  =============================================
Event                             Bit 1
================================  =============================================
Ring reset                        Reads are not taken while the ring domain is
                                  in reset. The reset drops the request at its
                                  first edge, and the acknowledgement falls
                                  within three ``ring_clk`` edges after that,
                                  so the first read taken after the reset, and
                                  every read until the next ``COMMIT`` write,
                                  returns 0.
Core reset, no commit pending     0 throughout, and in the first read after it.
Core reset, commit pending        1 throughout the reset, since the request
                                  stays high. The commit is applied in the
                                  first to third ``clk`` cycle after the
                                  reset (section 6), and the flag clears once
                                  the acknowledgement has fallen again, so a
                                  read in the first ``ring_clk`` cycle after the
                                  reset ends returns 1.
Core reset after the              The reset clears the acknowledgement one
acknowledgement rose              ``clk`` cycle after the domain enters reset.
                                  If the synchronized request is low when the
                                  core leaves reset, nothing is applied again
                                  and the flag clears two or three
                                  ``ring_clk`` edges after the acknowledgement
                                  is cleared. If it is still high, the commit
                                  is applied again (Bonnethead-CHN Interface,
                                  section 3), and the flag can clear before
                                  that second acknowledgement, which the ring
                                  domain may not see.
Commit without a boundary         As for any commit. The flag reads 1 from the
                                  ``COMMIT`` write until the acknowledgement of
                                  the commit applied at once, or after the
                                  1,024-cycle wait, has fallen.
================================  =============================================

8 Floorplan
===========

8.1 Outline
-----------

The block is a rectangle 1.5 times as wide as it is tall, sized from the
synthesized netlist so that the placed block fills 54% of its core. The
floorplan must fit the standard cells, the tap cells and the memories into 53%
of the core area, which leaves one point for the buffers and larger drives that
placement repair adds. Every flop is counted at the area of the scan flop that
replaces it (section 11). The height grows in steps of two rows (0.54 um) until
the 53% is met, and the width is rounded to a multiple of 0.432 um, a whole
number of sites and of M1, M3 and M5 tracks. The core is inset by 1.296 um from
the west and east edges and by 1.08 um from the south and north edges.

The table below gives the derivation at ``TAPS`` = 10 from the floorplan of run
``place_base``, with tap cells counted as two for each row and one for each
25 um of it.

===========================================  ======================
Quantity                                     Value
===========================================  ======================
Standard cells, counted after the scan swap  7,220.4 um2
Memories, five 64 x 64 and one 32 x 46       1,272.5 um2
Tap cells, 386 rows of nine                  101.3 um2
Core                                         156.816 x 104.220 um
Die                                          159.408 x 106.380 um
Utilization expected at the floorplan        52.6%
Utilization after placement and repair       53.5%
===========================================  ======================

A die 106.38 um tall is the smallest that meets the 53%, and its core holds
(7,220.4 + 1,272.5 + 101.3) / (156.816 x 104.220) = 52.6%.

8.2 Regions
-----------

The layout follows the samples from the west edge to the north edge. The FIFO
and the west port registers lie in a strip along the west pins. The history
banks stand in two facing columns, and the filter bank's multipliers fill the
channel between them. The FFT lies east of the channel in the south of the
core, and the back end north of it, under the north pins. The east port
registers lie in a strip along the east pins.

Each region is an exclusive fence, so its cells stay inside and no other cell
is placed in it. Cells are assigned by their module in the netlist, and a port
register goes to the region of its edge together with any buffer between it
and its pin. A region is sized from the synthesized area of its cells at the
density given below. The table gives the regions of run ``place_base``, each
box from its lower-left to its upper-right corner.

.. list-table:: Placement regions
   :header-rows: 1
   :widths: 12 26 12 10 40

   * - Region
     - Box (um)
     - Cells (um2)
     - Density
     - Contents
   * - West strip
     - (1.30, 19.44) to (9.30, 86.67)
     - 268.7
     - 0.50
     - Lane select of ``bus_fwd``, ``in_fifo``, west port registers of the
       bus and the ring
   * - Channel
     - (25.64, 1.08) to (66.26, 105.30)
     - 1,787.3
     - 0.60
     - ``pfb_hist``, ``pfb_coef``, ``pfb_mac``
   * - FFT
     - (75.60, 1.08) to (158.11, 36.99)
     - 1,639.6
     - Rest
     - ``fft64``
   * - Back end
     - (75.60, 36.99) to (150.11, 105.30)
     - 3,050.5
     - 0.60
     - ``bin_sel``, ``farrow``, ``nco``, ``agc``, ``ted``, ``loop_filter``,
       north port registers
   * - East strip
     - (150.11, 41.85) to (158.11, 64.53)
     - 47.8
     - 0.50
     - East port registers of the bus and the ring

The region sizes follow from these areas:

* A strip is 8 um wide and centred on the pin band. It is as tall as its area
  needs at a density of 0.50, and never shorter than the band (22.5 um). The
  west strip is therefore 268.7 / (8 x 0.50) = 67.2 um tall, and the east strip
  takes the height of the band.
* The channel spans the full core height. Its width is the channel's area at a
  density of 0.60 over that height, plus a 1 um halo and a 5 um hold strip
  beside each bank column, 1,787.3 / (104.22 x 0.60) + 2 x 6 = 40.6 um.
* The back end runs from the halo of the east column to the east strip, 74.5 um
  wide, and reaches down from the north edge of the core as far as its area
  needs at a density of 0.60, 3,050.5 / (74.5 x 0.60) = 68.2 um, rounded up to
  whole rows.
* The FFT takes the rest of the core south of the back end, out to the east
  edge of the core below the east strip.

The north port registers are moved under their pins after global placement,
three rows deep, and repair may not put a gate between any output register
and its pin.

The configuration units (``ring_node`` apart from its port registers,
``cfg_regs`` and ``cfg_cdc``), the reset synchronizers and the clock gates
belong to no region. They are placed in the free rows, most of them around the
west bank column.

8.3 Memories
------------

The history banks stand in two columns that face each other across the
channel. The west column is mirrored (MY) so that its pins face east, and the
east column is unrotated (R0) with its pins facing west. With an odd bank count
the east column takes the extra bank, so at ``TAPS`` = 10 the west column holds
two banks and the east column three. Each column is centred on the mid-height
of the core. The west column stands 15 um and its halo from the west edge of
the core, because tap cells are left out of any row piece narrower than 14 um.

The delay line of the first FFT stage is placed in the FFT region, centred
between the south edge of the core and the back end. Its pins face west, and
20 um are left between it and the halo of the east column for the first stage.
Every memory corner lies on a site, on a row and on the M4 track grid, so that
the memory pins, which are on M4, lie on tracks. The table below gives the
placement of run ``place_base``.

================================  =====================  ======  ================
Instance                          Master                 Orient  Lower-left (um)
================================  =====================  ======  ================
``u_hist/g_bank[0].u_ram/u_mem``  ``fakeregfile_64x64``  MY      (17.280, 25.920)
``u_hist/g_bank[1].u_ram/u_mem``  ``fakeregfile_64x64``  MY      (17.280, 54.000)
``u_hist/g_bank[2].u_ram/u_mem``  ``fakeregfile_64x64``  R0      (66.258, 10.800)
``u_hist/g_bank[3].u_ram/u_mem``  ``fakeregfile_64x64``  R0      (66.258, 38.880)
``u_hist/g_bank[4].u_ram/u_mem``  ``fakeregfile_64x64``  R0      (66.258, 66.960)
``u_fft/u_dly32/u_mem``           ``fakeregfile_32x46``  R0      (95.634, 10.800)
================================  =====================  ======  ================

8.4 Keep-outs
-------------

Every memory has a hard halo of 1 um in which no cell is placed. Outside the
halo, along each pin edge, a soft keep-out 5 um wide is left empty by global
placement. Later stages use these rows for the hold buffers that the memories'
50 ps hold time needs at their inputs (an estimate, because the memories'
Liberty view is typical only). The memories block M1 to M4 over their whole
area.

8.5 Pins
--------

The west pins form one band centred on the mid-height of the core. From south
to north they run ``bus_in[0]`` to ``bus_in[99]``, ``ring_in_valid`` and
``ring_in_data[0]`` to ``ring_in_data[15]``, spaced 0.192 um apart and
alternating between M4 and M6, each on the track nearest its place. The
spacing is a whole number of M4 and of M6 tracks. The east pins are placed from
the same list of layers and tracks, so every east pin lies on the layer and
track of its west partner, and the pins of abutted instances meet without any
wire between them.

The north pins are centred over the back end. The south pins start 2 um from
the south-west corner, with ``clk`` first and then the other ports in the
order of the table below, which gives the pins of run ``place_base``.

.. list-table:: Pin bands
   :header-rows: 1
   :widths: 10 44 12 12 22

   * - Edge
     - Ports, in order
     - Layer
     - Pitch (um)
     - Span (um)
   * - West
     - ``bus_in[99:0]``, ``ring_in_valid``, ``ring_in_data[15:0]``
     - M4, M6
     - 0.192
     - y 42.06 to 64.33
   * - East
     - ``bus_out[99:0]``, ``ring_out_valid``, ``ring_out_data[15:0]``
     - M4, M6
     - 0.192
     - y 42.06 to 64.33
   * - North
     - ``out_valid``, ``out_strobe``, ``out_chan[4:0]``, ``out_i[9:0]``,
       ``out_q[9:0]``
     - M5
     - 0.480
     - x 106.62 to 119.10
   * - South
     - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_en``,
       ``scan_in[8:0]``, ``scan_out[8:0]``
     - M5
     - 0.480
     - x 1.98 to 12.54

9 Clocking
==========

9.1 Clock tree
--------------

``clk`` enters on the first south pin at the south-west corner. A trunk of
SLVT buffers carries it to a root near the centre of the core, and the tree is
balanced from there. The west and east port registers lie a full width apart
at the two ends of the block, and the balanced tree puts them on mirrored
branches. ``ring_clk`` enters on the next pin and has a tree of its own,
balanced in the same way for the ring port registers in the two strips. The
upper levels of the clock trees are routed on M5 and M6. The trunk has double
spacing and the next wider wire that the kit lists (0.120 um on M5, 0.160 um
on M6), since the kit's width tables have no double width on those layers.

Port budgets count from the mean clock arrival at the port registers. The
instances are identical and the chip delivers ``clk`` to each south-west corner
at the same time, so the clock skew of a seam path is the difference between
the arrival at the east port registers of one instance and at the west port
registers of the next. Every port register, on either clock, is therefore held
within 20 ps of the mean arrival of its clock at the port registers, which keeps
the west and east registers within 40 ps of each other. The table below gives
the limits of the trees.

===============================================  =======  =============
Quantity                                         Limit    Corners
===============================================  =======  =============
Insertion delay of ``clk``                       350 ps   SS
Skew of ``clk``                                  80 ps    SS, TT and FF
Port register against the mean of its clock      20 ps    SS, TT and FF
West against east port registers                 40 ps    SS, TT and FF
===============================================  =======  =============

9.2 Clock gates
---------------

Every clock gate is an integrated gate (``ICGx2_ASAP7_75t_L``) behind the
wrapper ``clk_gate``, with its test enable on ``scan_en``, so every gate is open
in ``shift`` mode. Every enable includes the synchronized reset of its domain,
so that synchronous clears act behind a closed gate. The table below lists the
gates of the RTL.

.. list-table:: Clock gates
   :header-rows: 1
   :widths: 24 10 30 36

   * - Gate
     - Clock
     - Open for
     - Registers
   * - ``u_eng_gate``
     - ``clk``
     - Read cycles of the engine
     - Read side of ``pfb_hist`` with the history read clocks, ``pfb_coef``,
       ``pfb_mac``, ``fft64`` with its delay line, capture bank of
       ``bin_sel``
   * - ``u_frame_gate``
     - ``clk``
     - Frame boundaries
     - Frame count, hold bank and sweep settings of ``bin_sel``
   * - ``u_back_gate``
     - ``clk``
     - A sweep until the last slot's NCO write, a frame boundary, a slot
       restart
     - Slot state of ``nco``, interpolator pipeline of ``farrow``, gain
       pipeline of ``agc``, ``ted``, ``loop_filter``
   * - ``u_window_gate``
     - ``clk``
     - The eight slot cycles of a sweep
     - Sample windows of ``farrow``
   * - ``u_regs/u_active_gate``
     - ``clk``
     - A commit being applied
     - Active configuration registers
   * - ``u_gate`` of each shadow register in ``u_regs`` (21 gates)
     - ``ring_clk``
     - A write to that register, or the clear of a ring reset
     - One shadow register each
   * - ``u_cdc/u_status_gate``
     - ``ring_clk``
     - A status capture
     - Status copy read by the ring

Every other register is on an ungated branch. On ``clk`` these are the west,
east and north port registers, the FIFO, the write path and frame control of
``pfb_hist``, the sweep sequencer of ``nco``, the restart logic of
``bin_sel``, the commit sampling of ``cfg_regs``, the core side of ``cfg_cdc``
and the reset synchronizer. On ``ring_clk`` they are the ring node with its
port registers, the overflow clear bit of ``COMMIT``, the ring side of
``cfg_cdc`` apart from the status copy, and the reset synchronizer.

9.3 Memory clocks
-----------------

The clock pins of the memories are not balanced as sinks of the tree. Once the
tree has been built, each pin gets a buffer of its own, fed from one level above
the register leaf nearest to it on its own branch, so that the memory is
clocked together with the registers it works with. The read clocks of the
history banks and both clocks of the delay line are on the branch of
``u_eng_gate``, and the write clocks of the history banks are ungated. Read
data, 218 ps after the clock edge (an estimate), is registered next to the
memory pins before any logic.

10 Power Grid and Layers
========================

10.1 Layers
-----------

Signal wires stay on M1 to M6. The router uses M2 to M6 for signals and M5
and M6 for the clock trees. The memories block M1 to M4, so a wire that
crosses a bank column, such as the row bus between the two strips, runs on M5
and M6. M7 carries only the supply columns under the M9 straps, so the chip
can route over the row on the rest of it. M8 and M9 carry only power. The
table below gives the use of each layer.

=====  ==================================================================
Layer  Use
=====  ==================================================================
M1     Cell pins, supply rails
M2     Signals, supply rails
M3     Signals
M4     Signals, memory pins, west and east pins
M5     Signals, clocks, supply straps, north and south pins
M6     Signals, clocks, supply straps, west and east pins
M7     Supply via columns under the M9 straps
M8     Supply straps, which are also ``VDD`` and ``VSS`` pins
M9     Supply straps, which are the block's ``VDD`` and ``VSS`` pins
=====  ==================================================================

10.2 Grid
---------

The rails on M1 and M2 follow every row. Straps on M5 and M6 carry the current
to the rails, and straps on M8 and M9 spread it over the block from the M9
pins. The M8 straps are pins as well, so the chip can join the grid on either
layer. M7 is used only for the stacks that join M6 to M8, as narrow columns
centred under the M9 straps, and the LEF abstract shows these columns as the
only M7 obstructions. Over each memory, M5 straps at a closer pitch join the
memory's M4 supply pins to the M6 straps of the core. The table below gives the
straps, with the pitch taken between two straps of one net.

=====  ==========  ==========  ===============================================
Layer  Width (um)  Pitch (um)  Notes
=====  ==========  ==========  ===============================================
M1     0.018       Row         Rails
M2     0.018       Row         Rails
M5     0.120       2.70        1.08 over the memories
M6     0.288       5.40
M7     0.544       10.80       One column under each M9 strap
M8     1.600       10.80       Block pins, ``VDD`` and ``VSS`` 5.4 um apart
M9     1.600       10.80       Block pins, ``VDD`` and ``VSS`` 5.4 um apart
=====  ==========  ==========  ===============================================

10.3 Static IR drop
-------------------

The static drop must stay within 2% of the supply on each rail (``VDD`` and
``VSS``) at the typical corner, measured from the M9 pins. The chip's own drop
to those pins adds to it (Bonnethead-CHN Integration Notes, section 6).

The memories' power is taken from their Liberty view. Each of the two clock
pins draws 1.345 pJ at each edge, so a memory with both ports clocked at
1.125 GHz draws 6.05 mW, and about 6.2 mW with its 0.13 mW of leakage (an
estimate). That is more than the 2 mW a memory that the requirements take, so
the analysis uses the Liberty figure as it stands and adds nothing. The six
memories at ``TAPS`` = 10 draw about 37 mW (an estimate), and the closer M5
straps over them are sized for that current.

11 Scan
=======

Every flop except the synchronizers is replaced by a rising-edge scan flop
(``SDFH``) after the floorplan and before global placement, under its own name
and in its own region. The two-flop synchronizers of the commit and status
handshakes and the two reset synchronizers stay as they are, 12 flops in all.
Run ``place_base`` replaced 8,762 flops (8,696 by ``SDFHx1`` and 66 by
``SDFHx2``).

The chains are stitched by location after the first global placement. There
are nine chains, each from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 7
share the ``clk`` flops in slices of equal size from west to east, and chain 8
holds every ``ring_clk`` flop, so that no chain mixes clocks. A chain runs north
through the west half of its slice and back south through the east half, in
bands 5.4 um tall that it crosses alternately east and west, so that it starts
and ends at the south edge. A buffer next to each ``scan_out`` pin drives it
from the last flop of its chain. The table below gives the chains of run
``place_base``.

=====  ============  =====  ===========
Chain  Clock         Flops  Wire (um)
=====  ============  =====  ===========
0      ``clk``       1,041  2,422
1      ``clk``       1,041  2,175
2      ``clk``       1,042  2,512
3      ``clk``       1,041  2,159
4      ``clk``       1,041  2,212
5      ``clk``       1,042  2,244
6      ``clk``       1,041  2,129
7      ``clk``       1,042  2,335
8      ``ring_clk``  431    1,784
=====  ============  =====  ===========

The ASAP7 scan flop has only an inverted output (``QN``), and each flop's
``QN`` drives the scan input of the next. Every flop therefore inverts the
chain. Counting from 1 at ``scan_in``, flop ``k`` holds the bit shifted in
inverted ``k - 1`` times, and ``scan_out`` shows it inverted ``n`` times for a
chain of ``n`` flops. A flop whose plain version had a true output ``Q`` gets an
inverter at its data input, so that its functional output keeps its polarity.
Run ``place_base`` needed none.

``scan_en`` drives the scan enable of every scan flop and the test enable of
every clock gate through a buffer tree with a fanout of at most 32, built after
stitching. In run ``place_base`` it has 284 buffers in two levels for 8,789
loads. ``scan_en`` is held by case analysis, at 0 in ``func`` and at 1 in
``shift``. In ``shift`` both clocks run at 10 ns, and the tester holds both
resets inactive.

12 Timing Constraints
=====================

12.1 Corners and margins
------------------------

Setup and hold must be met in both modes at SS (0.63 V, 100 C) and at FF. The
clock uncertainty is 27 ps for setup and 10 ps for hold on both clocks in both
modes. On-chip variation is a derate of 5% early and late on cells and nets,
and 10% on the memories, whose Liberty view is typical only. Every input is
driven by ``BUFx4_ASAP7_75t_L``. The west and east outputs are loaded with
2 fF (the input of an abutted neighbour), and the north and scan outputs with
10 fF of chip wiring.

12.2 Port budgets
-----------------

Budgets count from the mean clock arrival at the port registers, and every
minimum delay is 0. The table below gives the delay outside each pin and what
it leaves inside the block in ``func``.

=======================================  ============  =======  ========
Ports                                    Clock         Outside  Inside
=======================================  ============  =======  ========
``bus_in*``, ``bus_out*``                ``clk``       311 ps   578 ps
``out_*``                                ``clk``       445 ps   444 ps
``ring_in*``, ``ring_out*``              ``ring_clk``  4 ns     6 ns
``scan_in[7:0]``, ``scan_out[7:0]``      ``clk``       445 ps   444 ps
``scan_in[8]``, ``scan_out[8]``          ``ring_clk``  445 ps   9.555 ns
=======================================  ============  =======  ========

A seam path starts at an east port register of one instance and ends at the
west port register of its east neighbour, within one period of 889 ps. Each
instance is timed with 311 ps outside its west and east pins, which leaves
578 ps (889 - 311) for its own side. The neighbour's side is timed the same
way, so the two budgets together would admit 1,156 ps and do not close the
seam by themselves. Both sides are a port register and the wire to its pin,
with no logic between, and each must stay within the 311 ps that the other
side reserves for it. The row check (section 12.4) times the seam itself.

The north outputs leave half the period (445 ps) to the chip's wiring and the
receiving register. The ring is registered at both edges like the row bus, and
at its 10 ns period 4 ns outside each pin leave ample margin at the seam. The
scan ports take the north budget in both modes, with chains 0 to 7 timed on
``clk`` and chain 8 on ``ring_clk``. In ``shift`` every budget is the same
delay against a 10 ns period.

12.3 Crossings and resets
-------------------------

The paths between ``clk`` and ``ring_clk`` are those of the commit and status
handshakes (section 7.2). A request or an acknowledgement enters a two-flop
synchronizer, and the words it qualifies (the shadow registers, the overflow
clear bit, the restart comparison and the status snapshot) hold still while it
is high. Every crossing path in either direction is bounded at one core period
(889 ps) with clock latency ignored, and its hold check is removed because the
two clocks have no fixed edge relation. A word launched together with the
commit request therefore reaches the core within 889 ps, and the core loads it
at least two ``clk`` edges after the synchronizer first samples the request,
when every bit has settled. In the other direction the ring side loads the
status snapshot two ``ring_clk`` periods after the request, so the same bound
holds with a wide margin.

``rst_n`` and ``ring_rst_n`` reach only the first flop of their
synchronizers. Each is launched by its own domain's clock with no input delay
and bounded at 889 ps with the synchronizer's clock latency counted, as an
input budget would be, so that the path is buffered like a timed net and the
timing views can carry it. Their hold check is removed because the inputs
have no phase relation to either clock.

12.4 Row check
--------------

The row check abuts four instances, reads each routed netlist with its
parasitics, and times every seam path for setup at SS and hold at FF, with
both clocks reaching every south-west corner at the same time. It shows that
the two sides of each seam fit into one period, which the budgets of the single
block do not ensure. On the routed block of the frozen RTL the worst seam
path had +533 ps of setup slack at SS and +59 ps of hold slack at FF (run
``route_ports``).

12.5 Speed grade
----------------

The 1.25 GHz grade is the block of release 1.1 closed at an 800 ps core
clock. Its RTL, ports, pins, outline and function are those of release 1.1,
and every port keeps its cycle behaviour. Uncertainty and port budgets stay
in picoseconds, since jitter, the neighbour's port path and the chip's north
wiring do not scale with the core clock. The table below lists the figures
that follow the period.

==========================================  =========  ========
Figure                                      1.1        Grade
==========================================  =========  ========
``clk`` period in ``func``                  889 ps     800 ps
Inside budget of ``bus_in*``, ``bus_out*``  578 ps     489 ps
Inside budget of ``out_*``, core scan       444 ps     355 ps
Bound on crossings and reset inputs         889 ps     800 ps
Sustained input rate                        562 MS/s   625 MS/s
==========================================  =========  ========

The seam path of section 12.2 then has 800 ps, and each side keeps 311 ps.

13 Compact Block
================

The compact block is release 1.1 laid out again in a smaller outline, for a
chip whose row of four must be shorter. Its netlist is the one that synthesis
gives for release 1.1, and its function, clocks, modes, port budgets, layers,
supply and pins (names, edges, layers, pairing and order) are those of release
1.1. Its outline, regions, pin positions and grid differ, it fills about 65%
of its core at placement instead of 54%, and it carries spare gates for fixes
in the metal layers alone. Sections 8 to 12 hold for it except where this
section says otherwise.

13.1 Outline
------------

The outline is derived as in section 8.1, with a target of 65% after placement
and the same one point left for placement repair. The standard cells are
counted after the scan swap, and the spare gates of section 13.6 are counted
as 1% of them. The table below gives the derivation from the floorplan of
release 1.1's netlist.

=============================================  =======================
Quantity                                       Value
=============================================  =======================
Standard cells, counted after the scan swap    7,259.2 um2
Spare gates, 1% of the standard cells          72.6 um2
Tap cells, 352 rows of eight                   82.1 um2
Memories, five 64 x 64 and one 32 x 46         1,272.5 um2
Core                                           143.424 x 95.040 um
Die                                            146.016 x 97.200 um
Die area                                       14,192.8 um2
Utilization expected at the floorplan          63.7%
=============================================  =======================

The core holds (7,259.2 + 72.6 + 82.1 + 1,272.5) / (143.424 x 95.040) =
63.7%. The next smaller die, 145.152 x 96.660 um, would hold 64.5%, above the
64% that leaves room for repair. The die is 1.502 times as wide as it is tall,
its width a multiple of 0.432 um and its height of 0.54 um, and the core is
inset by the margins of section 8.1. Four instances abutted in a row span
584.064 um instead of 637.632 um.

13.2 Regions and memories
-------------------------

The regions and memories keep the order of sections 8.2 and 8.3: the west
strip, the mirrored west bank column, the channel, the east bank column, the
FFT with its delay line in the south-east and the back end above it under the
north pins, and the east strip. At 65% the fences are packed more densely, and
each is sized for the fill that global placement sees, its cells over its area
net of the halos, hold strips and memories inside it. The channel and the
back end take densities of 0.74 and 0.73, and the strips 0.60. The table below
gives the regions of the floorplan, each box from its lower-left to its
upper-right corner, with the net fill.

=========  ==================================  ===========  =======  ======
Region     Box (um)                            Cells (um2)  Density  Fill
=========  ==================================  ===========  =======  ======
West       (1.30, 21.60) to (9.30, 75.33)      257.9        0.60     60.0%
Channel    (25.64, 1.08) to (59.94, 96.12)     1,785.8      0.74     74.1%
FFT        (69.28, 1.08) to (144.72, 33.75)    1,645.0      Rest     73.8%
Back end   (69.28, 33.75) to (136.72, 96.12)   3,066.8      0.73     72.9%
East       (136.72, 37.26) to (144.72, 59.94)  42.6         0.60     23.5%
=========  ==================================  ===========  =======  ======

The figures follow from the areas:

* The channel holds its cells at 0.74 beside the keep-outs of the two columns,
  a 1 um halo and a 5 um hold strip over each column's own height (56 um in the
  west, 84 um in the east), 845 um2 in all. Over the core height that is
  (1,785.8 / 0.74 + 845) / 95.04 = 34.3 um.
* The back end runs from the halo of the east column to the east strip,
  67.44 um wide, and reaches 3,066.8 / (67.44 x 0.73) = 62.3 um down from the
  north edge of the core, rounded up to 62.37 um of whole rows.
* The FFT takes the 75.44 x 32.67 um south of the back end. Net of the delay
  line, its halo and its hold strip it holds its cells at 73.8%, next to the
  back end's 72.9%. The back end's density was chosen so.
* The configuration units, the synchronizers and the clock gates, 534 um2 with
  no region, take the free rows beside the west column and north and south of
  the strips, about 1,745 um2.

Every fence is filled below the placement density of 0.78. The east column
holds three banks of 28.0 um, from y = 6.48 to 90.64 um, on the M4 track grid,
which leaves 4.40 um of rows south of its halo and 4.48 um north of it. The
west column holds two banks, centred in the same way. Every row piece beside a
memory is wider than the 14 um below which taps are left out: 14.98 um between
the west edge of the core and the west column's halo, 32.3 um in the channel,
19.0 um between the east column and the delay line, and 48.3 um east of the
delay line. The table below gives the memory placement.

================================  =====================  ======  ================
Instance                          Master                 Orient  Lower-left (um)
================================  =====================  ======  ================
``u_hist/g_bank[0].u_ram/u_mem``  ``fakeregfile_64x64``  MY      (17.280, 21.600)
``u_hist/g_bank[1].u_ram/u_mem``  ``fakeregfile_64x64``  MY      (17.280, 49.680)
``u_hist/g_bank[2].u_ram/u_mem``  ``fakeregfile_64x64``  R0      (59.940, 6.480)
``u_hist/g_bank[3].u_ram/u_mem``  ``fakeregfile_64x64``  R0      (59.940, 34.560)
``u_hist/g_bank[4].u_ram/u_mem``  ``fakeregfile_64x64``  R0      (59.940, 62.640)
``u_fft/u_dly32/u_mem``           ``fakeregfile_32x46``  R0      (89.316, 8.640)
================================  =====================  ======  ================

The memories block M1 to M4, and the close M5 straps over them (section 13.5)
leave no M5 track, so no wire crosses a memory from south to north. Such wires
pass beside the columns, through the 4.4 um of rows at either end of the east
column or around the west column, and the row bus crosses both columns on M6.

13.3 Pins
---------

The pins keep their edges, layers, pitches and order (section 8.5), and only
their positions follow the shorter edges. The table below gives the bands.

.. list-table:: Pin bands of the compact block
   :header-rows: 1
   :widths: 10 30 12 12 36

   * - Edge
     - Ports
     - Layer
     - Pitch (um)
     - Span (um)
   * - West
     - ``bus_in*``, ``ring_in*``, 117 pins
     - M4, M6
     - 0.192
     - y 37.45 to 59.72, centred on the core's mid-height (48.60)
   * - East
     - ``bus_out*``, ``ring_out*``, 117 pins
     - M4, M6
     - 0.192
     - Tracks and layers of the west partners
   * - North
     - ``out_*``, 27 pins
     - M5
     - 0.480
     - x 96.78 to 109.26, centred over the back end
   * - South
     - ``clk``, ``ring_clk``, resets, scan, 23 pins
     - M5
     - 0.480
     - x 1.98 to 12.54, as in release 1.1

The west band takes 22.3 um of the 97.2 um edge, so each east pin still lies
on the track and layer of its west partner, inside the east strip, and
abutted instances meet pin to pin. The north band takes 12.5 um of the
67.4 um of the back end.

13.4 Clock
----------

The clock enters at the south-west corner as in section 9.1, and the trunk
runs to the centre of the core at (73.0, 48.6) um, about 120 um from the pin
against 131 um in release 1.1. The limits of section 9.1 hold unchanged:
insertion at most 350 ps at SS, skew at most 80 ps, every port register within
20 ps of its clock's mean and the west and east port registers within 40 ps of
each other at SS, TT and FF. The west and east strips stand 135 um apart
instead of 149 um, each about 68 um from the root, on mirrored branches of the
balanced tree. The spare flops of section 13.6 are sinks of the core tree,
60 more among about 8,500.

13.5 Power grid
---------------

The block draws about the power of release 1.1 (63.7 mW, an estimate) from a
core 0.834 times its area, so about a fifth more current flows per unit of
area. In release 1.1 the worst static drop on ``VDD`` was 11.4 mV (1.63%) at
the delay line memory, where the current of a memory (6.2 mW, an estimate)
enters its M4 pins through the M5 straps over it, and 4.3 mV (0.61%) at the
standard cells. The standard cells' drop grows with their current to about
5.2 mV (0.74%), so their straps keep the pitches of section 10.2. The memories
draw what they drew before, and the M5 straps over them are halved in pitch to
0.54 um, as in the 1.25 GHz grade, where the delay line memory read 1.70% at
6.7 mW.

The strap pitches are set against the tracks they take. The M5 and M6 spacing
rules ask 0.072 um beside any wire 0.025 um wide or more, so an M5 strap of
0.120 um blocks five or six of the vertical M5 tracks (0.048 um pitch), and a
pair on the 2.70 um pitch takes about 20% of M5. An M6 strap of 0.288 um
blocks seven or eight of the M6 tracks (0.064 um pitch), and a pair on the
5.40 um pitch takes about 18% of M6. Over a memory, pairs on 0.54 um leave
0.15 um between a ``VDD`` and a ``VSS`` strap, less than a signal wire needs,
so M5 there carries supply alone. M7, M8 and M9 keep their widths and the
10.8 um pitch, which gives 9 straps of each net on M8 and 13 or 14 on M9.

13.6 Spare gates
----------------

Spare gates stand in groups spread over the core, so that a later fix can be
made in the metal layers alone. Each group holds the cells that small fixes
need, listed in the table below, in one row. Every input is tied low through
the group's tie cell and every output is left free. The instance names start
with ``spare_``, followed by the group's number and the cell.

==============================  =====  ====================================
Cell                            Count  Use
==============================  =====  ====================================
``TIELOx1_ASAP7_75t_L``         1      Ties every input of the group low
``INVx1_ASAP7_75t_L``           2      Inverter, or the complement of a
                                       mux select
``BUFx2_ASAP7_75t_L``           1      Buffer
``NAND2x1_ASAP7_75t_L``         1      NAND2
``NOR2x1_ASAP7_75t_L``          1      NOR2
``AOI21x1_ASAP7_75t_L``         1      AOI21
``OAI21x1_ASAP7_75t_L``         1      OAI21
``XOR2x1_ASAP7_75t_L``          1      XOR2
``AO22x1_ASAP7_75t_L``          1      2:1 mux, with the select on one AND
                                       and its complement on the other
``DFFHQNx1_ASAP7_75t_L``        1      Flip-flop on ``clk``
==============================  =====  ====================================

The kit has no mux cell, so the mux is an AO22 with one of the group's two
inverters. A group is 4.48 um wide and 1.21 um2. The group count is the share
of 1% of the standard-cell area after global placement, rounded to the nearest
whole grid, and the groups stand at the centres of a grid as square as the core
allows. With about 7,300 um2 of cells that is 60 groups on 10 columns of
14.34 um and 6 lines of 15.84 um, about 73 um2. The corner of a grid cell is
10.7 um from its group. A centre that falls on a memory, its halo or its hold
strip moves to the nearest point 1 um clear of them, so some points lie
farther, and the floorplan check holds every point of the core within the
15 um reach of a group's centre. The groups are placed after global placement
and the stitching of the chains, join the fence they stand in, and are
legalized with the rest.

Group ``spare_NN`` stands on column ``NN mod 10`` and line ``NN div 10`` of
the grid, whose centres lie at x = 8.47 + 14.34 i um (i = 0 to 9) and
y = 9.00 + 15.84 j um (j = 0 to 5). The table below lists the twelve groups
whose centre moved off a keep-out, from the spare stage's report of the
compact block.

=========================================  =========================  ==================
Groups                                     Grid centre (um)           Centre used (um)
=========================================  =========================  ==================
``spare_04``, 14, 24, 34, 44, 54           x = 65.84                  x = 70.34
``spare_06``                               (94.52, 9.00)              (94.03, 6.55)
``spare_11``                               (22.81, 24.84)             (21.59, 19.48)
``spare_16``                               (94.52, 24.84)             (97.52, 24.84)
``spare_21``                               (22.81, 40.68)             (15.27, 43.36)
``spare_31``                               (22.81, 56.52)             (15.27, 59.20)
``spare_41``                               (22.81, 72.36)             (24.17, 79.74)
=========================================  =========================  ==================

The east bank column moves the six groups of column 4 east of its hold strip,
the delay line moves groups 6 and 16, and the west column moves four groups
of column 1. With them the farthest point of the core lies 14.0 um from a
group's centre.

Every spare cell and every tie net is marked don't-touch when it is placed, so
repair and resizing leave them alone. The flop of each group has its data
input tied low and its clock on ``clk``, so a fix can use it without a new
clock wire. A tree builder may stop on a register that it may not touch, but
the one used here takes the marked flops as sinks: a trial build on a placed
block with 60 marked spare flops hung every one of them on a leaf net of the
balanced tree, and so did a build with the flops left free. The flops keep
their mark throughout for that reason. The data pin and the clock pin are
both checked by the floorplan check, since the clock pin is a clock pin to the
database and is easily left out of a loop over signal pins.

The spare flops hold no state of the design, so they are on no scan chain and
the floorplan check lists them apart by name. Their outputs are free, so no
path of the design reaches them and equivalence sees them as logic with no
observable output. They add 60 clock pins and their leakage to the power, and
their tie cells to the LVS netlist.

13.7 Metal-only fix of release 1.4
----------------------------------

Release 1.4 adds the commit pending flag of section 7.5 to the compact block
with three spare cells and new wiring, and keeps every cell of release 1.3 in
its place and size. The read data of bit 1 reaches the east ring register
through one OA21 in the west strip, whose B input is low while a read selects
a register with bit 1 set. The fix pulls that input low as well when the read
selects ``STATUS`` and a commit is pending, in the terms below.

==============  ==============================================================
Net             Function
==============  ==============================================================
status_busy     NOR2 of the inverted ``STATUS`` decode and the inverted
                pending state (the request or the synchronized
                acknowledgement)
read_data       Inverse of the OA21's former B input
new B input     AOI21 of the read select and ``status_busy``, with
                ``read_data`` on its single input
==============  ==============================================================

The three cells are the NOR2, one INV and the AOI21 of group ``spare_31``,
which stand 5.4 to 8.7 um from the drivers of the nets they join. The other
cells of the group stay tied. The OA21's output, which runs on M5 and M6 to
the east edge, keeps its connections and its wires. Only the nets whose
connections change are routed again, on M2 and M3 with their M1 pin patches.
One of them loses its M4 wire, so M1 to M4 and V1 to V3 change, and every
other net and every layer from V4 up stays as in release 1.3. The
fix lies in the ``ring_clk`` domain, which has 10 ns of period, so its timing
margin is large at both corners.

14 Revisions
============

The table below lists the behaviour of each release that differs from the
one before it.

=======  ====================================================================
Release  Change
=======  ====================================================================
1.0      First release.
1.1      A commit that changes a slot's step restarts the slot at the frame
         that follows the applying boundary, as a new enable or bin does
         (section 7.2). In release 1.0 such a commit left the slot running,
         so its phase, integrator, lock average, lock flag and gain carried
         over and the new step was used from frame ``g + 1`` on. The first
         commit after a core reset therefore restarted only the slots whose
         enable or bin it changed, and a disabled slot with a step kept the
         gain 0x0400 (section 6).
1.2      Speed grade of release 1.1 at 800 ps (section 12.5), with the same
         behaviour, ports, pins and outline.
1.3      Compact block of release 1.1 (section 13), with the same behaviour,
         ports and pin order in a smaller outline, and spare gates.
1.4      ``STATUS`` bit 1 reads 1 while a commit is pending (section 7.5).
         In releases 1.0 to 1.3 it reads 0, and the ring master learns of a
         pending commit only from a write returned with op 3. Release 1.4 is
         a metal-only change of release 1.3, with the same base layers,
         ports, pins and outline (section 13.7).
=======  ====================================================================
