// ============================================================================
// bus_fwd.sv: row bus port registers and lane select
// ============================================================================

module bus_fwd (
  input  logic        clk,
  input  logic [99:0] bus_in,
  output logic [99:0] bus_out,
  input  logic [1:0]  lane_sel,
  output logic        lane_valid,
  output logic [23:0] lane_data
);

  // Port registers
  // The kit's flops have an inverted output alone, so the east registers hold
  // the bus inverted and drive their pins from that output with no gate.
  logic [99:0] west;
  logic [99:0] east_n;

  always_ff @(posedge clk) begin
    west   <= bus_in;
    east_n <= ~west;
  end

  assign bus_out = ~east_n;

  // Lane tap
  logic [24:0] lane;

  assign lane       = west[25*lane_sel +: 25];
  assign lane_valid = lane[24];
  assign lane_data  = lane[23:0];

endmodule
