// ============================================================================
// ted.sv: Gardner timing error detector
// ============================================================================

module ted
  import chn_pkg::*;
(
  input  logic               back_clk,
  input  logic               rst_core,

  input  logic               agc_interp,
  input  logic               agc_first,
  input  logic               agc_ontime,
  input  logic [2:0]         agc_slot,
  input  logic [9:0]         agc_i,
  input  logic [9:0]         agc_q,
  input  logic [10:0]        agc_magnitude,

  output logic               ted_interp,
  output logic               ted_first,
  output logic               ted_ontime,
  output logic [2:0]         ted_slot,
  output logic [21:0]        ted_error,
  output logic [11:0]        ted_difference
);

  // Previous on-time and midpoint outputs, {I, Q}
  logic [19:0] ontime_sample [SLOTS];
  logic [19:0] midpoint_sample [SLOTS];

  // --------------------------------------------------------------------------
  // Differences
  // --------------------------------------------------------------------------

  logic signed [9:0]  previous_i;
  logic signed [9:0]  previous_q;
  logic               interp_c4;
  logic               first_c4;
  logic               ontime_c4;
  logic [2:0]         slot_c4;
  logic signed [10:0] diff_i_c4;
  logic signed [10:0] diff_q_c4;
  logic signed [9:0]  midpoint_i_c4;
  logic signed [9:0]  midpoint_q_c4;
  logic [10:0]        magnitude_c4;

  assign previous_i = ontime_sample[agc_slot][19:10];
  assign previous_q = ontime_sample[agc_slot][9:0];

  always_ff @(posedge back_clk) begin
    if (rst_core) begin
      interp_c4 <= 1'b0;
      first_c4  <= 1'b0;
    end else begin
      interp_c4 <= agc_interp;
      first_c4  <= agc_first;
    end
  end

  // A midpoint gets zero differences, so its error is zero
  always_ff @(posedge back_clk) begin
    ontime_c4     <= agc_ontime;
    slot_c4       <= agc_slot;
    diff_i_c4     <= agc_ontime ? previous_i - $signed(agc_i) : 11'sd0;
    diff_q_c4     <= agc_ontime ? previous_q - $signed(agc_q) : 11'sd0;
    midpoint_i_c4 <= midpoint_sample[agc_slot][19:10];
    midpoint_q_c4 <= midpoint_sample[agc_slot][9:0];
    magnitude_c4  <= agc_magnitude;
  end

  // Sample history
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic here;

    assign here = agc_slot == s;

    always_ff @(posedge back_clk) begin
      if (agc_first & here) begin
        ontime_sample[s]   <= '0;
        midpoint_sample[s] <= '0;
      end else if (agc_interp & agc_ontime & here) begin
        ontime_sample[s]   <= {agc_i, agc_q};
      end else if (agc_interp & here) begin
        midpoint_sample[s] <= {agc_i, agc_q};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Products, error and magnitude difference
  // --------------------------------------------------------------------------

  // The lock detector's difference is formed here, beside the stored midpoint

  logic signed [20:0] product_i;
  logic signed [20:0] product_q;
  logic signed [10:0] midpoint_size_i;
  logic signed [10:0] midpoint_size_q;

  assign midpoint_size_i = midpoint_i_c4 < 0 ? -midpoint_i_c4 : midpoint_i_c4;
  assign midpoint_size_q = midpoint_q_c4 < 0 ? -midpoint_q_c4 : midpoint_q_c4;

  always_ff @(posedge back_clk) begin
    if (rst_core) begin
      ted_interp <= 1'b0;
      ted_first  <= 1'b0;
    end else begin
      ted_interp <= interp_c4;
      ted_first  <= first_c4;
    end
  end

  always_ff @(posedge back_clk) begin
    ted_ontime     <= ontime_c4;
    ted_slot       <= slot_c4;
    product_i      <= midpoint_i_c4 * diff_i_c4;
    product_q      <= midpoint_q_c4 * diff_q_c4;
    ted_difference <= $signed({1'b0, magnitude_c4}) - midpoint_size_i - midpoint_size_q;
  end

  assign ted_error = product_i + product_q;

endmodule
