// ============================================================================
// loop_filter.sv: PI loop filter and lock detector
// ============================================================================

module loop_filter
  import chn_pkg::*;
(
  input  logic               back_clk,
  input  logic               rst_core,

  input  logic [SLOTS-1:0]   restart,
  input  logic [4:0]         sweep_kp_shift,
  input  logic [4:0]         sweep_ki_shift,
  input  logic [15:0]        sweep_lock_thr,

  input  logic               ted_interp,
  input  logic               ted_first,
  input  logic               ted_ontime,
  input  logic [2:0]         ted_slot,
  input  logic [21:0]        ted_error,
  input  logic [11:0]        ted_difference,

  output logic               filter_interp,

  output logic               loop_interp,
  output logic [2:0]         loop_slot,
  output logic [12:0]        loop_adjust,

  output logic [SLOTS-1:0]   locked
);

  logic signed [12:0] integrator [SLOTS];
  logic signed [19:0] average [SLOTS];

  // --------------------------------------------------------------------------
  // Error terms
  // --------------------------------------------------------------------------

  // Each gain term is rhu(e, shift). Shifting {e, 0} leaves e >>> shift above
  // the bit that rounds it, which is 0 for a shift of 0.
  logic               interp_c6;
  logic               first_c6;
  logic               ontime_c6;
  logic [2:0]         slot_c6;
  logic signed [22:0] proportional_c6;
  logic signed [22:0] integral_c6;
  logic signed [11:0] difference_c6;
  logic signed [12:0] integrator_c6;
  logic signed [19:0] average_c6;

  always_ff @(posedge back_clk) begin
    if (rst_core) begin
      interp_c6 <= 1'b0;
      first_c6  <= 1'b0;
    end else begin
      interp_c6 <= ted_interp;
      first_c6  <= ted_first;
    end
  end

  always_ff @(posedge back_clk) begin
    ontime_c6       <= ted_ontime;
    slot_c6         <= ted_slot;
    proportional_c6 <= $signed({ted_error, 1'b0}) >>> sweep_kp_shift;
    integral_c6     <= $signed({ted_error, 1'b0}) >>> sweep_ki_shift;
    difference_c6   <= ted_difference;
    integrator_c6   <= integrator[ted_slot];
    average_c6      <= average[ted_slot];
  end

  // --------------------------------------------------------------------------
  // Integrator, filter output and lock average
  // --------------------------------------------------------------------------

  logic signed [22:0] integrator_sum;
  logic signed [12:0] integrator_next;
  logic signed [22:0] adjust_sum;
  logic signed [12:0] adjust;
  logic signed [19:0] average_next;

  assign integrator_sum = integrator_c6 + $signed(integral_c6[22:1]) + $signed({1'b0, integral_c6[0]});
  assign adjust_sum     = integrator_next + $signed(proportional_c6[22:1]) + $signed({1'b0, proportional_c6[0]});
  assign average_next   = average_c6 + difference_c6 - (average_c6 >>> 8);

  always_comb begin
    if (integrator_sum > 4095) begin
      integrator_next = 13'h0fff;
    end else if (integrator_sum < -4096) begin
      integrator_next = 13'h1000;
    end else begin
      integrator_next = integrator_sum[12:0];
    end
  end

  always_comb begin
    if (adjust_sum > 4095) begin
      adjust = 13'h0fff;
    end else if (adjust_sum < -4096) begin
      adjust = 13'h1000;
    end else begin
      adjust = adjust_sum[12:0];
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic here;

    assign here = slot_c6 == s;

    always_ff @(posedge back_clk) begin
      if (first_c6 & here) begin
        integrator[s] <= '0;
        average[s]    <= '0;
      end else if (interp_c6 & here) begin
        integrator[s] <= integrator_next;
        if (ontime_c6) begin
          average[s] <= average_next;
        end
      end
    end
  end

  // An interpolant is known a cycle before its adjustment, so that the phase
  // accumulator can read ahead
  assign filter_interp = interp_c6;

  // Filter output to the phase accumulator
  logic               lock_update;
  logic signed [19:0] average_c7;

  always_ff @(posedge back_clk) begin
    if (rst_core) begin
      loop_interp <= 1'b0;
      lock_update <= 1'b0;
    end else begin
      loop_interp <= interp_c6;
      lock_update <= interp_c6 & ontime_c6;
    end
  end

  always_ff @(posedge back_clk) begin
    loop_slot   <= slot_c6;
    loop_adjust <= adjust;
    average_c7  <= average_next;
  end

  // --------------------------------------------------------------------------
  // Lock detector
  // --------------------------------------------------------------------------

  logic lock_now;

  assign lock_now = (average_c7 >>> 8) >= $signed({1'b0, sweep_lock_thr});

  always_ff @(posedge back_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (rst_core | restart[s]) begin
        locked[s] <= 1'b0;
      end else if (lock_update & (loop_slot == s)) begin
        locked[s] <= lock_now;
      end
    end
  end

endmodule
