..
   ============================================================================
   integration.rst: placing the block in the channelizer row
   ============================================================================

################################
Bonnethead-CHN Integration Notes
################################

1 The Row
=========

Four instances of the block stand in one row over the chip's clock spine,
abutted west edge to east edge. The front end drives the row bus, and the ring
master drives the register ring, into the west edge of the westmost instance
(instance 0). Every instance forwards both to its east neighbour, and the
ring leaves the east edge of instance 3 back to the ring master. Each instance
delivers its channels on its own north edge. The block itself is described in
the Bonnethead-CHN Fine Channelizer Datasheet, called the block specification
below.

Every east pin lies on the layer and track of its west partner (block
specification, section 8.5), so abutment joins ``bus_out`` to ``bus_in`` and
``ring_out_*`` to ``ring_in_*`` without any wire.

1.1 Row bus
-----------

Each instance registers the bus at its west pins and again at its east pins, so
``bus_out`` carries ``bus_in`` exactly two ``clk`` cycles later. No stage can
be added to shorten that run. Every instance sees the same words on every lane,
later by two cycles for each instance to its west. The bus that leaves the east
edge of instance 3 can be left open.

1.2 Register ring
-----------------

A packet is a header word with a 6-bit hop count followed by a data word
(block specification, section 7.1). A node executes a read or a write whose
hop count is 0 and decrements the hop count of any other, so a packet for
instance ``i`` leaves the ring master with hop count ``i``. Each node delays
the ring by two ``ring_clk`` cycles. Executed reads and writes come back with
op 2 and refused writes with op 3. A packet that comes back with op 0 or 1 had
a hop count of 4 or more and reached no instance.

The table below gives the hop count of each instance and the delays from the
west pins of instance 0, without the chip's own wiring.

=========================  =========  =============  ==================
Pins                       Hop count  Bus (``clk``)  Ring (``ring_clk``)
=========================  =========  =============  ==================
West pins of instance 0    0          0              0
West pins of instance 1    1          2              2
West pins of instance 2    2          4              4
West pins of instance 3    3          6              6
East pins of instance 3               8              8
=========================  =========  =============  ==================

1.3 Placement
-------------

All four instances are placed in the orientation R0, 159.408 um apart, with
their lower edges on one line. Mirroring an instance would move its pins off
the tracks of its neighbours. The block's tracks start at its lower-left
corner at the offsets of the table below. The chip must place the first
instance on its own grid for every pin layer, so that the pins of all four
fall on the chip's tracks. The width is a whole number of M5 tracks, so the
north pins of the next instances stay on track.

=====  ==========  ==========  ===========  ===========================
Layer  Direction   Pitch (um)  Offset (um)  Pins
=====  ==========  ==========  ===========  ===========================
M4     Horizontal  0.048       0.012        West and east, alternate
M5     Vertical    0.048       0.012        North and south
M6     Horizontal  0.064       0.016        West and east, alternate
=====  ==========  ==========  ===========  ===========================

1.4 Seam timing
---------------

The row check of the block (``make check_row``) joins four routed netlists
into one row, reads the parasitics of each, and times every path that crosses
a seam, with ``clk`` and ``ring_clk`` reaching the four south-west corners at
the same time. The abutted pins join without wire or load beyond the
neighbour's pin. The table below gives the worst seam path of run
``signoff_eco``, over the 351 west inputs of instances 1 to 3. Release 1.0
(run ``signoff_release``) gave the same figures.

=====  ======  ===========  ==================
Check  Corner  Worst slack  Endpoint
=====  ======  ===========  ==================
Setup  SS      +567.5 ps    ``u1/bus_in[69]``
Hold   FF      +56.0 ps     ``u1/bus_in[17]``
=====  ======  ===========  ==================

Each seam path runs from an east port register through its port buffer, the
neighbour's port buffer and hold buffers to a west port register. Any
difference between the clock arrivals at the corners of two neighbours comes
off these margins.

2 Clocks
========

``clk`` and ``ring_clk`` enter each instance at its south-west corner, on the
first two south pins (block specification, section 8.5). The spine must
deliver ``clk`` to the four corners at the same time. The block's port budgets
and the row check assume it, and any difference that the chip leaves between
two neighbours adds to the clock skew of every seam path between them, at the
cost of their hold and setup margins. ``ring_clk`` is timed across the seam in
the same way and is delivered alike. The two clocks are asynchronous to each
other. In ``shift`` mode both run at 10 ns.

