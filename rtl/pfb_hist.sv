// ============================================================================
// pfb_hist.sv: filter bank history, frame schedule and tap order
// ============================================================================

module pfb_hist
  import chn_pkg::*;
(
  input  logic               clk,
  input  logic               eng_clk,
  input  logic               rst,
  input  logic               fifo_valid,
  input  logic [23:0]        fifo_data,
  output logic               fifo_pop,
  output logic               eng_adv,
  output logic [5:0]         coef_branch,
  output logic               tap_first,
  output logic [TAPS*24-1:0] tap_data
);

  localparam int SLOT_BITS = $clog2(TAPS);

  // ==========================================================================
  // Frame schedule
  // ==========================================================================

  // Write side state
  logic [5:0]       write_word;
  logic [BANKS-1:0] write_bank;
  logic             write_odd;
  logic             frame_full;

  // Read side state, on the engine clock
  logic [5:0]           read_branch;
  logic [5:0]           read_word;
  logic [SLOT_BITS-1:0] read_slot;

  logic read_last;
  logic frame_start;

  assign read_last   = read_branch == 6'd0;
  assign frame_start = frame_full && (!eng_adv || read_last);

  // Sample j of the next frame must wait for branch 63 - j of this one. No
  // compare is needed, because that frame's writes begin with this read, at
  // most one a cycle, and land a cycle after their pop.
  assign fifo_pop = fifo_valid && !frame_full;

  // Advance and frame fill
  always_ff @(posedge clk) begin
    if (rst) begin
      eng_adv    <= 1'b0;
      frame_full <= 1'b0;
    end else begin
      eng_adv <= (eng_adv && !read_last) || frame_start;
      if (frame_start) begin
        frame_full <= 1'b0;
      end else if (fifo_pop && write_word[4:0] == 5'd31) begin
        frame_full <= 1'b1;
      end
    end
  end

  // Write position
  always_ff @(posedge clk) begin
    if (rst) begin
      write_word <= 6'd0;
      write_bank <= BANKS'(1);
      write_odd  <= 1'b0;
    end else if (fifo_pop) begin
      write_word <= write_word + 6'd1;
      if (write_word == 6'd63) begin
        write_odd <= !write_odd;
        if (write_odd) begin
          write_bank <= {write_bank[BANKS-2:0], write_bank[BANKS-1]};
        end
      end
    end
  end

  // Frame f reads words 32 (f + 1) + i in read cycle i, so the word steps
  // back by 31 between frames. Frame 0 starts one slot back, at word 32.
  always_ff @(posedge eng_clk) begin
    if (rst) begin
      read_branch <= 6'd63;
      read_word   <= 6'd32;
      read_slot   <= SLOT_BITS'(TAPS - 1);
    end else begin
      read_branch <= read_branch - 6'd1;
      if (read_last) begin
        read_word <= read_word - 6'd31;
      end else begin
        read_word <= read_word + 6'd1;
        if (read_word == 6'd63) begin
          read_slot <= (read_slot == SLOT_BITS'(TAPS - 1)) ? '0 : read_slot + 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // History memories
  // ==========================================================================

  // Write stage
  logic [BANKS-1:0] mem_write_en;
  logic [5:0]       mem_write_word;
  logic             mem_write_odd;
  logic [23:0]      mem_write_data;
  logic [63:0]      mem_mask;
  logic [63:0]      mem_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_write_en <= '0;
    end else begin
      mem_write_en <= fifo_pop ? write_bank : '0;
    end
  end

  always_ff @(posedge clk) begin
    mem_write_word <= write_word;
    mem_write_odd  <= write_odd;
    mem_write_data <= fifo_data;
  end

  assign mem_mask = {8'd0, {24{mem_write_odd}}, 8'd0, {24{!mem_write_odd}}};
  assign mem_data = {8'd0, mem_write_data, 8'd0, mem_write_data};

  // Banks, read data registered at the macro pins
  logic [23:0] capture_data [TAPS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [63:0] read_data;

    hist_ram u_ram (
      .read_clk   (eng_clk),
      .read_en    (1'b1),
      .read_addr  (read_word),
      .read_data  (read_data),
      .write_clk  (clk),
      .write_en   (mem_write_en[b]),
      .write_addr (mem_write_word),
      .write_data (mem_data),
      .write_mask (mem_mask)
    );

    always_ff @(posedge eng_clk) begin
      capture_data[2*b]   <= read_data[23:0];
      capture_data[2*b+1] <= read_data[55:32];
    end
  end

  // The engine clock reads on every edge, so a write to the word being
  // read would return unknown data.
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(eng_adv && mem_write_en != '0 && mem_write_word == read_word));

  // ==========================================================================
  // Read pipeline
  // ==========================================================================

  // Branch and slot of the read in the macro, then of the captured word
  logic [5:0]           fetch_branch;
  logic [SLOT_BITS-1:0] fetch_slot;
  logic                 fetch_first;
  logic [SLOT_BITS-1:0] capture_slot;
  logic                 capture_first;
  logic                 tap_first_q;

  always_ff @(posedge eng_clk) begin
    fetch_branch <= read_branch;
    fetch_slot   <= read_slot;
    coef_branch  <= fetch_branch;
    capture_slot <= fetch_slot;
  end

  always_ff @(posedge eng_clk) begin
    if (rst) begin
      fetch_first   <= 1'b0;
      capture_first <= 1'b0;
      tap_first_q   <= 1'b0;
    end else begin
      fetch_first   <= read_branch == 6'd63;
      capture_first <= fetch_first;
      tap_first_q   <= capture_first;
    end
  end

  // Hold the frame mark low on every reset edge of the engine clock, since
  // the multiplier pipeline has no reset. A core reset of three edges or more
  // then clears all of it.
  assign tap_first = tap_first_q && !rst;

  // Tap order, tap t from slot (q - t) mod TAPS where q holds the newest
  logic [23:0] tap_next [TAPS];

  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      tap_next[t] = capture_data[(TAPS - t) % TAPS];
      for (int s = 1; s < TAPS; s++) begin
        if (capture_slot == SLOT_BITS'(s)) begin
          tap_next[t] = capture_data[(s + TAPS - t) % TAPS];
        end
      end
    end
  end

  always_ff @(posedge eng_clk) begin
    for (int t = 0; t < TAPS; t++) begin
      tap_data[24*t +: 24] <= tap_next[t];
    end
  end

endmodule
