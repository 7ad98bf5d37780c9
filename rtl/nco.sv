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
  output logic [2:0]          sample_slot,

  output logic                decide_interp,
  output logic                decide_first,
  output logic                decide_ontime,
  output logic [2:0]          decide_slot,
  output logic [15:0]         decide_mu,

  input  logic                farrow_interp,
  input  logic [2:0]          farrow_slot,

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

  always_ff @(posedge clk) begin
    if (rst_core) begin
      sweep_count <= SWEEP_CYCLES;
    end else if (sweep_start) begin
      sweep_count <= '0;
    end else if (sweep_busy) begin
      sweep_count <= sweep_count + 1'b1;
    end
  end

  assign sweep_busy   = sweep_count != SWEEP_CYCLES;
  assign sweep_active = sweep_count < SLOTS;
  assign sample_slot  = sweep_count[2:0];
  assign sample_valid = sweep_active & sweep_enable[sample_slot];

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------

  logic [17:0] phase [SLOTS];
  logic [1:0]  fill [SLOTS];
  logic        ontime [SLOTS];
  logic        fresh [SLOTS];

  // A fresh slot reads as restarted: empty window, phase 0, on-time next
  logic        first;
  logic [1:0]  fill_now;
  logic [17:0] phase_now;
  logic        ontime_now;
  logic        filling;
  logic        skip;
  logic        interp;
  logic [17:0] phase_kept;

  assign first      = fresh[sample_slot];
  assign fill_now   = first ? 2'd0 : fill[sample_slot];
  assign phase_now  = first ? 18'd0 : phase[sample_slot];
  assign ontime_now = first | ontime[sample_slot];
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
  // The sum stays below 2^18, so only the clamp at zero is built.
  logic [17:0]        held_mu;
  logic [15:0]        step;
  logic signed [18:0] phase_sum;
  logic [17:0]        phase_next;

  assign held_mu    = phase[loop_slot];
  assign step       = sweep_step[16*loop_slot +: 16];
  assign phase_sum  = $signed({1'b0, held_mu}) + $signed({3'b000, step}) + $signed(loop_adjust);
  assign phase_next = phase_sum[18] ? 18'd0 : phase_sum[17:0];

  // Slot state
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic decide_here;
    logic write_here;

    assign decide_here = sample_valid & (sample_slot == s);
    assign write_here  = loop_interp & (loop_slot == s);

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
    a_loop_budget: assert property (@(posedge clk) disable iff (rst_core)
      $past(farrow_interp && farrow_slot == s, 7) |-> (loop_interp && loop_slot == s)
                                                   || $past(loop_interp && loop_slot == s || rst_core, 1)
                                                   || $past(loop_interp && loop_slot == s || rst_core, 2)
                                                   || $past(loop_interp && loop_slot == s || rst_core, 3)
                                                   || $past(loop_interp && loop_slot == s || rst_core, 4)
                                                   || $past(loop_interp && loop_slot == s || rst_core, 5)
                                                   || $past(loop_interp && loop_slot == s || rst_core, 6)
                                                   || $past(loop_interp && loop_slot == s || rst_core, 7));

    a_one_write: assert property (@(posedge clk) disable iff (rst_core)
      !(decide_here && write_here));
  end

  // Every phase write falls inside the sweep, and the sweep has ended by the
  // next frame boundary
  a_write_open: assert property (@(posedge clk) disable iff (rst_core)
    loop_interp |-> sweep_busy);

  a_idle_at_boundary: assert property (@(posedge clk) disable iff (rst_core)
    sweep_start || (|restart) |-> !sweep_busy);

endmodule
