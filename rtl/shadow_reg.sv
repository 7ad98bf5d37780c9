// ============================================================================
// shadow_reg.sv: clock-gated ring register with reset value
// ============================================================================

module shadow_reg #(
  parameter int               WIDTH = 16,
  parameter logic [WIDTH-1:0] RESET = '0
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             write,
  input  logic             clear,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gclk;

  clk_gate u_gate (
    .clk     (clk),
    .en      (write | clear),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    if (clear)
      q <= RESET;
    else
      q <= d;
  end

endmodule