2.1 Insertion delay
-------------------

The chip's spine balances its own registers against the block's. The table
below gives the latency of the block's registers from the clock pin, with
the port driven by a ``BUFx4`` and extracted parasitics, from the clock
report of run ``signoff_eco`` (``make patch_clock_report``). The mean is
taken midway between each register's early and late arrival, as the port
budgets take it, and the late maximum includes the 5% derate. The tree is
that of release 1.0, whose figures (``make clock_report``) lie within 0.8 ps
of these, since the wires that the patch redrew load the tree a little
differently.

============  ======  =========  ========  ========  =============
Clock         Corner  Mean (ps)  Min (ps)  Max (ps)  Late max (ps)
============  ======  =========  ========  ========  =============
``clk``       SS      223.7      217.7     239.5     255.5
``clk``       TT      172.8      165.3     184.6     196.5
``clk``       FF      145.4      136.7     154.5     165.4
``ring_clk``  SS      173.8      168.2     193.2     208.3
``ring_clk``  TT      136.0      130.7     150.3     161.5
``ring_clk``  FF      115.6      110.3     127.2     136.5
============  ======  =========  ========  ========  =============

The Liberty views give the same tree as ``max_clock_tree_path`` and
``min_clock_tree_path`` tables on each clock pin, against the slew at the pin
and without a driving cell. The north output budget counts from the mean of
``clk``, so the chip's registers that take the north outputs are best clocked
near that mean at each corner.

3 Resets
========

Every instance has a core reset (``rst_n``) and a ring reset (``ring_rst_n``),
both active low. Each passes through a two-flop synchronizer for assertion and
release, so its domain enters and leaves reset at the second rising edge of
its clock after the input changes. The inputs need no timing relation to
either clock, but each must stay low for at least four cycles of its clock
while that clock runs, which is 3.6 ns for ``rst_n`` and 40 ns for
``ring_rst_n`` in ``func`` mode. Either domain of any instance can be reset
alone, with the outcome given in the table below.

At power-up both resets are held low until both clocks have run for at least
four of their cycles. The resets can then be released in either order, and no
instance depends on the order of another's. The order below lets the chip
configure every instance before its datapath starts, with the steps of
section 4.1 in between.

1. Hold ``rst_n`` and ``ring_rst_n`` low while both clocks start.
2. Release ``ring_rst_n`` and configure each instance over the ring, ending
   with a write of ``COMMIT``.
3. Release ``rst_n``. The pending commit is applied in the first to third
   cycle after the core reset ends (block specification, section 6), and the
   instance takes lane samples from then on.

.. list-table:: Resets
   :header-rows: 1
   :widths: 10 50 40

   * - Reset
     - Cleared or held
     - Kept
   * - Core
     - FIFO, engine, slot state, active settings (all slots disabled, lane
       0), ``out_valid`` low
     - Bus forwarding, ring node, shadow registers
   * - Ring
     - Ring node, shadow registers, ``ring_out_valid`` low
     - Active settings and all core work, bus forwarding

The bus registers have no reset, so a core reset of one instance does not
disturb the row. The bus keeps flowing through it word for word, and the
instances east of it lose no sample. The instance itself takes no lane sample
and stops its channels until its next commit, and because its shadow registers
keep the last settings, a write of ``COMMIT`` alone restores them.

A ring reset drops every word that reaches the instance while it lasts, so the
packets for the instances east of it are lost as well. A packet cut by the
start or the end of the reset is dropped whole, and the next packet after an
idle cycle is taken as usual. The ring master should send no packet while any
ring reset is held, and must send again every packet that does not return
with its data word. After a ring reset the shadow registers hold their reset
values, so they must be written in full before the next ``COMMIT``, or the
commit disables every slot. The outcome of a commit that meets a reset is
given in the interface document (Bonnethead-CHN Interface, section 3).

4 Configuration
===============

4.1 Sequence
------------

Each instance is configured through the ring, with hop count ``i`` for
instance ``i``, in the steps below. The instances are independent, so their
steps can be interleaved.

1. Release ``ring_rst_n``. The first word is accepted at the second rising
   edge of ``ring_clk`` with ``ring_rst_n`` high (block specification,
   section 6).
