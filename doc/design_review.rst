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
