// ============================================================================
// fft_tmul.sv: pipelined twiddle multiplier
// ============================================================================

module fft_tmul (
  input  logic        clk,
  input  logic [5:0]  angle,
  input  logic [31:0] x,
  output logic [31:0] y
);

  // Twiddle register, angle leads x by one advance
  logic [15:0]        rom_re;
  logic [15:0]        rom_im;
  logic signed [15:0] w_re;
  logic signed [15:0] w_im;

  fft_twiddle u_rom (
    .angle (angle),
    .w_re  (rom_re),
    .w_im  (rom_im)
  );

  always_ff @(posedge clk) begin
    w_re <= rom_re;
    w_im <= rom_im;
  end

  // Products, 31 bits since |w| <= 2^14
  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic signed [30:0] prod_rr;
  logic signed [30:0] prod_ii;
  logic signed [30:0] prod_ri;
  logic signed [30:0] prod_ir;

  assign x_re = x[31:16];
  assign x_im = x[15:0];

  always_ff @(posedge clk) begin
    prod_rr <= x_re * w_re;
    prod_ii <= x_im * w_im;
    prod_ri <= x_re * w_im;
    prod_ir <= x_im * w_re;
  end

  // Sums, below 2^30 in magnitude since |x w| <= 2^29.5
  logic signed [30:0] acc_re;
  logic signed [30:0] acc_im;

  always_ff @(posedge clk) begin
    acc_re <= prod_rr - prod_ii;
    acc_im <= prod_ri + prod_ir;
  end

  // Round half to even by 14 bits, saturate to 16. A bias of 0x1fff plus
  // the lowest kept bit settles ties to even in a single add.
  function automatic logic [15:0] round_sat(input logic signed [30:0] s);
    logic signed [30:0] bias;
    logic signed [30:0] q;
    bias = s[14] ? 31'sh2000 : 31'sh1fff;
    q = (s + bias) >>> 14;
    if (q > 31'sd32767) begin
      q = 31'sd32767;
    end else if (q < -31'sd32768) begin
      q = -31'sd32768;
    end
    return q[15:0];
  endfunction

  always_ff @(posedge clk) begin
    y <= {round_sat(acc_re), round_sat(acc_im)};
  end

endmodule