2. Write the shadow registers (``SLOT_CFG``, ``SLOT_STEP``, ``LANE``,
   ``LOOP``, ``AGC_TARGET``, ``AGC_GAIN0``, ``LOCK_THR``). Each write comes
   back with op 2.
3. Write ``COMMIT``, with bit 0 set to clear the overflow flag as well.
4. Wait for the commit to be applied. While it is pending, every write to the
   instance comes back with op 3 and changes nothing. The ring master repeats
   a write of a value it has just written (the ``LANE`` value, for example)
   until it comes back with op 2. Reads are executed as usual. With release
   1.4 the master can instead read ``STATUS`` until bit 1 reads 0, after
   which the next write is accepted. In releases 1.0 to 1.3 no register shows
   a pending commit.

In traffic the core applies a commit at the next frame boundary, and the frame
after that boundary is the first that uses the new settings (block
specification, section 7.2). The first commit after a core reset does not wait
for a boundary. As long as no frame has left the FFT since the reset, it is
applied at the second rising edge of ``clk`` after its request has passed the
synchronizer, 3 to 5 ``clk`` cycles after the request rises, and it sets the
lane. The instance takes no lane sample before that commit. A commit that is
still pending when ``rst_n`` is released is applied in the first to third
cycle after the reset (block specification, section 6). The chip can
therefore configure an instance while its core reset is held, and release
``rst_n`` once ``COMMIT`` has been written.

A commit waits at most 1,024 ``clk`` cycles for a boundary, so it completes
even while the selected lane is idle. A commit that changes the lane, or that
is applied after that wait, restarts the instance's engine (block
specification, section 7.3). The instance then delivers no channel until the
warm-up of ``2 x TAPS - 1`` frames after the first sample of the new stream
has passed, and every slot's loop and AGC start again.

4.2 Status
----------

A read of ``STATUS`` (0x20) or of ``GAIN s`` (0x21 to 0x28) with hop count
``i`` returns the status of instance ``i`` in the data word, with op 2.
``STATUS`` holds the lock flag of each slot (bits 15:8), the commit pending
flag (bit 1, release 1.4) and the sticky FIFO overflow flag (bit 0). The
pending flag is taken from the ring side's handshake at the read itself,
not from the status crossing, so it never lags the refusal of writes. The
core renews the status at least every six ``ring_clk`` cycles, except in the
first 63 ``clk`` cycles after a core reset and in the first eight
``ring_clk`` cycles after a ring reset, when a read can return the snapshot
that waited through the reset.
The overflow flag is cleared by a core reset and by a commit whose ``COMMIT``
write had bit 0 set. A read of a shadow register returns the value last
written, which the core uses only after the next commit.

4.3 Lock flag
-------------

The lock flag of slot ``s`` (``STATUS`` bit ``8 + s``) is set while the
slot's lock average is at or above ``LOCK_THR`` (block specification, section
3.6). It is cleared whenever the slot starts again, at a commit that
enables or disables the slot or changes its bin or step, at a core reset and
at an engine restart (block specification, sections 7.2 and 7.3). The flag is reliable when the bins on both sides
of each wanted channel are empty. When every bin carries a channel, the band
edges of both neighbours pass into the bin, so a locked slot can read clear
and a slot on a wrong step can read set. This is a known weakness of the lock
detector, and the block is not changed for it in release 1.1.

The table below gives the errors of the flag at the reset loop settings and
``LOCK_THR`` 10, from run ``lock_flag``. A missed lock is a clear flag on a
slot whose loop holds its channel's symbol centres, and a false set is a set
flag on a slot with a wrong step or on an empty bin. Read rates count reads
from 156 us (8 MHz) or 250 us (6 MHz) after the slot starts.

=====================================  ==========  ============  ==========  ============
Figure                                 8 MHz full  8 MHz sparse  6 MHz full  6 MHz sparse
=====================================  ==========  ============  ==========  ============
Flag first set, 99% of locking slots   130 us      74 us         231 us      109 us
Missed lock, one read                  7.6%        0.00%         19.9%       0.25%
False set, one read                    6.9%        0.03%         7.8%        0.01%
Missed lock, 5 of 9 reads 40 us apart  0.36%       0.00%         4.7%        0.00%
False set, 5 of 9 reads 40 us apart    0.05%       0.00%         0.59%       0.00%
Wrong step or empty bin, ever set      93%         3.9%          95%         1.0%
=====================================  ==========  ============  ==========  ============

