// ============================================================================
// pfb_coef.sv: prototype coefficients of one branch
// ============================================================================

module pfb_coef
  import chn_pkg::*;
  import chn_coef_pkg::*;
(
  input  logic               clk,
  input  logic [5:0]         branch,
  output logic [TAPS*14-1:0] coef
);

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAPS; t++) begin
      coef[14*t +: 14] <= COEF[64*t + int'(branch)];
    end
  end

endmodule
