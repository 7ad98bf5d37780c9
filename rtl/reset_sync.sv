// ============================================================================
// reset_sync.sv: two-flop reset synchronizer
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_o
);

  // Assertion is synchronized as well as release, because every user of the
  // output is a synchronous reset or a clock-gate enable.
  logic meta;

  always_ff @(posedge clk) begin
    meta    <= rst_n;
    rst_n_o <= meta;
  end

endmodule