The last line counts slots that set the flag at some time within 500 us
(8 MHz) or 667 us (6 MHz) from their start. Firmware should read the flag as
follows.

1. Take the first read no earlier than 250 us after the last ``COMMIT`` that
   restarted the slot (one that enabled it or changed its bin or step), or
   after the first lane sample that follows a core reset or an engine
   restart.
2. In a sparse band, where both neighbouring bins of every wanted channel are
   empty, one set read shows lock. On the 6 MHz raster a locked slot reads
   clear now and then (0.25% of reads), so a clear read is confirmed by
   reading again.
3. In a fully loaded band the flag is advisory. A lock is taken only when at
   least 5 of 9 reads, 40 us or more apart, show the flag set. Even then the
   flag does not show a loop that follows the symbol rate more than 0.15
   symbol off centre, and it read set in 57% to 74% of such frames.
4. A ``GAIN`` more than 1.7 times the median ``GAIN`` of the instance's locked
   slots shows an empty bin, whatever the flag reads. In the run, slots on a
   channel read 0.71 to 1.36 times that median and slots on an empty bin 2.11
   times or more, with channel levels within 2 dB of each other.
5. A slot on a wrong step sets its flag at times in a fully loaded band, so
   the flag cannot replace a read-back of the steps written.

Release 1.0 does not restart a slot whose step alone changes, so its lock
average and flag carry over from the old step (block specification, section
13). With that release the first read counts from the last commit that
enabled the slot or changed its bin, and a step change is followed by at least
250 us of reads that are not trusted.

5 Front End
===========

The block accepts one sample every two cycles in the long run (562.5 MS/s at
1.125 GHz), against 512 MS/s for an 8 MHz sub-band, and a 16-entry FIFO takes
up the bursts. On every lane the front end must deliver at most
``ceil(W/2) + 15`` samples in any ``W`` consecutive cycles, for every ``W``
(block specification, section 5.3). A sample that meets a full FIFO is dropped
and sets the overflow flag of that instance. A cycle without a sample on a
lane has the lane's valid bit low (Bonnethead-CHN Interface, section 1.1).
Because the bus passes each instance as a pure delay, a pattern that keeps to
the limit at instance 0 keeps to it at every instance.

The reset loop settings are specified for the SC-QAM channels of the
sub-band, 64- and 256-QAM with root-raised-cosine pulses, at the reset
``AGC_TARGET``. With both neighbouring bins empty, such a channel is held
within 0.06 symbol of the symbol centres at the levels of a sub-band with a
channel on every other bin, and within 0.15 symbol when it fills the lane
alone up to full scale (final gains from about 100), without a slip in either
case. These bounds lie about four standard deviations above the mean offset
of 1,000 to 4,000 model channels a raster (Reference Model, section 3). Other
signals, such as QPSK or pulses already shaped to a raised cosine, and other
``AGC_TARGET`` values are not supported. In that section's runs a QPSK channel
with raised-cosine pulses at full scale was held up to 0.49 symbol off centre,
or slipped.

6 Power
=======

The supply pins of the block are its ``VDD`` and ``VSS`` straps on M8 and M9
(block specification, section 10.2), 1.6 um wide and alternating between the
two nets 5.4 um apart, so each net has a strap every 10.8 um. The table below
gives the straps in the block's own coordinates.

=====  ==========  =================================  =======================  ==========
Layer  Direction   Centres (um)                       Extent (um)              First net
=====  ==========  =================================  =======================  ==========
M8     Horizontal  y = 3.780 + 5.4 k, k = 0 to 18     x 1.296 to 158.112       ``VSS``
M9     Vertical    x = 3.996 + 5.4 k, k = 0 to 28     y 1.071 to 105.309       ``VSS``
=====  ==========  =================================  =======================  ==========

The block is 14.76 strap pitches wide, so the M9 straps of four abutted
instances do not continue one pitch along the row. The chip's grid must
reach every M9 strap of every instance from the layer above, and the M8 straps,
which lie at the same heights in every instance, can also be joined across
the 2.592 um between the strap ends at a seam.

The static drop of the block is measured from its M9 straps, each held at
the supply over its whole length, in the sign-off run ``signoff_eco`` at the
typical corner (0.7 V) with the workload's activity. The register files'
power in it comes from their typical-only Liberty view, so the figures are
estimates.

