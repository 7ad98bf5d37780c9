..
   ============================================================================
   design_review.rst: review findings of the architecture plan
   ============================================================================

###########################
Design Review of the Plan
###########################

The architecture plan was reviewed against the requirements before design
work began, by working concrete cases through it. Nine faults were shown, each
with a failing case, and the plan was corrected for all of them. The table
below keeps each finding with its severity, the fix and the bench run or flow
step that covers it. Bench runs are named by their plusargs.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The delay-line macro reads synchronously, so with the read address one
       word ahead the first FFT stage pairs ``x[0]`` with ``x[33]`` and every
       bin of every frame is wrong.
     - High
     - The loop from a write through the read, the capture register and the
       butterfly register back to the write port is exactly 32 cycles. The
       read address leads the write address by three words.
     - ``+test=impulse`` (an impulse at the FFT input gives equal bins) and the
       bit-exact comparison of every frame in every run.
   * - R2
     - Releasing the bin selector at frame 8 lets frames 8 to 14 read history
       words written before the reset, and the error settles in the loop
       integrator and the AGC gain. The Farrow window has no reset either.
     - High
     - Captures pass from frame ``2 x TAPS - 1``, and a slot takes three
       samples into its window before its first interpolant.
     - ``+test=core_reset`` compared bit-exact after the warm-up, and the gate
       simulation from random and all-ones memories.
   * - R3
     - With toggle handshakes, a ring reset alone after one commit makes the
       core copy a cleared shadow, and a core reset alone makes it copy
       unasked.
     - High
     - Four-phase level handshakes for commit and status, idle low at each
       side's reset value.
     - ``+test=core_reset`` and ``+test=ring_reset``, each after one commit,
       after two and with a commit in flight.
   * - R4
     - A ring reset gives the shadow registers no clock edge, a core reset
       leaves the gated back end uncleared, and closing the back-end gate at
       cycle 8 freezes slots still in the pipeline.
     - High
     - Every gate enable includes its domain's reset. The back-end gate stays
       open until the last slot's NCO write. North registers, the history
       write path and the row bus are on ungated branches.
     - ``+test=gates``, the four-state reset simulation and the check of the
       north outputs while ``out_valid`` is low.
   * - R5
     - A core reset of one instance forces its east valid bits low, so the
       instances east of it lose samples without a flag.
     - Medium
     - ``bus_fwd`` has no reset. Only the lane tap into the FIFO is held in
       reset.
     - ``+test=core_reset`` compares ``bus_out`` word for word across the
       reset.
   * - R6
     - A commit that lands mid-frame captures nothing for a slot that moves to
       a bin already passed, and one during the sweep splits settings between
       slots.
     - Medium
     - The core applies a commit only at the frame boundary where the hold
       bank loads, and restarts each slot whose bin or enable changed.
     - ``+test=ring``, with commits landing mid-frame and during the sweep,
       matched against the model's outcome for each boundary.
   * - R7
     - Sixteen 12 x 14 multipliers with two adder trees need about
       1,910 um2 after scan, against 1,120 um2 in a 30 um channel.
     - High
     - The MAC channel spans the full core height at about 40 um, and every
       region is sized from the synthesized area of its unit.
     - The first placement's density and congestion maps, kept with the run
       record.
   * - R8
     - With the north registers behind the back-end gate, they arrive 54 ps
       from the mean of the port registers and fail the port window.
     - Medium
     - All port registers are on ungated branches, within 20 ps of their mean
       at SS, TT and FF, and west and east within 40 ps of each other.
     - The project's clock script at every corner and the sign-off clock
       check.
   * - R9
     - The macros' Liberty gives 6.2 mW each at full rate, against the 2 mW
       that the grid was sized for, and adding 2 mW as extra power would count
       each macro twice.
     - Medium
     - The grid over the memory columns is sized for the Liberty figure, and
       the IR analysis takes the Liberty power as it stands.
     - The sign-off IR check and the project's note of each macro's power from
       the power report (at least 2 mW).

Second Review
=============

A second reading of the plan against the requirements found the five cases
below. Each was given a directed test or assertion and run on the design, and
the design was changed where the case held. The table keeps the result.

