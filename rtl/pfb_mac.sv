// ============================================================================
// pfb_mac.sv: branch filter multiply and accumulate
// ============================================================================

module pfb_mac
  import chn_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               in_first,
  input  logic [TAPS*24-1:0] taps,
  input  logic [TAPS*14-1:0] coef,
  output logic               out_first,
  output logic [15:0]        out_re,
  output logic [15:0]        out_im
);

  // Operands. Each coefficient is split at bit 7, so that every product is
  // a 12 x 7 or 12 x 8 multiply that fits the stage.
  logic signed [11:0] tap_re [TAPS];
  logic signed [11:0] tap_im [TAPS];
  logic signed [6:0]  weight_high [TAPS];
  logic signed [7:0]  weight_low [TAPS];

  for (genvar t = 0; t < TAPS; t++) begin : g_operand
    assign tap_re[t]      = taps[24*t+12 +: 12];
    assign tap_im[t]      = taps[24*t +: 12];
    assign weight_high[t] = coef[14*t+7 +: 7];
    assign weight_low[t]  = {1'b0, coef[14*t +: 7]};
  end

  // Partial products
  logic signed [17:0] high_re [TAPS];
  logic signed [17:0] high_im [TAPS];
  logic signed [18:0] low_re [TAPS];
  logic signed [18:0] low_im [TAPS];
  logic               product_first;

  always_ff @(posedge clk) begin
    product_first <= in_first & ~rst;
    for (int t = 0; t < TAPS; t++) begin
      high_re[t] <= tap_re[t] * weight_high[t];
      high_im[t] <= tap_im[t] * weight_high[t];
      low_re[t]  <= tap_re[t] * weight_low[t];
      low_im[t]  <= tap_im[t] * weight_low[t];
    end
  end

  // Column sums. The high column may wrap in 18 bits. Weighted by 2^7 it is
  // still exact modulo 2^25, and the coefficient scaling keeps the total
  // within 25 bits.
  logic signed [17:0] high_next_re;
  logic signed [17:0] high_next_im;
  logic signed [21:0] low_next_re;
  logic signed [21:0] low_next_im;

  always_comb begin
    high_next_re = '0;
    high_next_im = '0;
    low_next_re  = 22'sd256;
    low_next_im  = 22'sd256;
    for (int t = 0; t < TAPS; t++) begin
      high_next_re = high_next_re + high_re[t];
      high_next_im = high_next_im + high_im[t];
      low_next_re  = low_next_re + 22'(low_re[t]);
      low_next_im  = low_next_im + 22'(low_im[t]);
    end
  end

  logic signed [17:0] high_sum_re;
  logic signed [17:0] high_sum_im;
  logic signed [21:0] low_sum_re;
  logic signed [21:0] low_sum_im;
  logic               sum_first;

  always_ff @(posedge clk) begin
    sum_first   <= product_first & ~rst;
    high_sum_re <= high_next_re;
    high_sum_im <= high_next_im;
    low_sum_re  <= low_next_re;
    low_sum_im  <= low_next_im;
  end

  // Total, rounded half up at bit 9 by the 256 in the low column
  logic signed [24:0] total_re;
  logic signed [24:0] total_im;

  assign total_re = (25'(high_sum_re) <<< 7) + 25'(low_sum_re);
  assign total_im = (25'(high_sum_im) <<< 7) + 25'(low_sum_im);

  always_ff @(posedge clk) begin
    out_first <= sum_first & ~rst;
    out_re    <= total_re[24:9];
    out_im    <= total_im[24:9];
  end

endmodule