====  =================  ============  ====================================
Rail  Drop               Share of 2%   Worst point
====  =================  ============  ====================================
VDD   1.63% (11.4 mV)    82%           ``u_fft/u_dly32`` at (98.7, 19.3) um
VSS   1.36% (9.5 mV)     68%           ``u_fft/u_dly32`` at (98.7, 18.6) um
====  =================  ============  ====================================

The drops of the two levels add, so the 2% limit per rail (block
specification, section 10.3) is shared between them. The chip's own grid, from its supply to the block's M9
straps, may drop at most the share that the block leaves, 0.37% (2.6 mV) on
``VDD``, which is the tighter rail. The six register files of an instance draw
about 6.2 mW each of the block's 63.7 mW in the workload (estimates).

7 Keep-outs and Layers
======================

The block owns M1 to M6 over its whole outline, and the LEF abstract covers
each of them with one obstruction, cut back from each pin by the layer's
spacing. The chip places no cell and runs no wire of its own inside the
outline on these layers, and meets the pins from outside it. The west and
east pins need no wire, since abutment joins them. The north pins (M5, x
106.62 to 119.10 um) and the south pins (M5, x 1.98 to 12.54 um) are reached
by the chip's wires from above and below the row.

M7 is free for the chip's wires over the row, except for one column under each
M9 strap, where the block's M6 to M8 supply stacks cross it. The columns are
0.544 um wide and centred on the M9 straps (x = 3.996 + 5.4 k um, k = 0 to 28,
in the block's coordinates), so each leaves 4.856 um of free M7 to the next,
and they run from y 2.286 um at the lowest to 105.174 um at the highest. In
all they block 15.776 um of the 159.408 um width (9.9%), and they are the
only M7 obstructions of the abstract. M8 and M9 over the block carry the
block's supply alone.

The block's rows end 1.296 um inside the west and east edges and 1.08 um
inside the south and north edges, with no cell in that margin.

8 Hand-off Views
================

Every view of release 1.1 is built from the patched routed block by ``make
signoff``, or on its own by the target in the table below, into
``build/eco/views`` unless noted. The views of release 1.0 come from the
released routed block by ``make gds views``, into ``build/final`` and
``build/views``, and differ from those of release 1.1 as section 9 lists. The
register files have no layout in the kit, so their cells in the GDS are empty
and take the memory's own layout at chip assembly.

.. list-table:: Views
   :header-rows: 1
   :widths: 14 30 20 36

   * - View
     - File
     - Target
     - Contents
   * - GDS
     - ``build/eco/final/chn.gds``
     - ``make patch_gds``
     - Layout of the block, register files as empty cells
   * - LEF abstract
     - ``chn.lef``
     - ``make patch_views``
     - Outline, signal pins on M4 to M6, supply pins on M8 and M9,
       obstructions over M1 to M6, the M7 columns, M8 and M9 straps
   * - Netlist
     - ``chn.v``
     - ``make patch_views``
     - Verilog of the routed block, scan chains included, without taps and
       fill
   * - SPEF
     - ``chn_ss.spef``, ``chn_tt.spef``, ``chn_ff.spef``
     - ``make patch_views``
     - Parasitics of the routed block at each corner
   * - SDC
     - ``chn_func.sdc``, ``chn_shift.sdc``
     - ``make patch_views``
     - Constraints of each mode, with the port budgets of the block
       specification, section 12.2
   * - Liberty
     - ``chn_ss.lib``, ``chn_tt.lib``, ``chn_ff.lib``
     - ``make patch_views``
     - Timing model of the ``func`` mode at each corner

Each Liberty view is written in a session with its corner alone, from the
functional constraints without a driving cell on the inputs, so that the
chip's own drivers are timed against it. Every port is listed with its
direction and capacitance. The bus, ring and scan inputs carry setup and hold
arcs, and every output a clock-to-output arc, to their clock pin. The two
reset inputs carry a setup arc alone, from the one-cycle bound that the
constraints put on them, and no hold arc, since they are asynchronous.
``scan_en`` is held at 0 in ``func`` and has no arc. The clock pins carry
their insertion delay (section 2.1), minimum period and pulse width. The model
writer leaves out the part of the tree that both edges of a pulse share,
which overstated the pulse width by about 20 ps, so those tables are filled
from the block's own pulse width checks. The cell area is the die area. Arcs
through the register files rest on their typical-only view and are estimates.

Each SDC reads in a timing session that has the kit's cell libraries, the
register files' Liberty, the netlist and the SPEF, and names no other file.
The port budgets count from the clock pin of one register of the block, the
one nearest the mean latency of its clock, which the file names.

In OpenSTA, a clock gate whose ``SE`` pin is held at 1 by case analysis
passes no rising clock edge, because the kit's gate has that arc only in a
timing group that the held pin turns off. The ``shift`` view therefore holds
the ``SE`` pins of the 8,839 scan flops at 1 in place of the ``scan_en``
port, so that every register is timed in a session with the view alone. Only
the test pins of the 27 clock gates stay unconstrained, since ``scan_en`` is
static in both modes and has no budget. Before this change the view held the
port, and such a session left 14,472 endpoints untimed. The own check
``sdc_views`` reads each mode's view in that way and fails on any other
unconstrained endpoint.

The scan chains, their order and their inversion at every flop are described
in the block specification, section 11.

9 Sign-off State
================

Release 1.4, the fix of section 12, is signed off at 889 ps under its own
configuration, in run ``signoff_fix``, with setup +23.4 ps at SS and hold
+6.9 ps at FF, its frozen table against release 1.3 and its goals met, and
its ten own checks passed. Release 1.3, the compact block of section 11, is signed off at 889 ps under
its own configuration, in run ``signoff_compact``, with setup +23.4 ps at SS
and hold +6.9 ps at FF, and its ten own checks passed. Release 1.2, the
1.25 GHz grade of section 10, is signed off at 800 ps under its own
configuration, in run ``signoff_grade``, with setup +27.5 ps at SS and hold
+9.6 ps at FF, and its ten own checks passed. The rest of this section is
about release 1.1.

Release 1.1 is signed off. Under its own configuration, with the frozen
table of the change, the sign-off command passed every check in both modes
on the patched routed block of runs ``signoff_eco`` and ``release_1_1``, the
second with ``--release`` from a clean checkout, with setup +30.9 ps at
SS and hold +9.4 ps at FF, and the project's ten own checks passed on the
same database, among them the row check of section 1.4, the Liberty views
against the block's own timing (0 of 6,816 figures more than 10 ps apart,
the worst 0.54 ps) and the reading of both SDC views in OpenSTA. Figures that
rest on the register files' typical-only Liberty view (paths through the
register files, power and IR drop) are estimates.