.. list-table:: Second review findings
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Ring words alternated between header and data from the ring reset
       on. A ring reset that ends between a header and its data word makes
       the node take the data word as a header, and every later pair stays
       shifted by one word. A reset that starts after a header has left
       gives the next node a header with no data word.
     - High
     - A packet is two words in consecutive valid cycles after an idle
       cycle. The node follows ``ring_in_valid`` through its reset, drops a
       word that follows a header it did not take or a data word, and acts
       only on a data word.
     - ``+test=ring_reset`` (resets ending and starting inside a packet)
       and ``+test=ring`` (back-to-back words, lone headers).
   * - S2
     - Commits waited for a frame boundary once one frame had left the FFT.
       With the selected lane idle no boundary comes, the commit never
       completes and every later write is refused, so the instance can never
       move to its live lane.
     - High
     - A commit that finds no boundary within 1,024 ``clk`` cycles is
       applied then, and restarts the engine.
     - ``+test=lane`` (commits with the lane idle, one changing the lane and
       one changing a slot, each completing within the wait limit, then the
       new stream compared with the model from its start).
   * - S3
     - A ring reset clearing the request and the shadow registers at one edge
       would let the core, which still sees the request for a few cycles,
       copy cleared or changing settings at a frame boundary.
     - High
     - Already handled. The shadow registers clear one ``ring_clk`` cycle
       after the request drops, longer than the core's synchronizer delay.
       An RTL assertion checks that the shadow never clears while the core
       still sees the request.
     - ``+test=commit_reset`` (six ring resets with a commit pending, at
       phases swept across the frame), and the assertion in every bench run
       of the simulator with assertions in force.
   * - S4
     - After a lane change the history holds the old lane for
       ``2 x TAPS - 1`` frames, and slots whose bin and enable are unchanged
       keep their loop state, so the AGC and timing loop train on the wrong
       sub-band. A slot moved to a new bin could also take the old bin's
       last capture into its new window.
     - High
     - A lane change restarts the engine, the frame count and every slot,
       and the warm-up repeats. A slot moved by a commit keeps its old state
       through the sweep of the boundary frame and restarts on the next
       frame, so its window holds only the new bin (this part already held).
     - ``+test=lane`` (lane change in traffic, no output from the old lane
       after the restart), the bit-exact commit candidates of ``+test=ring``,
       and the model's check that every restarted slot equals a fresh slot on
       the new bin.
   * - S5
     - The reset synchronizers asserted asynchronously into synchronous
       resets and clock-gate enables, so a reset falling inside a setup
       window could leave ``out_valid`` or ``ring_out_valid`` metastable
       and registers could see the reset on different edges.
     - Medium
     - Both synchronizers are plain two-flop synchronizers for assertion and
       release, and each reset must stay low for four cycles of its clock.
     - ``+test=core_reset`` and ``+test=ring_reset`` with four-cycle pulses
       off the clock edge, the four-state reset simulation, and the sign-off
       crossing check.

Review of Release 1.1
=====================

The change of release 1.1, a commit that changes a slot's step restarts the
slot, was reviewed against the specification and the RTL patch by working
the cases below through both, cycle by cycle where it mattered, and by
simulating the patched RTL. The RTL did what the specification said in every
case run. The faults were in the specification text, the model, the test data
and the bench, and the table keeps them with their fixes. Rows R6 and S4 above
give the restart rule of release 1.0, which restarted a slot on a new enable
or bin alone.

.. list-table:: Release 1.1 findings
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The released bench fails on the patched RTL. The commit case's second
       commit changes only slot 0's step (0x2697 to 0x269b), and its lists,
       made with the release 1.0 rule, keep slot 0 running, so at boundary
       494 it still has an output in frame 495, where release 1.1 gives its
       first output in frame 498. Rebuilt under release 1.1 the case has no
       steady lock status (0x38 at boundaries 498 and 505, 0x39 elsewhere).
       The ring run's gain checks after a reset with a commit pending expect
       0x400 on disabled slots whose step is not 0.
     - Medium
     - The model takes the restart rule behind a release setting, so the
       released cases stay. The release 1.1 bench holds the commit case's
       step-only slot to the rules of a restart after the boundary instead of
       the lists, and its gain checks follow the release 1.1 rule.
     - ``+test=ring`` and ``+test=commit_reset`` of the release 1.1 bench,
       which fail on the frozen RTL.
   * - V2
     - A step-only commit applied at the boundary that ends frame ``g``: the
       slot is still swept in frame ``g`` with its old state and step, and
       its lock flag and gain change only at the next boundary, 64 cycles or
       more after the applying edge. The new interface row said the restart
       came at the applying boundary.
     - Medium
     - Section 7.2 of the specification and the interface row now give the
       boundary that ends frame ``g + 1`` as the restart, where the flag
       clears and the gain takes ``AGC_GAIN0``, and say that a read right
       after the commit can still show the old values.
     - ``+test=step``, which stops the input between the two boundaries and
       reads the old status and gains, then the new ones after the second.
   * - V3
     - A commit pending across a core reset, with a disabled slot whose step
       is not 0 and ``AGC_GAIN0`` at 0x5e1: the patched RTL compares with the
       reset active registers and restarts the slot, so its gain reads 0x5e1
       where release 1.0 gave 0x400. The text said the comparison was made
       when the request reaches the core.
     - Medium
     - The specification gives the comparison in the cycle before the
       applying edge, and sections 6 and 13 and the interface row "Commit
       against a core reset" state that the first commit after a core reset
       restarts every slot whose enable, bin or step is not 0.
     - ``+test=step`` (first commit after a core reset: slots with a step
       read the new initial gain, the slot with step 0 reads 0x400) and the
       gain check of ``+test=ring``.
   * - V4
     - A step write on a disabled slot together with a new ``AGC_GAIN0``:
       ``GAIN`` then reads the new value, though the text said the restart
       only cleared the slot's state and flag.
     - Low
     - Section 7.2 says that the restart of a disabled slot loads
       ``AGC_GAIN0`` into the gain that ``GAIN`` shows.
     - ``+test=step`` (disabled slot 7, gain 0x5e1 taken on a new step and
       kept on a rewrite of the same step with another gain).
   * - V5
     - Text that still described release 1.0 without saying so: the README,
       the integration notes' sign-off state and lock flag section, the model
       notes and the bench comments on the restart rule.
     - Low
     - Each is updated or marked as release 1.0. The release 1.1 bench
       carries the new rule in its comments, and the released bench keeps
       its own.
     - Reading of the documents.

