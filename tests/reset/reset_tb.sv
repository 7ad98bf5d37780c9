// ============================================================================
// reset_tb.sv: control outputs known after each reset, in four states
// ============================================================================

module reset_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CHAINS       = 9;
  localparam int WARM_CYCLES  = 2600;
  localparam int AFTER_CYCLES = 600;

  // Clocks
  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  always begin
    #444ps clk = 1'b1;
    #445ps clk = 1'b0;
  end

  always #5ns ring_clk = ~ring_clk;

  // Block
  logic              rst_n;
  logic              ring_rst_n;
  logic [99:0]       bus_in;
  logic [99:0]       bus_out;
  logic              ring_in_valid;
  logic [15:0]       ring_in_data;
  logic              ring_out_valid;
  logic [15:0]       ring_out_data;
  logic              out_valid;
  logic              out_strobe;
  logic [4:0]        out_chan;
  logic [9:0]        out_i;
  logic [9:0]        out_q;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  chn dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .bus_in         (bus_in),
    .bus_out        (bus_out),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .out_valid      (out_valid),
    .out_strobe     (out_strobe),
    .out_chan       (out_chan),
    .out_i          (out_i),
    .out_q          (out_q),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Control outputs
  // The bus valid bits are a plain forward of bus_in, which is driven with
  // known values from the start, so they too must be known.
  logic [3:0] bus_valid;
  assign bus_valid = {bus_out[99], bus_out[74], bus_out[49], bus_out[24]};

  bit checking_core;
  bit checking_ring;
  int core_checks;
  int ring_checks;
  int unknowns;
  int outputs;

  always @(negedge clk) begin
    if (checking_core) begin
      core_checks++;
      if ($isunknown({out_valid, out_strobe, bus_valid})) begin
        if (unknowns < 10) begin
          $display("%t: out_valid %b out_strobe %b bus_out valid %b", $time, out_valid, out_strobe, bus_valid);
        end
        unknowns++;
      end
      outputs += (out_valid === 1'b1);
    end
  end

  always @(negedge ring_clk) begin
    if (checking_ring) begin
      ring_checks++;
      if ($isunknown(ring_out_valid)) begin
        if (unknowns < 10) begin
          $display("%t: ring_out_valid %b", $time, ring_out_valid);
        end
        unknowns++;
      end
    end
  end

  // Row bus traffic
  // Lane 0, the lane after a reset, carries a sample every other cycle, the
  // engine's full rate. The other lanes carry random words.
  int cycle;

  always @(negedge clk) begin
    cycle++;
    for (int lane = 0; lane < 4; lane++) begin
      bus_in[25 * lane +: 24] <= 24'($urandom);
      bus_in[25 * lane + 24]  <= (lane == 0) ? cycle[0] : 1'($urandom);
    end
  end

  // Register ring
  // A write is a header (op 1, hop 0, address) and a data word. The answer
  // comes back on the east side with op 2 once the node has executed it.
  task automatic ring_write(logic [7:0] address, logic [15:0] value);
    int waited;

    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = {2'd1, 6'd0, address};
    @(negedge ring_clk);
    ring_in_data  = value;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;

    waited = 0;
    while (!(ring_out_valid === 1'b1 && ring_out_data[7:0] === address)) begin
      @(negedge ring_clk);
      waited++;
      if (waited > 16) begin
        $fatal(1, "FAIL reset_known: the write to %02h never returned", address);
      end
    end
    if (ring_out_data[15:14] !== 2'd2) begin
      $fatal(1, "FAIL reset_known: the write to %02h returned op %0d", address, ring_out_data[15:14]);
    end
    repeat (2) @(negedge ring_clk);
  endtask

  // Sequence
  string label;

  initial begin
    if (!$value$plusargs("label=%s", label)) begin
      label = "block";
    end

    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    bus_in        = '0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    scan_en       = 1'b0;
    scan_in       = '0;

    // Both resets from power-up, with every register and memory word unknown
    repeat (4) @(negedge ring_clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    checking_core = 1'b1;
    checking_ring = 1'b1;

    // Two slots, then the traffic runs through the warm-up of the history
    repeat (3) @(negedge ring_clk);
    ring_write(8'h00, 16'h8305);
    ring_write(8'h08, 16'h2666);
    ring_write(8'h01, 16'h8728);
    ring_write(8'h09, 16'h2666);
    ring_write(8'h1f, 16'h0000);
    repeat (WARM_CYCLES) @(negedge clk);

    // Core reset alone in mid-traffic
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (AFTER_CYCLES) @(negedge clk);

    // Ring reset alone
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (AFTER_CYCLES) @(negedge clk);

    if (unknowns == 0 && outputs > 0) begin
      $display("PASS reset_known: %s, %0d clk and %0d ring_clk cycles checked, %0d channel outputs",
               label, core_checks, ring_checks, outputs);
      $finish;
    end
    $display("FAIL reset_known: %s, %0d unknown control outputs, %0d channel outputs", label, unknowns, outputs);
    $fatal(1);
  end

endmodule
