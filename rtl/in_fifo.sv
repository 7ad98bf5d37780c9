// ============================================================================
// in_fifo.sv: lane sample FIFO with sticky overflow
// ============================================================================

module in_fifo
  import chn_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,
  input  logic        clr_overflow,
  input  logic        push,
  input  logic [23:0] push_data,
  input  logic        pop,
  output logic        head_valid,
  output logic [23:0] head_data,
  output logic        overflow
);

  localparam int PTR_BITS = $clog2(FIFO_DEPTH);

  logic [23:0]         entry [FIFO_DEPTH];
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS:0]   level;
  logic                full;
  logic                accept;
  logic                take;

  assign full       = level == (PTR_BITS+1)'(FIFO_DEPTH);
  assign head_valid = level != '0;
  assign head_data  = entry[read_ptr];

  // A sample that meets a full FIFO is dropped, even if a pop frees an
  // entry in the same cycle.
  assign accept = push & ~full & ~rst & ~flush;
  assign take   = pop & head_valid;

  // Storage
  always_ff @(posedge clk) begin
    if (accept) begin
      entry[write_ptr] <= push_data;
    end
  end

  // Pointers and level
  always_ff @(posedge clk) begin
    if (rst | flush) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      level     <= '0;
    end else begin
      write_ptr <= write_ptr + PTR_BITS'(accept);
      read_ptr  <= read_ptr + PTR_BITS'(take);
      level     <= level + (PTR_BITS+1)'(accept) - (PTR_BITS+1)'(take);
    end
  end

  // Sticky overflow. A drop in the cycle of a clear is kept, and a flush
  // leaves the flag as it is.
  always_ff @(posedge clk) begin
    if (rst) begin
      overflow <= 1'b0;
    end else if (push && full && !flush) begin
      overflow <= 1'b1;
    end else if (clr_overflow) begin
      overflow <= 1'b0;
    end
  end

endmodule
