..
   ============================================================================
   interface.rst: ports, registers and ordering rules
   ============================================================================

###############################
Bonnethead-CHN Interface
###############################

1 Ports
=======

Every port is registered inside the block with no logic between the pin and
its flop, except the clocks, the resets and the scan ports. An output flop
drives its pin through the port buffer alone. A west input passes its port
buffer and then a few hold buffers, because its minimum input delay of zero
against the mean clock arrival needs more delay at FF than a port buffer
gives. The ports are listed below by edge.

.. list-table:: Ports
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Edge
     - Clock
     - Function
   * - ``bus_in[99:0]``
     - in
     - west
     - ``clk``
     - Row bus from the west neighbour, four lanes
   * - ``bus_out[99:0]``
     - out
     - east
     - ``clk``
     - Row bus to the east neighbour, ``bus_in`` two cycles later
   * - ``ring_in_valid``
     - in
     - west
     - ``ring_clk``
     - Ring word valid
   * - ``ring_in_data[15:0]``
     - in
     - west
     - ``ring_clk``
     - Ring word
   * - ``ring_out_valid``
     - out
     - east
     - ``ring_clk``
     - Ring word valid, two ``ring_clk`` cycles after the input
   * - ``ring_out_data[15:0]``
     - out
     - east
     - ``ring_clk``
     - Ring word
   * - ``out_valid``
     - out
     - north
     - ``clk``
     - One channel sample this cycle
   * - ``out_strobe``
     - out
     - north
     - ``clk``
     - The sample is on time (symbol centre), not a midpoint
   * - ``out_chan[4:0]``
     - out
     - north
     - ``clk``
     - Channel number of the slot
   * - ``out_i[9:0]``, ``out_q[9:0]``
     - out
     - north
     - ``clk``
     - Channel sample, two's complement
   * - ``clk``
     - in
     - south
     - --
     - Core clock, 889 ps
   * - ``ring_clk``
     - in
     - south
     - --
     - Ring clock, 10 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - south
     - async
     - Core reset, active low
   * - ``ring_rst_n``
     - in
     - south
     - async
     - Ring reset, active low
   * - ``scan_en``
     - in
     - south
     - --
     - Scan shift enable, 0 in functional mode
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     - south
     - ``clk``, ``ring_clk``
     - Scan chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``

1.1 Lane format
---------------

Lane ``l`` (0 to 3) of the row bus has its valid bit at ``bus[25 l + 24]``,
I at ``bus[25 l + 23 : 25 l + 12]`` and Q at ``bus[25 l + 11 : 25 l]``. The
instance takes the lane that its ``LANE`` register selects. The front end
must deliver at most ``ceil(W/2) + 15`` samples on a lane in any ``W``
consecutive cycles (block specification, section 5.3).

1.2 North bus
-------------

While ``out_valid`` is low, ``out_strobe``, ``out_chan``, ``out_i`` and
``out_q`` are zero. The outputs of one frame appear in slot order, at most one
a cycle. The output of slot ``s`` leaves ``12 + s`` ``clk`` cycles after the
frame boundary that starts its sweep (block specification, section 5.4).

2 Registers
===========

The register map, packet format and reset values are given in the block
specification, section 7. Every register is 16 bits. Reads of a shadow
register return the value last written, not the active value, and bits
outside its fields read as 0. ``COMMIT`` reads back bit 0 of the last
``COMMIT`` write. Writes to read-only or unmapped addresses are ignored and
returned with op 2, unless a commit is pending, in which case every write is
refused with op 3.

From release 1.4, bit 1 of ``STATUS`` reads 1 while a commit is pending,
over exactly the cycles in which a write is refused (block specification,
section 7.5). A ring master can therefore poll ``STATUS`` after a ``COMMIT``
write instead of retrying a write until it is accepted. In releases 1.0 to
1.3 the bit reads 0.

When no frame has left the FFT since the core reset or the last engine
restart, a commit is applied at the second rising edge of ``clk`` after its
request has passed the synchronizer, 3 to 5 ``clk`` cycles after the request
rises. Otherwise it waits for the next frame boundary, or for 1,024 ``clk``
cycles if none comes (block specification, section 7.2).