The table below lists how the views of release 1.1 differ from those of
release 1.0.

===========  ===================================================================
View         Difference from release 1.0
===========  ===================================================================
GDS          359 cells added and 81 removed, 912 nets with changed wires, fill
             redone where cells changed
LEF          None, byte for byte
Netlist      The new restart comparison in ``cfg_regs``
SPEF         Parasitics of the redrawn nets and their neighbours
SDC          Each port budget may count from another register near the mean
             clock latency, with the same values
Liberty      Arc values that follow the block's timing, by up to 1.7 ps at SS
             on the ``ring_clk`` tree and the ring outputs, whose clock
             latency moved with the redrawn wires' coupling
===========  ===================================================================

10 The 1.25 GHz Grade
=====================

Release 1.2 is a speed grade of release 1.1 that runs ``clk`` at 800 ps
(1.25 GHz), with release 1.1's function, ports, pins, pin order, outline,
layers and supply straps (block specification, section 12.5). It takes the
same place in the row, and its LEF abstract is release 1.1's byte for byte,
so the floorplan, pin access and supply grid of sections 1.3, 6 and 7 hold
unchanged. Its cells, clock tree and wires are its own, so it is placed and
timed from its own views, in ``build/grade/views`` (``make grade_gds
grade_views``), named as in section 8. A row takes four instances of one
grade.

The table below lists what differs for the chip, from the grade's sign-off
run ``signoff_grade`` and its clock report at each corner.

=====================================  ==================  ==================
Figure                                 Release 1.1         Grade
=====================================  ==================  ==================
``clk`` period in ``func``             889 ps              800 ps
Seam path inside budget, each side     578 ps              489 ps
North outputs inside budget            444 ps              355 ps
``clk`` minimum period in the SS view  863.9 ps            778.7 ps
``clk`` mean latency, SS / TT / FF     223.7 / 172.8 /     227.4 / 176.7 /
                                       145.4 ps            149.5 ps
