// ============================================================================
// nco.sv: slot sweep, phase accumulators and interpolant decision
// ============================================================================

module nco
  import chn_pkg::*;
(
  input  logic                clk,
  input  logic                back_clk,
  input  logic                rst_core,

  input  logic                sweep_start,
  input  logic [SLOTS-1:0]    restart,
  input  logic [SLOTS-1:0]    sweep_enable,
  input  logic [SLOTS*16-1:0] sweep_step,

  output logic                sweep_busy,
  output logic                sweep_active,
  output logic                sample_valid,
  output logic [SLOTS-1:0]    sample_select,

  output logic                decide_interp,
  output logic                decide_first,
  output logic                decide_ontime,
  output logic [2:0]          decide_slot,
  output logic [15:0]         decide_mu,

  input  logic                farrow_interp,
  input  logic [2:0]          farrow_slot,

  input  logic [2:0]          ted_slot,
  input  logic                filter_interp,

  input  logic                loop_interp,
  input  logic [2:0]          loop_slot,
  input  logic [12:0]         loop_adjust
);

  // A slot decided in sweep cycle s has its phase written in cycle s + 16, so
  // the gate stays open for 16 cycles after the last slot.
  localparam int WRITE_LATENCY = 16;
  localparam int SWEEP_CYCLES  = SLOTS + WRITE_LATENCY;
  localparam int COUNT_WIDTH   = $clog2(SWEEP_CYCLES + 1);

  // --------------------------------------------------------------------------
  // Sweep sequence
  // --------------------------------------------------------------------------

  logic [COUNT_WIDTH-1:0] sweep_count;
  logic [2:0]             sample_slot;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      sweep_count <= SWEEP_CYCLES;
    end else if (sweep_start) begin
      sweep_count <= '0;
    end else if (sweep_busy) begin
      sweep_count <= sweep_count + 1'b1;
    end
  end

  // The slot under the sweep is also kept one-hot, so that the reads of the
  // slot state here and of the hold bank in the interpolator are AND-OR
  // selects on a register rather than decodes of the count.
  always_ff @(posedge clk) begin
    if (rst_core) begin
      sample_select <= '0;
    end else if (sweep_start) begin
      sample_select <= SLOTS'(1);
    end else begin
      sample_select <= sample_select << 1;
    end
  end

  assign sweep_busy   = sweep_count != SWEEP_CYCLES;
  assign sweep_active = |sample_select;
  assign sample_slot  = sweep_count[2:0];
  assign sample_valid = |(sample_select & sweep_enable);

  a_select: assert property (@(posedge clk) disable iff (rst_core !== 1'b0)
    sample_select == ((sweep_count < SLOTS) ? SLOTS'(1) << sweep_count[2:0] : SLOTS'(0)));

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------

  logic [17:0] phase [SLOTS];
  logic [1:0]  fill [SLOTS];
  logic        ontime [SLOTS];
  logic        fresh [SLOTS];

  // State of the slot under the sweep
  logic        fresh_read;
  logic [1:0]  fill_read;
  logic [17:0] phase_read;
  logic        ontime_read;

  always_comb begin
    fresh_read  = 1'b0;
    fill_read   = '0;
    phase_read  = '0;
    ontime_read = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      fresh_read  = fresh_read | (fresh[s] & sample_select[s]);
      fill_read   = fill_read | (fill[s] & {2{sample_select[s]}});
      phase_read  = phase_read | (phase[s] & {18{sample_select[s]}});
      ontime_read = ontime_read | (ontime[s] & sample_select[s]);
    end
  end

  // A fresh slot reads as restarted: empty window, phase 0, on-time next
  logic        first;
  logic [1:0]  fill_now;
  logic [17:0] phase_now;
  logic        ontime_now;
  logic        filling;
  logic        skip;
  logic        interp;
  logic [17:0] phase_kept;

  assign first      = fresh_read;
  assign fill_now   = first ? 2'd0 : fill_read;
  assign phase_now  = first ? 18'd0 : phase_read;
  assign ontime_now = first | ontime_read;
  assign filling    = fill_now != 2'd3;
  assign skip       = ~filling & (phase_now[17:16] != 2'd0);
  assign interp     = ~filling & (phase_now[17:16] == 2'd0);
  assign phase_kept = {phase_now[17:16] - skip, phase_now[15:0]};

  always_ff @(posedge back_clk) begin
    if (rst_core) begin
      decide_interp <= 1'b0;
      decide_first  <= 1'b0;
    end else begin
      decide_interp <= sample_valid & interp;
      decide_first  <= sample_valid & first;
    end
  end

  always_ff @(posedge back_clk) begin
    decide_ontime <= ontime_now;
    decide_slot   <= sample_slot;
    decide_mu     <= phase_now[15:0];
  end

  // --------------------------------------------------------------------------
  // Phase update
  // --------------------------------------------------------------------------

  // The phase of an interpolant's slot holds its mu until the loop writes.
  // Mu and step are read and added a cycle ahead, while the loop filter forms
  // the adjustment. Neither changes in that cycle, because a slot has one
  // interpolant a sweep and the step loads only between sweeps.
  logic [SLOTS-1:0]   read_select;
  logic [SLOTS-1:0]   write_select;
  logic [17:0]        held_mu;
  logic [15:0]        step;
  logic [18:0]        phase_base;
  logic signed [19:0] phase_sum;
  logic [17:0]        phase_next;

  // Slot of the loop filter stage, one-hot
  always_ff @(posedge back_clk) begin
    read_select <= SLOTS'(1) << ted_slot;
  end

  always_comb begin
    held_mu = '0;
    step    = '0;
    for (int s = 0; s < SLOTS; s++) begin
      held_mu = held_mu | (phase[s] & {18{read_select[s]}});
      step    = step | (sweep_step[16*s +: 16] & {16{read_select[s]}});
    end
  end

  always_ff @(posedge back_clk) begin
    phase_base <= {1'b0, held_mu} + {3'b000, step};
  end

  always_ff @(posedge back_clk) begin
    if (rst_core) begin
      write_select <= '0;
    end else begin
      write_select <= {SLOTS{filter_interp}} & read_select;
    end
  end

  // The sum stays below 2^18, so only the clamp at zero is built
  assign phase_sum  = $signed({1'b0, phase_base}) + $signed(loop_adjust);
  assign phase_next = phase_sum[19] ? 18'd0 : phase_sum[17:0];

  a_base_current: assert property (@(posedge clk) disable iff (rst_core !== 1'b0)
    loop_interp |-> phase_base == {1'b0, phase[loop_slot]} + {3'b000, sweep_step[16*loop_slot +: 16]});

  a_write_select: assert property (@(posedge clk) disable iff (rst_core !== 1'b0)
    write_select == (loop_interp ? SLOTS'(1) << loop_slot : SLOTS'(0)));

  // Slot state
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic decide_here;
    logic write_here;

    assign decide_here = sample_select[s] & sweep_enable[s];
    assign write_here  = write_select[s];

    always_ff @(posedge back_clk) begin
      if (decide_here) begin
        fill[s]   <= fill_now + filling;
        phase[s]  <= phase_kept;
        ontime[s] <= ontime_now ^ interp;
      end else if (write_here) begin
        phase[s]  <= phase_next;
      end
    end

    always_ff @(posedge back_clk) begin
      if (rst_core | restart[s]) begin
        fresh[s] <= 1'b1;
      end else if (decide_here) begin
        fresh[s] <= 1'b0;
      end
    end

    // Loop budget. The interpolant is sampled one edge after the Farrow
    // output loads, so its phase write is due within seven more edges. A reset
    // in between flushes it.
    a_loop_budget: assert property (@(posedge clk) disable iff (rst_core !== 1'b0)
      $past(farrow_interp && farrow_slot == s, 7) |-> (loop_interp && loop_slot == s)
                                                   || $past(loop_interp && loop_slot == s || rst_core, 1)
                                                   || $past(loop_interp && loop_slot == s || rst_core, 2)
                                                   || $past(loop_interp && loop_slot == s || rst_core, 3)
                                                   || $past(loop_interp && loop_slot == s || rst_core, 4)
                                                   || $past(loop_interp && loop_slot == s || rst_core, 5)
                                                   || $past(loop_interp && loop_slot == s || rst_core, 6)
                                                   || $past(loop_interp && loop_slot == s || rst_core, 7));

    a_one_write: assert property (@(posedge clk) disable iff (rst_core !== 1'b0)
      !(decide_here && write_here));
  end

  // Every phase write falls inside the sweep, and the sweep has ended by the
  // next frame boundary
  a_write_open: assert property (@(posedge clk) disable iff (rst_core !== 1'b0)
    loop_interp |-> sweep_busy);

  a_idle_at_boundary: assert property (@(posedge clk) disable iff (rst_core !== 1'b0)
    sweep_start || (|restart) |-> !sweep_busy);

endmodule
