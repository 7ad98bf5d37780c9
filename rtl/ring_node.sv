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
  // Word framing
  // ==========================================================================

  // The west registers have no reset, so nothing sits between pin and flop.
  // A word they capture while the ring is still in reset is dropped here.
  logic accept;
  logic data_phase;

  assign accept = west_valid & ~rst_ring;

  always_ff @(posedge ring_clk) begin
    if (rst_ring)
      data_phase <= 1'b0;
    else if (accept)
      data_phase <= ~data_phase;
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
  // The data word follows the decision taken at its header, however late it
  // comes. Only this packet's own COMMIT can raise the request in between.
  logic       pending_read;
  logic       pending_write;
  logic [7:0] pending_address;

  always_ff @(posedge ring_clk) begin
    if (accept & ~data_phase) begin
      pending_read    <= here & (op == OP_READ);
      pending_write   <= here & (op == OP_WRITE) & ~commit_busy;
      pending_address <= address;
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  assign reg_write      = accept & data_phase & pending_write;
  assign reg_address    = pending_address;
  assign reg_write_data = west_data;

  // ==========================================================================
  // East port registers
  // ==========================================================================

  logic        east_valid;
  logic [15:0] east_data;

  always_ff @(posedge ring_clk) begin
    east_valid <= accept;
    if (~data_phase)
      east_data <= header_out;
    else if (pending_read)
      east_data <= reg_read_data;
    else
      east_data <= west_data;
  end

  assign ring_out_valid = east_valid;
  assign ring_out_data  = east_data;

endmodule
