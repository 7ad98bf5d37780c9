// ============================================================================
// agc.sv: slot gain, requantization and north output registers
// ============================================================================

module agc
  import chn_pkg::*;
(
  input  logic                clk,
  input  logic                back_clk,
  input  logic                rst_core,

  input  logic [SLOTS-1:0]    restart,
  input  logic [11:0]         act_agc_gain0,
  input  logic [SLOTS*5-1:0]  sweep_chan,
  input  logic [3:0]          sweep_agc_shift,
  input  logic [9:0]          sweep_agc_target,

  input  logic                farrow_interp,
  input  logic                farrow_first,
  input  logic                farrow_ontime,
  input  logic [2:0]          farrow_slot,
  input  logic [15:0]         farrow_i,
  input  logic [15:0]         farrow_q,

  output logic                agc_interp,
  output logic                agc_first,
  output logic                agc_ontime,
  output logic [2:0]          agc_slot,
  output logic [10:0]         agc_magnitude,
  output logic [9:0]          agc_i,
  output logic [9:0]          agc_q,

  output logic                out_valid,
  output logic                out_strobe,
  output logic [4:0]          out_chan,
  output logic [9:0]          out_i,
  output logic [9:0]          out_q,

  output logic [SLOTS*12-1:0] gain
);

  logic [11:0] gain_slot [SLOTS];

  // --------------------------------------------------------------------------
  // Token line
  // --------------------------------------------------------------------------

  logic       interp_c1;
  logic       first_c1;
  logic       ontime_c1;
  logic [2:0] slot_c1;
  logic       interp_c2;
  logic       first_c2;
  logic       ontime_c2;
  logic [2:0] slot_c2;

  always_ff @(posedge back_clk) begin
    if (rst_core) begin
      interp_c1  <= 1'b0;
      first_c1   <= 1'b0;
      interp_c2  <= 1'b0;
      first_c2   <= 1'b0;
      agc_interp <= 1'b0;
      agc_first  <= 1'b0;
    end else begin
      interp_c1  <= farrow_interp;
      first_c1   <= farrow_first;
      interp_c2  <= interp_c1;
      first_c2   <= first_c1;
      agc_interp <= interp_c2;
      agc_first  <= first_c2;
    end
  end

  always_ff @(posedge back_clk) begin
    ontime_c1  <= farrow_ontime;
    slot_c1    <= farrow_slot;
    ontime_c2  <= ontime_c1;
    slot_c2    <= slot_c1;
    agc_ontime <= ontime_c2;
    agc_slot   <= slot_c2;
  end

  // --------------------------------------------------------------------------
  // Gain multiply and requantization
  // --------------------------------------------------------------------------

  logic [11:0] gain_now;
  logic [9:0]  level [2];

  assign gain_now = gain_slot[farrow_slot];

  for (genvar r = 0; r < 2; r++) begin : g_rail
    logic signed [15:0] z;

    assign z = (r == 0) ? farrow_i : farrow_q;

    // Partial products on the two halves of the gain
    logic signed [21:0] low_c1;
    logic signed [21:0] high_c1;

    always_ff @(posedge back_clk) begin
      low_c1  <= z * $signed({1'b0, gain_now[5:0]});
      high_c1 <= z * $signed({1'b0, gain_now[11:6]});
    end

    // Product
    logic signed [27:0] product_c2;

    always_ff @(posedge back_clk) begin
      product_c2 <= low_c1 + high_c1 * 64;
    end

    // Round and saturate
    logic signed [27:0] sum;
    logic signed [15:0] rounded;

    assign sum     = product_c2 + 2048;
    assign rounded = sum[27:12];

    always_comb begin
      if (rounded > 511) begin
        level[r] = 10'h1ff;
      end else if (rounded < -512) begin
        level[r] = 10'h200;
      end else begin
        level[r] = rounded[9:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // North outputs
  // --------------------------------------------------------------------------

  // The port registers run on the ungated clock, so they sit on the main
  // tree with the other port registers and see the reset at every edge.
  // They hold their outputs inverted, because the kit's flops have an
  // inverted output alone and a pin should see no gate after its flop.
  logic       north_load;
  logic       out_valid_n;
  logic       out_strobe_n;
  logic [4:0] out_chan_n;
  logic [9:0] out_i_n;
  logic [9:0] out_q_n;

  assign north_load = interp_c2 & ~rst_core;

  always_ff @(posedge clk) begin
    out_valid_n  <= ~north_load;
    out_strobe_n <= ~(north_load & ontime_c2);
    out_chan_n   <= ~(north_load ? sweep_chan[5*slot_c2 +: 5] : 5'd0);
    out_i_n      <= ~(north_load ? level[0] : 10'd0);
    out_q_n      <= ~(north_load ? level[1] : 10'd0);
  end

  assign out_valid  = ~out_valid_n;
  assign out_strobe = ~out_strobe_n;
  assign out_chan   = ~out_chan_n;
  assign out_i      = ~out_i_n;
  assign out_q      = ~out_q_n;

  // The detector and the gain update read a copy of the sample, so the north
  // port registers drive their pins alone and the chip's load on them stays
  // out of the loop's timing.
  always_ff @(posedge clk) begin
    agc_i <= north_load ? level[0] : 10'd0;
    agc_q <= north_load ? level[1] : 10'd0;
  end

  // --------------------------------------------------------------------------
  // Gain update
  // --------------------------------------------------------------------------

  // Level error
  logic signed [10:0] wide_i;
  logic signed [10:0] wide_q;
  logic               update_valid;
  logic [2:0]         update_slot;
  logic signed [10:0] level_error;

  assign wide_i        = $signed(agc_i);
  assign wide_q        = $signed(agc_q);
  assign agc_magnitude = (wide_i < 0 ? -wide_i : wide_i) + (wide_q < 0 ? -wide_q : wide_q);

  always_ff @(posedge back_clk) begin
    if (rst_core) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= agc_interp;
    end
  end

  always_ff @(posedge back_clk) begin
    update_slot <= agc_slot;
    level_error <= $signed({1'b0, sweep_agc_target}) - $signed({1'b0, agc_magnitude});
  end

  // New gain
  logic signed [13:0] gain_sum;
  logic [11:0]        gain_next;

  assign gain_sum  = $signed({2'b00, gain_slot[update_slot]}) + (level_error >>> sweep_agc_shift);
  assign gain_next = (gain_sum < 1) ? 12'd1 : (gain_sum > 4095) ? 12'd4095 : gain_sum[11:0];

  // A core reset spans at least two edges, and the later ones load the reset
  // value of the initial gain.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    always_ff @(posedge back_clk) begin
      if (rst_core | restart[s]) begin
        gain_slot[s] <= act_agc_gain0;
      end else if (update_valid & (update_slot == s)) begin
        gain_slot[s] <= gain_next;
      end
    end

    assign gain[12*s +: 12] = gain_slot[s];
  end

endmodule
