// ============================================================================
// scan_tb.sv: shift test through every scan chain of the netlist
// ============================================================================

module scan_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CHAINS     = 9;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA      = 256;
  localparam int MAX_CYCLES = MAX_LENGTH + EXTRA;

  // Shift clocks, 100 MHz on both domains
  logic clk = 1'b0;
  logic ring_clk;

  always #5ns clk = ~clk;
  assign ring_clk = clk;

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

  // Chain lengths
  int length [CHAINS];
  int longest;
  int flops;

  task automatic read_chains();
    string file_name;
    string line;
    int    handle;
    int    chain;

    if (!$value$plusargs("chains=%s", file_name)) begin
      $fatal(1, "FAIL scan_shift: no +chains=FILE given");
    end
    handle = $fopen(file_name, "r");
    if (handle == 0) begin
      $fatal(1, "FAIL scan_shift: cannot open %s", file_name);
    end
    while ($fgets(line, handle) > 0) begin
      if ($sscanf(line, "scan_in[%d]", chain) != 1 || chain < 0 || chain >= CHAINS) begin
        $fatal(1, "FAIL scan_shift: unreadable line in %s: %s", file_name, line);
      end
      length[chain]++;
    end
    $fclose(handle);

    longest = 0;
    flops = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] == 0 || length[c] > MAX_LENGTH) begin
        $fatal(1, "FAIL scan_shift: chain %0d has %0d flops", c, length[c]);
      end
      longest = (length[c] > longest) ? length[c] : longest;
      flops += length[c];
    end
  endtask

  // Shift
  // Every scan flop has only QN, so each stage inverts. The bit shifted in
  // leaves after length edges, inverted when the length is odd.
  bit shifted [CHAINS][MAX_CYCLES + 1];
  int errors;
  int checked;

  initial begin
    rst_n         = 1'b1;
    ring_rst_n    = 1'b1;
    bus_in        = '0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    scan_en       = 1'b1;
    scan_in       = '0;
    errors        = 0;
    checked       = 0;

    read_chains();

    for (int cycle = 1; cycle <= longest + EXTRA; cycle++) begin
      for (int c = 0; c < CHAINS; c++) begin
        shifted[c][cycle] = 1'($urandom);
        scan_in[c] = shifted[c][cycle];
      end

      @(posedge clk);
      @(negedge clk);

      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= length[c]) begin
          if (scan_out[c] !== (shifted[c][cycle - length[c] + 1] ^ 1'(length[c] % 2))) begin
            if (errors < 10) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", c, cycle, scan_out[c],
                       shifted[c][cycle - length[c] + 1] ^ 1'(length[c] % 2));
            end
            errors++;
          end
          checked++;
        end
      end
    end

    if (errors == 0) begin
      $display("PASS scan_shift: %0d chains, %0d flops, %0d bits checked", CHAINS, flops, checked);
      $finish;
    end
    $display("FAIL scan_shift: %0d of %0d bits wrong over %0d chains", errors, checked, CHAINS);
    $fatal(1);
  end

endmodule
