// ============================================================================
// fft_sdf.sv: delay feedback butterfly stage, delay line in flops
// ============================================================================

module fft_sdf #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        sel,
  input  logic        rot,
  input  logic [31:0] x,
  output logic [31:0] y
);

  logic [31:0] line [DEPTH];
  logic [31:0] sum;
  logic [31:0] dif;

  fft_bfly u_bfly (
    .a   (line[DEPTH-1]),
    .b   (x),
    .rot (rot),
    .sum (sum),
    .dif (dif)
  );

  // Feedback loop of DEPTH registers
  always_ff @(posedge clk) begin
    line[0] <= sel ? dif : x;
  end

  for (genvar i = 1; i < DEPTH; i++) begin : g_line
    always_ff @(posedge clk) begin
      line[i] <= line[i-1];
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    y <= sel ? sum : line[DEPTH-1];
  end

endmodule