``clk`` late maximum, SS               255.5 ps            254.9 ps
``ring_clk`` mean latency, SS          173.8 ps            175.8 ps
Hold buffers behind the west inputs    422                 451
Power in the workload (TT)             63.8 mW             71.6 mW
Static drop, VDD and VSS               1.63%, 1.36%        1.70%, 1.18%
Chip's share of the 2% on VDD          0.37% (2.6 mV)      0.30% (2.1 mV)
=====================================  ==================  ==================

The port budgets keep their picoseconds, so the north outputs leave the
chip's wiring and receiving register the same 445 ps as before, and the seam
path between neighbours has 800 ps for the two sides together. The row check
of section 1.4 ran on four grade instances at 800 ps, with +479.9 ps of
setup slack at SS and +60.6 ps of hold slack at FF on the worst seam path.

The grade draws more power, 6.7 mW in each register file, and its drop is
measured as in section 6, from the M9 straps at 0.7 V. Under the same
straps the grade's memory grid has M5 stripes at twice the released density,
which brought the drop at the FFT delay memory to 1.70%. The chip's grid may
then drop at most 0.30% on ``VDD``. Power and drop rest on the register
files' typical-only view and are estimates.

11 The Compact Block
====================

Release 1.3 is a compact block of release 1.1 for a shorter row, laid out
anew from release 1.1's synthesized netlist in a smaller outline (block
specification, section 13). Its function, clocks, modes, port budgets,
layers, supply and pins (names, edges, layers, east and west pairing and
order along each edge) are those of release 1.1, and its LEF abstract lists
the same pins with the same directions and layers (``make
compact_lef_compare``). The outline, the pin positions and the supply straps
follow the smaller die, so the chip places it from its own views, in
``build/compact/views`` (``make compact_gds compact_views``), named as in
section 8. A row takes four instances of one kind.

11.1 Outline and pins
---------------------

The table below gives what differs for placement and pin access, from the
routed block of the sign-off run ``signoff_compact``.

=====================================  ======================  ======================
Figure                                 Release 1.1             Compact block
=====================================  ======================  ======================
Die                                    159.408 x 106.380 um    146.016 x 97.200 um
Die area                               16,958 um2              14,193 um2
Core                                   156.816 x 104.220 um    143.424 x 95.040 um
Instance pitch in the row              159.408 um              146.016 um
Row of four                            637.632 um              584.064 um
West and east pin band, y              42.06 to 64.33 um       37.45 to 59.72 um
North pin band, x                      106.62 to 119.10 um     96.78 to 109.26 um
South pin band, x                      1.98 to 12.54 um        1.98 to 12.54 um
M8 straps, y                           3.780 + 5.4 k, k 0-18   3.780 + 5.4 k, k 0-17
M9 straps, x                           3.996 + 5.4 k, k 0-28   3.996 + 5.4 k, k 0-26
M7 width blocked by the columns        15.776 um (9.9%)        14.688 um (10.1%)
=====================================  ======================  ======================

The instances sit in R0, 146.016 um apart, with their lower edges on one line.
The width is 3,042 M5 tracks and the pin bands keep their layers, pitches and
order, so the tracks of section 1.3 and the abutment of section 1.1 hold
unchanged, and every east pin meets its neighbour's west pin on the same
layer and track. The first straps of each net and the ``VSS``-first order
are those of section 6, over the shorter extents (M8 from x = 1.30 to
145.20 um, M9 from y = 1.07 to 96.38 um).

11.2 Timing and power
---------------------

The table below lists the figures of the chip's timing and supply, from the
sign-off run ``signoff_compact``, its clock report at each corner and its own
checks.

=====================================  ==================  ==================
Figure                                 Release 1.1         Compact block
=====================================  ==================  ==================
``clk`` minimum period in the SS view  863.9 ps            871.4 ps
``clk`` mean latency, SS / TT / FF     223.7 / 172.8 /     212.6 / 164.4 /
                                       145.4 ps            138.7 ps
``clk`` late maximum, SS               255.5 ps            242.3 ps
``ring_clk`` mean latency, SS          173.8 ps            170.4 ps
Hold buffers behind the west inputs    422                 390
Seam paths, setup SS / hold FF         +567.5 / +56.0 ps   +569.5 / +54.5 ps
Power in the workload (TT)             63.8 mW             64.2 mW
Static drop, VDD and VSS               1.63%, 1.36%        1.44%, 1.10%
Chip's share of the 2% on VDD          0.37% (2.6 mV)      0.56% (3.9 mV)
=====================================  ==================  ==================