Status is renewed at least every six ``ring_clk`` cycles, except in the first
63 ``clk`` cycles after a core reset, when the core holds its first snapshot
back, and in the first eight ``ring_clk`` cycles after a ring reset, when a
read can return the snapshot that waited through the reset.

3 Requests on One Resource
==========================

The table below gives the outcome wherever two requests can meet on one
address or resource.

.. list-table:: Ordering rules
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - History read and write, one word, one cycle
     - Never happens. Sample ``j`` of frame ``f + 1`` is written only after
       branch ``63 - j`` of frame ``f`` was read, and a frame's read starts
       only after its 32 samples are written. An assertion in the RTL checks
       it in every simulation.
   * - FFT delay line, read and write ports
     - The read address leads the write address by three words, so the ports
       never address one word in a cycle.
   * - Two slots on one bin
     - Both capture the same value in the same cycle and both produce
       outputs, in slot order. There is no arbitration.
   * - Shadow write while a commit is pending
     - Refused. The packet returns with op 3 (busy) and the register keeps
       its value. A commit is pending from the ``COMMIT`` write until the
       core's acknowledgement has fallen again.
   * - ``COMMIT`` while a commit is pending
     - Refused with op 3, like any other write.
   * - Read while a commit is pending
     - Executed. Reads are never refused.
   * - ``STATUS`` read against a write's refusal
     - A read whose data word is captured at a rising edge of ``ring_clk``
       returns bit 1 set exactly when a write whose header was captured at
       that edge is refused. A read whose header follows a ``COMMIT`` packet
       after at most three idle cycles returns 1, and the first read after a
       ring reset returns 0. Across a
       core reset the bit stays 1 while the request waits for the core.
   * - Commit against a core reset
     - The reset clears the acknowledgement. A request that is still high when
       the core leaves reset is applied at once, in the first to third cycle
       after the reset (block specification, section 6), since no frame has
       left the FFT yet. It is compared with the
       reset active registers, so it restarts every slot whose enable, bin or
       step is not 0. This includes a commit
       acknowledged just before the reset whose synchronized request is still
       high when the core leaves reset, which is applied a second time with
       the same values.
   * - Commit against a ring reset
     - The ring reset drops the request at the first ``ring_clk`` edge at
       which the ring domain is in reset, and clears the shadow registers one
       edge later, once the request is low.
       A commit in flight is either applied whole with the values written
       before the reset or not at all. This relies on the ring period being
       longer than the core's synchronizer delay.
   * - Step write against a running slot
     - A commit restarts the slot if its step register differs from the
       active step in the cycle before the applying edge, and not if the same
       value was written again. As for a new enable or bin, the slot sweeps
       the frame that the applying boundary ends with its old state and
       step, restarts at the next boundary, where its lock flag clears and
       its gain takes ``AGC_GAIN0``, and sweeps the frame after the applying
       boundary as its first with the new step.
   * - Commit against a frame boundary
     - The settings copied at the boundary that ends frame ``g`` first govern
       frame ``g + 1``. Frame ``g`` is captured and swept entirely with the
       settings before the commit, unless the commit restarts the engine, in
       which case frame ``g`` is not swept.
   * - Commit with no frame boundary
     - A commit that finds no boundary within 1,024 ``clk`` cycles, because
       the lane carries no samples, is applied then and restarts the engine.
       A commit therefore always completes, whatever the lane carries.
   * - Lane change against lane traffic
     - The commit that changes the lane restarts the engine at its boundary.
       The frame ending there is not swept, and samples of the old lane still
       in the FIFO or the history never reach a slot. The first sample of
       the new lane taken is the one on ``bus_in`` at the third rising edge of
       ``clk`` after the applying edge.
   * - Ring reset against a packet
     - Words taken before the ring domain enters reset are executed and
       passed on as usual. A packet cut by the start or the end of the reset
       executes nothing, here or at any later node, and the first packet that
       starts after the reset is taken whole.
   * - Ring word against a packet's end
     - A valid word right after a data word is dropped. A header with no data
       word in the next cycle does nothing and returns to the master alone.
