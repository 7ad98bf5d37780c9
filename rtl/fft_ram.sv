// ============================================================================
// fft_ram.sv: first FFT delay line in a register file
// ============================================================================

module fft_ram (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] wr_data,
  output logic [31:0] rd_data
);

  // The read port runs three words ahead of the write port, so a word is read
  // 29 advances after its write and reaches rd_data two advances later. With
  // the caller's butterfly register the loop is exactly 32, and the two ports
  // never meet on one word.
  logic [4:0] wr_addr;
  logic [4:0] rd_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_addr <= 5'd0;
      rd_addr <= 5'd3;
    end else begin
      wr_addr <= wr_addr + 5'd1;
      rd_addr <= rd_addr + 5'd1;
    end
  end

  // Register file, upper 14 bits unused and never written
  logic [45:0] mem_rdata;

  fakeregfile_32x46 u_mem (
    .rclk      (clk),
    .ren_in    (1'b1),
    .raddr_in  (rd_addr),
    .rdata_out (mem_rdata),
    .wclk      (clk),
    .wen_in    (1'b1),
    .waddr_in  (wr_addr),
    .wdata_in  ({14'd0, wr_data}),
    .wmask_in  ({14'd0, {32{1'b1}}})
  );

  // Read data registered at the macro pins
  always_ff @(posedge clk) begin
    rd_data <= mem_rdata[31:0];
  end

endmodule
