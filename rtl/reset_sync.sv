// ============================================================================
// reset_sync.sv: asynchronous assert, synchronous release
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_o
);

  logic meta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta    <= 1'b0;
      rst_n_o <= 1'b0;
    end else begin
      meta    <= 1'b1;
      rst_n_o <= meta;
    end
  end

endmodule