The chip delivers ``clk`` to each south-west corner as in section 2, and the
compact block's insertion delay is 11 ps shorter at SS. A row of four compact
instances was timed by the row check at 889 ps, with the margins above. The
drop is measured as in section 6, from the M9 straps at 0.7 V, and its worst
point is again the FFT delay memory, now at (92.4, 17.2) um. Its memory grid
has M5 stripes at twice the density of release 1.1, as the 1.25 GHz grade
has. Power and drop rest on the register files' typical-only view and are
estimates.

11.3 Spare gates
----------------

The compact block holds 60 groups of spare gates for fixes in the metal
layers alone (block specification, section 13.6). Each group has a tie cell,
two inverters, a buffer, NAND2, NOR2, AOI21, OAI21, XOR2, an AO22 for a 2:1
mux and a flip-flop on ``clk``, all named ``spare_NN_`` with the group's
number, every input tied low and every output free. A fix cuts a tie, routes
its signals to the pins and leaves the rest of the group tied. The table
below gives the group numbers on the grid, with the centres of its lines (y)
and of its columns (x, in the heading).

=========  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
y (um)     8.47    22.81   37.15   51.49   65.84   80.18   94.52   108.86  123.21  137.55
=========  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
88.20      50      51      52      53      54      55      56      57      58      59
72.36      40      41      42      43      44      45      46      47      48      49
56.52      30      31      32      33      34      35      36      37      38      39
40.68      20      21      22      23      24      25      26      27      28      29
24.84      10      11      12      13      14      15      16      17      18      19
9.00       0       1       2       3       4       5       6       7       8       9
=========  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======

Twelve groups stand off their grid point, clear of a memory, its halo or its
hold strip: the six of column 65.84 um at x = 70.34 um, group 6 at (94.03,
6.55) um, group 11 at (21.59, 19.48) um, group 16 at (97.52, 24.84) um,
groups 21 and 31 at x = 15.27 um (y = 43.36 and 59.20 um), and group 41 at
(24.17, 79.74) um. Each group stands in one to three rows around its centre
after legalization. Every point of the core lies within 14.0 um of a group's
centre. The spare flops hang on leaves of the ``clk`` tree like other
registers and are on no scan chain. The spare cells draw 0.08 mW in the
workload, almost all of it the flops' clock pins.

12 Release 1.4, the Fix
=======================

Release 1.4 is the compact block of section 11 with the commit pending flag
of ``STATUS`` bit 1 (block specification, sections 7.5 and 13.7), made in
the metal layers alone: three spare cells of group 31 (section 11.3), a
NOR2, an inverter and an AOI21 at about (15.0, 58.7) um, are wired into the
ring node's read path, and the eight nets whose connections change are
routed again on M1 to M3. Every cell keeps its master and place, and the
ports, pins, outline, supply, clock tree and every layer from V4 up are
those of release 1.3. The chip therefore places release 1.4 in release 1.3's
place, with release 1.3's floorplan, pin access and supply grid, and times
it from its own views, in ``build/fix/views`` (``make fix_synth fix_gds
fix_views``), named as in section 8.

The table below lists how the views of release 1.4 differ from those of
release 1.3, from the build of the sign-off run ``signoff_fix``.

===========  ===================================================================
View         Difference from release 1.3
===========  ===================================================================
GDS          The eight changed nets on M1 to M3 and their vias; M4 loses one
             net's segments; V4 and above unchanged
LEF          None, byte for byte (``make fix_lef_compare``)
Netlist      The three spares' inputs and outputs, three new nets, and the
             OA21's B input in the ring node's read path
SPEF         Parasitics of the eight nets and their neighbours
SDC          The ``ring_clk`` budgets count from another register near the
             mean clock latency, with the same values
Liberty      Arc values by at most 0.14 ps at SS, 0.09 ps at TT and 0.06 ps
             at FF
===========  ===================================================================

Group 31 keeps its other cells tied, and the 59 other groups stay whole.
Every point of the core lies within 16.2 um of a whole group's centre, where
it was 14.0 um with all 60, so a later fix may have to reach somewhat
farther in the west strip around group 31. The ring master may poll bit 1
instead of counting refused writes (section 4).
