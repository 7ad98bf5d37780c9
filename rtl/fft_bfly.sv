// ============================================================================
// fft_bfly.sv: radix-2 butterfly with halving, optional -j
// ============================================================================

module fft_bfly (
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        rot,
  output logic [31:0] sum,
  output logic [31:0] dif
);

  // Halve with ties to even. The only sum that would round past 32767 is
  // 65535, so that one tie stays rounded down, which saturates it.
  function automatic logic [15:0] half(input logic signed [16:0] s);
    logic signed [16:0] q;
    q = s >>> 1;
    if (s[0] && s[1] && q != 17'sd32767) begin
      q = q + 17'sd1;
    end
    return q[15:0];
  endfunction

  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;

  assign a_re = a[31:16];
  assign a_im = a[15:0];
  assign b_re = b[31:16];
  assign b_im = b[15:0];

  // Sums in 17 bits, -j b = (b_im, -b_re)
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [16:0] dif_re;
  logic signed [16:0] dif_im;

  always_comb begin
    if (rot) begin
      sum_re = 17'(a_re) + 17'(b_im);
      sum_im = 17'(a_im) - 17'(b_re);
      dif_re = 17'(a_re) - 17'(b_im);
      dif_im = 17'(a_im) + 17'(b_re);
    end else begin
      sum_re = 17'(a_re) + 17'(b_re);
      sum_im = 17'(a_im) + 17'(b_im);
      dif_re = 17'(a_re) - 17'(b_re);
      dif_im = 17'(a_im) - 17'(b_im);
    end
  end

  assign sum = {half(sum_re), half(sum_im)};
  assign dif = {half(dif_re), half(dif_im)};

endmodule
