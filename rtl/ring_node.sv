// ============================================================================
// ring_node.sv: register ring node and ring port registers
// ============================================================================

module ring_node (
  input  logic        ring_clk,
  input  logic        rst_ring,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  input  logic        commit_busy,
  output logic        reg_write,
  output logic [7:0]  reg_address,
  output logic [15:0] reg_write_data,
  input  logic [15:0] reg_read_data
);

  localparam logic [1:0] OP_READ  = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_DONE  = 2'd2;
  localparam logic [1:0] OP_BUSY  = 2'd3;

  // ==========================================================================
  // West port registers
  // ==========================================================================

  logic        west_valid;
  logic [15:0] west_data;

  always_ff @(posedge ring_clk) begin
    west_valid <= ring_in_valid;
    west_data  <= ring_in_data;
  end

  // ==========================================================================
  // Packet framing
  // ==========================================================================

  // A header is the first valid word after an idle cycle, and its data word
  // must follow at once. The valid history runs through a ring reset, so a
  // packet cut by the reset is dropped rather than read out of step.
  logic valid_before;
  logic header_taken;
  logic take_header;
  logic take_data;
  logic accept;

  always_ff @(posedge ring_clk) begin
    valid_before <= west_valid;
  end

  assign take_header = west_valid & ~valid_before & ~rst_ring;
  assign take_data   = west_valid & valid_before & header_taken & ~rst_ring;
  assign accept      = take_header | take_data;

  always_ff @(posedge ring_clk) begin
    if (rst_ring)
      header_taken <= 1'b0;
    else
      header_taken <= take_header;
  end

  // ==========================================================================
  // Header
  // ==========================================================================

  logic [1:0]  op;
  logic [5:0]  hop;
  logic [7:0]  address;
  logic        live;
  logic        here;
  logic        refuse;
  logic [15:0] header_out;

  assign op      = west_data[15:14];
  assign hop     = west_data[13:8];
  assign address = west_data[7:0];
  assign live    = ~op[1];
  assign here    = live & (hop == 6'd0);
  assign refuse  = here & (op == OP_WRITE) & commit_busy;

  always_comb begin
    if (refuse)
      header_out = {OP_BUSY, hop, address};
    else if (here)
      header_out = {OP_DONE, hop, address};
    else if (live)
      header_out = {op, hop - 6'd1, address};
    else
      header_out = west_data;
  end

  // Decision at the header
  logic       pending_read;
  logic       pending_write;
  logic [7:0] pending_address;

  always_ff @(posedge ring_clk) begin
    if (take_header) begin
      pending_read    <= here & (op == OP_READ);
      pending_write   <= here & (op == OP_WRITE) & ~commit_busy;
      pending_address <= address;
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  assign reg_write      = take_data & pending_write;
  assign reg_address    = pending_address;
  assign reg_write_data = west_data;

  // ==========================================================================
  // East port registers
  // ==========================================================================

  // The east registers hold their words inverted, so that the kit's flops
  // drive the pins from their inverted output with no gate.
  logic        east_valid_n;
  logic [15:0] east_data_n;

  always_ff @(posedge ring_clk) begin
    east_valid_n <= ~accept;
    if (take_header)
      east_data_n <= ~header_out;
    else if (pending_read)
      east_data_n <= ~reg_read_data;
    else
      east_data_n <= ~west_data;
  end

  assign ring_out_valid = ~east_valid_n;
  assign ring_out_data  = ~east_data_n;

endmodule