The other cases worked through held in the RTL and the text: a step change
in the same commit as a bin change (one restart) or a lane change (the
engine restart restarts every slot and leaves no slot restart pending), a
commit applied after the 1,024-cycle wait, two slots on one bin with one of
them given a new step (only that slot restarts), a commit pending across a
core reset or a ring reset (applied whole or dropped whole, as the model
gives), the first packet after a ring reset followed by a rewrite of the
same settings (no restart), two commits one boundary apart, the old step
written back before ``COMMIT`` (no restart), a step write refused while a
commit is pending, and the sweep overlap, which cannot occur, since
boundaries are at least 64 cycles apart and a sweep lasts 24.

Review of the Compact Block
===========================

The plan of the compact block (specification, section 13) was reviewed
against the requirements before its first layout, by working concrete cases
through it and recomputing its figures from the floorplan of release 1.1's
netlist, the flow settings and the kit's LEF. The table keeps each fault with
its fix.

.. list-table:: Compact block findings
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The FFT fence is fuller than the placement density. Global placement
       fills a fence net of its halos, hold strips and taps. The planned FFT
       fence of 72.31 x 32.13 um less the delay line, its halo and hold strip
       and its taps leaves 2,072 um2 for 1,645.0 um2 of cells, 79.4% against
       a placement density of 0.78. The channel was sized with its halos and
       hold strips over the full core height, though the columns stand 58
       and 86 um tall, so it was really filled to 66%.
     - High
     - The channel is sized from its free area: its cells at 0.74 plus the
       keep-outs over the columns' own height, 34.3 um instead of 37.4 um.
       The back end takes the 3.1 um and a density of 0.73, so channel, FFT
       and back end come to 74%, 74% and 73% net of their keep-outs. The
       floorplan report gives each fence's fill on that net area.
     - The floorplan report of the compact block and the placement of run
       ``compact_place``.
   * - C2
     - The strap costs in tracks were about half the real ones. The M5 and
       M6 spacing tables give 0.072 um beside any wire 0.025 um wide or more,
       so an M5 strap blocks 5 or 6 tracks and an M6 strap 7 or 8. A pair
       takes about 20% of M5 and 18% of M6. Over a memory at the 0.54 um
       pitch the 0.15 um between a VDD and a VSS strap leaves no M5 track.
     - Medium
     - The specification states the real costs and that no wire crosses a
       memory on M5, so wires from south to north pass beside the columns.
       The pitches stay, since the memory drop needs the closer M5 straps,
       and global routing is to confirm them.
     - The layer table and overflow of the compact block's global route.
   * - C3
     - No check of the project held the compact block: neither its
       floorplan check nor an equivalence proof of its placed netlist, whose
       reference is release 1.1's patched RTL.
     - Low
     - ``make compact_eq`` proves the placed netlist against the patched
       RTL, and the compact level of ``make signoff`` runs it with the
       floorplan check.
     - ``make signoff``.
   * - C4
     - With M8 strap centres at 3.78 + 5.4k um, only 17 fit under the core's
       top, 9 of ``VSS`` and 8 of ``VDD``, not 13 or 14. The integration
       figures (strap table, the chip's share of the drop) were not restated,
       and no drop was estimated at the delay line, whose neighbourhood fills
       from 62% to about 74%.
     - Low
     - Counts taken from the power grid report. The integration notes give
       the compact block's straps and drop in a section of their own, and the
       flow's placement drop estimate is recorded.
     - The power grid report and the drop estimate of run ``compact_place``.
   * - C5
     - Small figures were off: the core's mid-height is 48.60 um, the west
       and east port registers stand about 135 um apart, the free rows come
       to about 1,745 um2, and the row piece west of the west column is
       14.98 um.
     - Low
     - Corrected in section 13.
     - Reading of section 13.

The other cases held: the outline (14,192.8 um2, width over height 1.502,
63.7% expected, the next smaller die at 64.47%), the west and east pins
(22.27 um of band on M4 and M6 tracks, every east pin on its west partner's
layer and track, inside the east strip), the north and south bands, the
memory placement on the M4 track grid with 4.40 and 4.48 um of rows beside
the east column, the row pieces against the 14 um tap rule, the spare groups
(60 on a 10 x 6 grid, 1.00%, a grid reach of 10.68 um and 13.96 um after 12
centres moved off keep-outs), the spare flops against scan and shift timing,
the tie nets (20 loads, no fanout limit in the Liberty or the constraints), a
tied spare flop with a free output in an equivalence proof of the project's
settings, the trunk to a root 67.7 um from each strip, and the standard
cells' drop (about 0.79%).

Review of Release 1.4
=====================

The change of release 1.4, the commit pending flag in ``STATUS`` and its
metal-only fix on the compact block, was reviewed before the fix was signed
off, against the specification, the twice-patched RTL and the netlists of
release 1.3 and the fix. The cone of the east ring register's bit 1 was
compared with the RTL's intent over every combination of its 15 control
inputs, and the edges of the handshake were counted by hand across each
reset. The logic, the wiring and the timing held, and the faults below are
in the text. The table keeps each one with its fix.

.. list-table:: Release 1.4 findings
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The flag was said to clear no later than two ``ring_clk`` edges after
       the acknowledgement falls. The acknowledgement falls on a ``clk``
       edge, and one that falls inside the capture window of a ring edge can
       leave the first synchronizer flop at 1 for one more edge, so the flag
       clears up to three edges after it.
     - Low
     - Section 7.5 says two or three edges, as section 7.2 does for the
       request.
     - Run ``pending`` of the bench, whose clear bound allows three edges
       after the latest applying edge and the handshake.
   * - F2
     - A core reset after the acknowledgement rose was said to clear the
       flag two edges after the reset begins, or to apply the commit again
       if the request had not dropped. The acknowledgement is cleared one
       ``clk`` cycle after the domain enters reset, and a long reset can let
       the ring drop the request before the core leaves it, in which case
       nothing is applied again.
     - Low
     - Section 7.5 and the interface's rule on a commit against a core reset
       now hinge on the synchronized request being high when the core
       leaves reset, and give two or three edges after the acknowledgement
       is cleared.
     - Run ``pending``, core resets 2 to 32 ``clk`` cycles after an applying
       boundary, held to consistency and the bounds.
   * - F3
     - A read in the packet after a ``COMMIT`` write was said to return 1
       always. With a commit applied at once the flag clears at edge
       ``W + 6``, so a read whose header follows the ``COMMIT`` packet after
       four idle cycles returns 0.
     - Low
     - The rule in section 7.5 and the interface holds for a read whose
       header follows after at most three idle cycles.
     - Run ``pending``, first read placed at ``W + 3`` to ``W + 10`` after
       commits applied at once.
   * - F4
     - The spares were said to stand 3 to 8 um from the drivers of their
       nets, and the fix to change M2 and M3. They stand 5.4 to 8.7 um away,
       and one net lost its M4 wire, so M4 and V3 change as well.
     - Low
     - Section 13.7 gives 5.4 to 8.7 um and names M4 and V3 among the
       changed layers. The frozen layers are those from V4 up.
     - The fix's net comparison in the run record and the sign-off's frozen
       check.

The other cases held: the ``STATUS`` fields, the pairing of a read's data
word edge with a write's header edge, the bounds ``W + 1`` to ``W + 5``, the
first read after a ring reset, the stray acknowledgement pulse around a ring
reset, the scan path of the east register (its scan input and enable are
unchanged), the three spares of group 31 with the rest of the group tied, and
the slack of the changed nets (8,983.8 ps setup at SS and 121.8 ps hold at FF
at least, in both modes).
