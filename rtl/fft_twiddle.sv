// ============================================================================
// fft_twiddle.sv: twiddle table in steps of 2 pi / 64
// ============================================================================

module fft_twiddle (
  input  logic [5:0]  angle,
  output logic [15:0] w_re,
  output logic [15:0] w_im
);

  // Quarter wave, round(16384 cos) and round(16384 sin) of 2 pi r / 64
  logic [3:0]         r;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;

  assign r = angle[3:0];

  always_comb begin
    case (r)
      4'd0:    {cosine, sine} = {16'sd16384, 16'sd0};
      4'd1:    {cosine, sine} = {16'sd16305, 16'sd1606};
      4'd2:    {cosine, sine} = {16'sd16069, 16'sd3196};
      4'd3:    {cosine, sine} = {16'sd15679, 16'sd4756};
      4'd4:    {cosine, sine} = {16'sd15137, 16'sd6270};
      4'd5:    {cosine, sine} = {16'sd14449, 16'sd7723};
      4'd6:    {cosine, sine} = {16'sd13623, 16'sd9102};
      4'd7:    {cosine, sine} = {16'sd12665, 16'sd10394};
      4'd8:    {cosine, sine} = {16'sd11585, 16'sd11585};
      4'd9:    {cosine, sine} = {16'sd10394, 16'sd12665};
      4'd10:   {cosine, sine} = {16'sd9102,  16'sd13623};
      4'd11:   {cosine, sine} = {16'sd7723,  16'sd14449};
      4'd12:   {cosine, sine} = {16'sd6270,  16'sd15137};
      4'd13:   {cosine, sine} = {16'sd4756,  16'sd15679};
      4'd14:   {cosine, sine} = {16'sd3196,  16'sd16069};
      default: {cosine, sine} = {16'sd1606,  16'sd16305};
    endcase
  end

  // Quadrant, W = cos - j sin
  always_comb begin
    case (angle[5:4])
      2'd0:    {w_re, w_im} = {cosine,  -sine};
      2'd1:    {w_re, w_im} = {-sine,   -cosine};
      2'd2:    {w_re, w_im} = {-cosine, sine};
      default: {w_re, w_im} = {sine,    cosine};
    endcase
  end

endmodule
