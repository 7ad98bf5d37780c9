// ============================================================================
// chn_tb.sv: self-checking top-level testbench
// ============================================================================

module chn_tb;

  import chn_pkg::*;
  import chn_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic                   clk            = 1'b0;
  logic                   ring_clk       = 1'b0;
  logic                   rst_n          = 1'b0;
  logic                   ring_rst_n     = 1'b0;
  logic [99:0]            bus_in         = '0;
  logic [99:0]            bus_out;
  logic                   ring_in_valid  = 1'b0;
  logic [15:0]            ring_in_data   = '0;
  logic                   ring_out_valid;
  logic [15:0]            ring_out_data;
  logic                   out_valid;
  logic                   out_strobe;
  logic [4:0]             out_chan;
  logic [9:0]             out_i;
  logic [9:0]             out_q;
  logic                   scan_en        = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in        = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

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

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_OFFSET_NS = 2.718;

  real    period_ns = 0.889;
  longint cycle     = 0;

  // Split the period into whole picoseconds so that the mean period is exact.
  initial begin : core_clock
    real high_ns;
    real low_ns;

    #(0.5);
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns  = period_ns - high_ns;
    forever begin
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
      #(low_ns);
    end
  end

  initial begin : ring_clock
    #(RING_OFFSET_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // --------------------------------------------------------------------------
  // Failures and watchdog
  // --------------------------------------------------------------------------

  localparam int ERROR_LIMIT = 20;

  int  error_count       = 0;
  real watchdog_limit_ns = 100000.0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL: %s (%0.3f ns, cycle %0d)", message, $realtime, cycle);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("bench: %s", message);
  endfunction

  always @(posedge ring_clk) begin
    if ($realtime > watchdog_limit_ns) begin
      $display("BENCH FAIL: watchdog expired at %0.1f ns", $realtime);
      $finish;
    end
  end

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  localparam int INPUT_SIZE  = 131072;
  localparam int EXPECT_SIZE = 32768;
  localparam int CONFIG_SIZE = 256;

  logic [48:0] file_mem    [INPUT_SIZE];
  logic [23:0] input_mem   [INPUT_SIZE];
  logic [47:0] expect_mem  [EXPECT_SIZE];
  logic [47:0] other_mem   [EXPECT_SIZE];
  logic [23:0] config_mem  [CONFIG_SIZE];
  logic [23:0] config2_mem [CONFIG_SIZE];

  int         input_count   = 0;
  int         expect_count  = 0;
  int         other_count   = 0;
  int         config_count  = 0;
  int         config2_count = 0;
  logic [7:0] status_expect = '0;
  int         range_first   = 0;
  int         range_last    = 0;
  string      case_dir      = "";

  // Every word of file_mem carries a bit above the widest item, which
  // $readmemh clears on each line it loads. The line count then holds even
  // where an item is all ones. Files with an end line drop it from the count.
  function automatic int load_lines(string path, int width, bit end_line, int size);
    int          count;
    logic [47:0] ones;

    foreach (file_mem[index])
      file_mem[index] = {1'b1, 48'h0};
    $readmemh(path, file_mem);

    count = 0;
    while (count < INPUT_SIZE && !file_mem[count][48])
      count++;
    ones = (48'h1 << width) - 48'h1;
    if (count == 0 || count > size + (end_line ? 1 : 0)) begin
      fail($sformatf("%s is missing or longer than %0d lines", path, size));
      return 0;
    end
    if (end_line && file_mem[count - 1][47:0] != ones) begin
      fail($sformatf("%s has no end line", path));
      return 0;
    end
    return end_line ? count - 1 : count;
  endfunction

  function automatic int load_config(string path, bit second);
    int count;
    count = load_lines(path, 24, 1'b1, CONFIG_SIZE);
    for (int index = 0; index < count; index++) begin
      if (second)
        config2_mem[index] = file_mem[index][23:0];
      else
        config_mem[index] = file_mem[index][23:0];
    end
    if (count == 0 || file_mem[count - 1][23:16] != REG_COMMIT)
      fail($sformatf("%s does not end with a commit", path));
    return count;
  endfunction

  function automatic int load_expect(string path, bit other);
    int count;
    count = load_lines(path, 48, 1'b1, EXPECT_SIZE);
    for (int index = 0; index < count; index++) begin
      if (other)
        other_mem[index] = file_mem[index][47:0];
      else
        expect_mem[index] = file_mem[index][47:0];
    end
    return count;
  endfunction

  task automatic load_case(string name, bit with_status);
    case_dir     = {"tests/cases/", name, "/"};
    config_count = load_config({case_dir, "config.hex"}, 1'b0);
    expect_count = load_expect({case_dir, "expect.hex"}, 1'b0);

    input_count = load_lines({case_dir, "input.hex"}, 24, 1'b1, INPUT_SIZE);
    for (int index = 0; index < input_count; index++)
      input_mem[index] = file_mem[index][23:0];

    // status.hex holds one value, which may be all ones.
    if (with_status && load_lines({case_dir, "status.hex"}, 8, 1'b0, 2) > 0)
      status_expect = file_mem[0][7:0];

    note($sformatf("case %s: %0d register writes, %0d samples (%0d frames), %0d outputs",
                   name, config_count, input_count, input_count / 32, expect_count));
  endtask

  task automatic load_commit_files();
    config2_count = load_config({case_dir, "config2.hex"}, 1'b1);
    if (load_lines({case_dir, "range.hex"}, 16, 1'b0, 3) < 2)
      fail("range.hex needs a first and a last boundary");
    range_first = int'(file_mem[0][15:0]);
    range_last  = int'(file_mem[1][15:0]);
    if (range_last < range_first || range_last > 999)
      fail($sformatf("range.hex holds %0d to %0d", range_first, range_last));
    note($sformatf("commit candidates: boundaries ending frames %0d to %0d", range_first, range_last));
  endtask

  // --------------------------------------------------------------------------
  // Row bus stimulus
  // --------------------------------------------------------------------------

  localparam int FEED_FULL    = 0;
  localparam int FEED_RASTER6 = 1;
  localparam int FEED_BURST   = 2;

  bit          core_reset_req  = 1'b1;
  bit          core_reset_hand = 1'b0;
  int          core_high       = 0;
  bit          lane_open       = 1'b0;
  bit          feed_enable     = 1'b0;
  int          feed_pattern    = FEED_FULL;
  int          feed_index      = 0;
  int          feed_end        = 0;
  bit          feed_phase      = 1'b0;
  real         feed_credit     = 0.0;
  logic [3:0]  sample_lanes    = 4'b0001;
  logic [3:0]  lane_idle       = 4'b0000;
  logic [1:0]  active_lane     = 2'd0;
  logic [1:0]  commit_lane     = 2'd0;
  bit          commit_open     = 1'b0;
  bit          lane_garbage    = 1'b1;
  longint      feed_first      = 0;
  longint      feed_last       = 0;
  longint      feed_total      = 0;
  logic [3:0]  fed_lanes       = 4'b0000;

  // All core-side inputs change on the falling edge, so the rising edge sees
  // them settled and the reset synchronizer count is exact. A reset pulse
  // placed by hand moves rst_n inside the high phase of clk, so the falling
  // edge still sees what the next rising edge will see.
  //
  // After a core reset the lane opens at the third rising edge with rst_n high
  // if a commit was pending through the reset, or else once a commit is seen
  // to complete. Until then every lane offers valid garbage, but the lanes the
  // sample may take go idle while a commit is on its way, since the bench
  // cannot tell the edge that applies it.
  always @(negedge clk) begin : core_drive
    logic [99:0] word;
    bit          garbage;
    bit          present;

    if (!core_reset_hand)
      rst_n = !core_reset_req;
    if (!rst_n) begin
      core_high = 0;
      lane_open = 1'b0;
    end else if (core_high < 3) begin
      core_high++;
      lane_open = core_high == 3 && commit_open;
    end
    garbage = !lane_open && (core_high < 3 || !commit_open);

    for (int lane = 0; lane < 4; lane++)
      word[25 * lane +: 25] = {1'($urandom), 24'($urandom)};

    present = 1'b0;
    if (lane_open && feed_enable && feed_index < feed_end) begin
      case (feed_pattern)
        FEED_FULL: begin
          present    = !feed_phase;
          feed_phase = !feed_phase;
        end
        FEED_RASTER6: begin
          // The credit cap of three samples keeps every window far inside
          // the burst allowance.
          feed_credit += 0.384 * period_ns;
          if (feed_credit > 3.0)
            feed_credit = 3.0;
          present = feed_credit >= 1.0 && ($urandom % 4 != 0);
          if (present)
            feed_credit -= 1.0;
        end
        default:
          present = 1'b1;
      endcase
    end

    for (int lane = 0; lane < 4; lane++) begin
      if (garbage)
        word[25 * lane + 24] = lane_garbage;
      else if (sample_lanes[lane] && present)
        word[25 * lane +: 25] = {1'b1, input_mem[feed_index]};
      else if (sample_lanes[lane] || lane_idle[lane])
        word[25 * lane + 24] = 1'b0;
    end

    fed_lanes = present ? sample_lanes : 4'b0000;
    if (present) begin
      if (feed_total == 0)
        feed_first = cycle + 1;
      feed_last = cycle + 1;
      feed_total++;
      feed_index++;
    end

    bus_in = word;
  end

  task automatic feed_start(int pattern, int last);
    feed_pattern = pattern;
    feed_end     = last;
    feed_phase   = 1'b0;
    feed_credit  = 0.0;
    feed_enable  = 1'b1;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_frames_fed(int frames);
    while (feed_index < 32 * frames && feed_index < feed_end)
      @(posedge clk);
  endtask

  task automatic wait_feed_done();
    while (feed_index < feed_end)
      @(posedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Row bus and north output checks
  // --------------------------------------------------------------------------

  localparam int NORTH_STREAM = 0;
  localparam int NORTH_RECORD = 1;
  localparam int NORTH_IGNORE = 2;

  logic [99:0] bus_seen       [2];
  bit          core_high_seen [3] = '{1'b1, 1'b1, 1'b1};
  int          core_low_edges = 0;
  bit          north_armed    = 1'b0;
  bit          zero_armed     = 1'b0;
  int          north_mode     = NORTH_STREAM;
  int          stream_index   = 0;
  int          sweep_frame    = -1;
  longint      sweep_base     = 0;
  int          output_total   = 0;

  logic [25:0] record_mem   [EXPECT_SIZE];
  longint      record_cycle [EXPECT_SIZE];
  int          record_count = 0;
  int          track_index  = 0;
  bit          track_ok     = 1'b1;
  int          track_frame  = -1;

  function automatic string output_text(logic [25:0] word);
    return $sformatf("chan %0d strobe %0d i %0d q %0d", word[25:21], word[20],
                     $signed(word[19:10]), $signed(word[9:0]));
  endfunction

  // Sweep timing, slot s at s cycles after slot 0
  function automatic void sweep_check(int frame, int slot, longint at);
    if (frame == sweep_frame) begin
      if (at - slot != sweep_base)
        fail($sformatf("frame %0d slot %0d left %0d cycles off its sweep", frame, slot,
                       at - slot - sweep_base));
    end else begin
      sweep_frame = frame;
      sweep_base  = at - slot;
    end
  endfunction

  function automatic void north_output(logic [25:0] word, longint at);
    logic [47:0] entry;

    output_total++;
    latency_window(word, at);
    case (north_mode)
      NORTH_STREAM: begin
        if (stream_index >= expect_count) begin
          fail($sformatf("output %0d beyond the %0d expected: %s", stream_index, expect_count,
                         output_text(word)));
        end else begin
          entry = expect_mem[stream_index];
          if (word != expect_output(entry))
            fail($sformatf("output %0d (frame %0d slot %0d): got %s, expected %s", stream_index,
                           expect_frame(entry), expect_slot(entry), output_text(word),
                           output_text(expect_output(entry))));
          sweep_check(int'(expect_frame(entry)), int'(expect_slot(entry)), at);
          latency_exact(int'(expect_frame(entry)), int'(expect_slot(entry)), at);
          slot_model_output(int'(expect_slot(entry)), word);
        end
        stream_index++;
      end
      NORTH_RECORD: begin
        if (record_count >= EXPECT_SIZE) begin
          fail("output record is full");
        end else begin
          record_mem[record_count]   = word;
          record_cycle[record_count] = at;
          record_count++;
        end
        if (track_ok && track_index < expect_count && word == expect_output(expect_mem[track_index])) begin
          track_frame = int'(expect_frame(expect_mem[track_index]));
          track_index++;
        end else begin
          track_ok = 1'b0;
        end
      end
      default: ;
    endcase
  endfunction

  always @(posedge clk) begin : core_check
    cycle++;
    latency_step();

    // Bus crossing, two cycles exactly
    if (cycle > 2 && bus_out !== bus_seen[1])
      fail($sformatf("bus_out %h differs from bus_in two cycles earlier %h", bus_out, bus_seen[1]));
    bus_seen[1] = bus_seen[0];
    bus_seen[0] = bus_in;

    // North outputs. The output registers clear at the third edge with rst_n
    // low and stay clear through the edge that releases the domain, so the
    // value seen here is forced low whenever rst_n was low three edges ago.
    north_armed = north_armed || !core_high_seen[2];
    if (north_armed) begin
      if (out_valid !== 1'b0 && out_valid !== 1'b1)
        fail("out_valid is unknown");
      else if (!core_high_seen[2] && out_valid)
        fail("out_valid high from the third edge of a core reset");
      else if (out_valid)
        north_output({out_chan, out_strobe, out_i, out_q}, cycle);
      else if (zero_armed && {out_strobe, out_chan, out_i, out_q} !== '0)
        fail($sformatf("north outputs not zero while out_valid is low: %s",
                       output_text({out_chan, out_strobe, out_i, out_q})));
    end

    core_high_seen[2] = core_high_seen[1];
    core_high_seen[1] = core_high_seen[0];
    core_high_seen[0] = rst_n;
    core_low_edges    = rst_n ? core_low_edges : core_low_edges + 1;
    zero_armed        = zero_armed || core_low_edges >= 8;
  end

  function automatic void stream_restart();
    stream_index = 0;
    sweep_frame  = -1;
    record_count = 0;
    track_index  = 0;
    track_ok     = 1'b1;
    track_frame  = -1;
    stream_boundaries_clear();
  endfunction

  // Outputs of frames up to three before the last whole input frame must be out.
  function automatic int outputs_due(int frames_fed, bit from_other);
    int due;
    int count;
    logic [47:0] entry;

    due   = 0;
    count = from_other ? other_count : expect_count;
    for (int index = 0; index < count; index++) begin
      entry = from_other ? other_mem[index] : expect_mem[index];
      if (int'(expect_frame(entry)) <= frames_fed - 1 - 3)
        due = index + 1;
    end
    return due;
  endfunction

  function automatic void stream_count_check();
    int due;
    due = outputs_due(feed_index / 32, 1'b0);
    if (stream_index < due)
      fail($sformatf("%0d outputs arrived, %0d were due after %0d frames", stream_index, due,
                     feed_index / 32));
    else
      note($sformatf("%0d outputs checked, %0d were due after %0d frames", stream_index, due,
                     feed_index / 32));
  endfunction

  // Outputs of the old stream must stop at the end of a frame.
  function automatic void frame_end_check(string why);
    if (stream_index > 0 && stream_index < expect_count
        && expect_frame(expect_mem[stream_index]) == expect_frame(expect_mem[stream_index - 1]))
      fail($sformatf("%s: outputs stopped inside frame %0d, after %0d of its slots", why,
                     expect_frame(expect_mem[stream_index]), expect_slot(expect_mem[stream_index])));
  endfunction

  // Recorded outputs against a list
  function automatic bit record_matches(bit from_other);
    int          due;
    int          count;
    int          frame;
    longint      base;
    logic [47:0] entry;

    count = from_other ? other_count : expect_count;
    due   = outputs_due(feed_index / 32, from_other);
    if (record_count < due || record_count > count)
      return 1'b0;
    for (int index = 0; index < record_count; index++) begin
      entry = from_other ? other_mem[index] : expect_mem[index];
      if (record_mem[index] != expect_output(entry))
        return 1'b0;
    end

    frame = -1;
    base  = 0;
    for (int index = 0; index < record_count; index++) begin
      entry = from_other ? other_mem[index] : expect_mem[index];
      if (int'(expect_frame(entry)) != frame) begin
        frame = int'(expect_frame(entry));
        base  = record_cycle[index] - longint'(expect_slot(entry));
      end else if (record_cycle[index] - longint'(expect_slot(entry)) != base) begin
        fail($sformatf("frame %0d slot %0d left off its sweep", frame, expect_slot(entry)));
      end
    end
    return 1'b1;
  endfunction

  // The outputs must equal the expectation of one boundary in the range, or
  // with_old that of the old settings, since a ring reset may drop the commit.
  // candidate_frame keeps the last boundary matched, or -1 for the old ones.
  int candidate_frame = -1;

  task automatic check_candidates(bit with_old);
    int          match_count;
    string       names;
    logic [47:0] entry;

    match_count     = 0;
    names           = "";
    candidate_frame = -1;
    if (with_old && record_matches(1'b0)) begin
      match_count++;
      names = " old settings";
    end
    for (int frame = range_first; frame <= range_last; frame++) begin
      other_count = load_expect($sformatf("%sexpect_g%03d.hex", case_dir, frame), 1'b1);
      if (record_matches(1'b1)) begin
        match_count++;
        names           = {names, $sformatf(" boundary %0d", frame)};
        candidate_frame = frame;
      end
    end
    if (match_count == 0)
      fail($sformatf("%0d outputs after %0d frames match no allowed outcome", record_count,
                     feed_index / 32));
    else
      note($sformatf("%0d outputs match:%s", record_count, names));

    // Output times against the boundaries, by the frames of the last match
    if (candidate_frame >= 0)
      other_count = load_expect($sformatf("%sexpect_g%03d.hex", case_dir, candidate_frame), 1'b1);
    for (int index = 0; index < record_count && match_count > 0; index++) begin
      entry = (candidate_frame >= 0) ? other_mem[index] : expect_mem[index];
      latency_exact(int'(expect_frame(entry)), int'(expect_slot(entry)), record_cycle[index]);
    end
  endtask

  // --------------------------------------------------------------------------
  // Slot status model
  // --------------------------------------------------------------------------

  // Lock flag and gain of every slot, replayed from its north outputs. A ring
  // read shows a snapshot that is renewed at least every six ring_clk cycles
  // and then crosses to the ring, so it may hold any state of the last
  // STATUS_WINDOW_NS.
  localparam real STATUS_WINDOW_NS = 250.0;

  typedef struct {
    real         at;
    logic [11:0] gain;
    bit          locked;
  } slot_state_t;

  bit          slot_model_on  = 1'b0;
  logic [3:0]  model_shift    = '0;
  logic [9:0]  model_target   = '0;
  logic [15:0] model_lock_thr = '0;
  logic [11:0] model_gain     [SLOTS];
  int          model_average  [SLOTS];
  logic [9:0]  model_mid_i    [SLOTS];
  logic [9:0]  model_mid_q    [SLOTS];
  bit          model_locked   [SLOTS];
  slot_state_t slot_history   [SLOTS][$];

  function automatic int magnitude(logic [9:0] value);
    return ($signed(value) < 0) ? -int'($signed(value)) : int'($signed(value));
  endfunction

  function automatic void slot_model_record(int slot);
    slot_state_t state;
    state.at     = $realtime;
    state.gain   = model_gain[slot];
    state.locked = model_locked[slot];
    slot_history[slot].push_back(state);
  endfunction

  // Restarted slots take the initial gain of the commit, the others keep
  // the one loaded by the core reset.
  function automatic void slot_model_start();
    logic [15:0] slot_config;
    logic [15:0] gain_reset;

    gain_reset     = shadow_reset(REG_AGC_GAIN0);
    model_shift    = shadow_model[REG_LOOP][13:10];
    model_target   = shadow_model[REG_AGC_TARGET][9:0];
    model_lock_thr = shadow_model[REG_LOCK_THR];
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_config         = shadow_model[REG_SLOT_CFG + slot];
      model_gain[slot]    = (slot_config[15] || slot_config[5:0] != 6'd0)
                            ? shadow_model[REG_AGC_GAIN0][11:0] : gain_reset[11:0];
      model_average[slot] = 0;
      model_mid_i[slot]   = '0;
      model_mid_q[slot]   = '0;
      model_locked[slot]  = 1'b0;
      slot_history[slot].delete();
      slot_model_record(slot);
    end
    slot_model_on = 1'b1;
  endfunction

  function automatic void slot_model_output(int slot, logic [25:0] word);
    logic [9:0] out_i_seen;
    logic [9:0] out_q_seen;
    int         level;
    int         gain_sum;

    if (!slot_model_on)
      return;
    out_i_seen = word[19:10];
    out_q_seen = word[9:0];
    level      = magnitude(out_i_seen) + magnitude(out_q_seen);

    // Lock average at on-time outputs
    if (word[20]) begin
      model_average[slot] = model_average[slot] + level
                            - (magnitude(model_mid_i[slot]) + magnitude(model_mid_q[slot]))
                            - (model_average[slot] >>> 8);
      model_locked[slot]  = (model_average[slot] >>> 8) >= int'(model_lock_thr);
    end else begin
      model_mid_i[slot] = out_i_seen;
      model_mid_q[slot] = out_q_seen;
    end

    // Gain update at every output
    gain_sum = int'(model_gain[slot]) + ((int'(model_target) - level) >>> model_shift);
    model_gain[slot] = (gain_sum < 1) ? 12'd1 : (gain_sum > 4095) ? 12'd4095 : 12'(gain_sum);

    slot_model_record(slot);
  endfunction

  // True if the slot held the value at some time in the window before a read
  function automatic bit slot_model_allows(int slot, real at, bit is_gain, logic [11:0] value);
    slot_state_t state;

    while (slot_history[slot].size() > 1 && slot_history[slot][1].at <= at - STATUS_WINDOW_NS)
      void'(slot_history[slot].pop_front());
    for (int index = 0; index < slot_history[slot].size(); index++) begin
      state = slot_history[slot][index];
      if (state.at > at)
        break;
      if (is_gain ? state.gain == value : state.locked == value[0])
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Register ring stimulus
  // --------------------------------------------------------------------------

  localparam int RESPONSE_SIZE = 4096;

  typedef struct {
    bit          reset_low;
    bit          valid;
    logic [15:0] data;
  } ring_step_t;

  bit          ring_reset_req  = 1'b1;
  bit          ring_reset_hand = 1'b0;
  int          ring_high       = 0;
  int          ring_quiet      = 0;
  logic [15:0] ring_words  [$];
  int          ring_gaps   [$];
  ring_step_t  ring_script [$];
  int          ring_posted     = 0;

  // Each queued word carries the idle cycles that must come before it. A word
  // with no gap continues the run of the word before it and goes out even if
  // a ring reset has begun, so that no half packet stays queued. A word with
  // a gap starts a run and waits until the ring accepts. While the ring is
  // held the driver sends junk, and leaves the cycle before the first
  // accepted edge idle so that a packet can start at that edge. A script,
  // when queued, sets the reset and the word of each cycle exactly.
  always @(negedge ring_clk) begin : ring_drive
    ring_step_t step;

    if (ring_script.size() > 0) begin
      step          = ring_script.pop_front();
      ring_rst_n    = !step.reset_low;
      ring_in_valid = step.valid;
      ring_in_data  = step.data;
      ring_high     = ring_rst_n ? ((ring_high < 2) ? ring_high + 1 : 2) : 0;
    end else begin
      if (!ring_reset_hand)
        ring_rst_n = !ring_reset_req;
      ring_high     = ring_rst_n ? ((ring_high < 2) ? ring_high + 1 : 2) : 0;
      ring_in_data  = 16'($urandom);
      ring_in_valid = 1'b0;
      if (ring_words.size() > 0 && ring_gaps[0] == 0) begin
        ring_in_valid = 1'b1;
        ring_in_data  = ring_words.pop_front();
        void'(ring_gaps.pop_front());
      end else if (ring_high == 0) begin
        ring_in_valid = 1'($urandom);
      end else if (ring_high == 2 && ring_words.size() > 0 && ring_quiet >= ring_gaps[0]) begin
        ring_in_valid = 1'b1;
        ring_in_data  = ring_words.pop_front();
        void'(ring_gaps.pop_front());
      end
    end
    ring_quiet = ring_in_valid ? 0 : ring_quiet + 1;
  end

  // --------------------------------------------------------------------------
  // Register ring checks
  // --------------------------------------------------------------------------

  // Ring model
  localparam int WORD_NONE   = 0;
  localparam int WORD_HEADER = 1;
  localparam int WORD_DATA   = 2;
  localparam int WORD_DROP   = 3;

  bit          ring_stage_valid  [2];
  bit          ring_stage_header [2];
  logic [15:0] ring_stage_word   [2];
  bit          ring_high_seen    [3] = '{1'b1, 1'b1, 1'b1};
  bit          ring_armed       = 1'b0;
  bit          ring_last_valid  = 1'b0;
  int          ring_last_kind   = WORD_NONE;
  int          lone_count       = 0;
  int          drop_count       = 0;
  logic [15:0] lone_last        = '0;

  logic [15:0] shadow_model [SHADOW_COUNT];
  bit          commit_pending = 1'b0;
  bit          commit_bit     = 1'b0;

  logic [15:0] packet_in_header  = '0;
  logic [15:0] packet_out_header = '0;
  bit          packet_open       = 1'b0;

  logic [15:0] response_header [RESPONSE_SIZE];
  logic [15:0] response_data   [RESPONSE_SIZE];
  real         response_time   [RESPONSE_SIZE];
  int          response_count = 0;

  function automatic void shadow_clear();
    for (int address = 0; address < SHADOW_COUNT; address++)
      shadow_model[address] = shadow_reset(8'(address));
  endfunction

  function automatic string packet_text(logic [15:0] head, logic [15:0] data);
    return $sformatf("op %0d hop %0d address %02h data %04h", header_op(head), header_hop(head),
                     header_address(head), data);
  endfunction

  function automatic bit executed(logic [15:0] head);
    return header_op(head) <= OP_WRITE && header_hop(head) == 0;
  endfunction

  function automatic void ring_header_out(logic [15:0] head, logic [15:0] seen);
    logic [15:0] want;

    want = head;
    if (executed(head))
      want = header(OP_DONE, 6'd0, header_address(head));
    else if (header_op(head) <= OP_WRITE)
      want = header(header_op(head), header_hop(head) - 6'd1, header_address(head));

    // An executed write is refused only while a commit is open.
    if (executed(head) && header_op(head) == OP_WRITE && commit_pending
        && seen == header(OP_BUSY, 6'd0, header_address(head)))
      want = seen;
    if (seen != want)
      fail($sformatf("ring header %s left as %s, expected %s", packet_text(head, 16'h0),
                     packet_text(seen, 16'h0), packet_text(want, 16'h0)));

    packet_in_header  = head;
    packet_out_header = seen;
    packet_open       = 1'b1;
  endfunction

  function automatic void ring_data_out(logic [15:0] data, logic [15:0] seen);
    logic [7:0]  address;
    bit          read_back;

    address   = header_address(packet_in_header);
    read_back = executed(packet_in_header) && header_op(packet_in_header) == OP_READ;

    if (!packet_open) begin
      fail("ring data word with no header");
      return;
    end
    packet_open = 1'b0;

    if (read_back) begin
      if (!is_mapped(address) && seen != 16'h0)
        fail($sformatf("read of unmapped address %02h returned %04h", address, seen));
      if (is_shadow(address) && seen != (shadow_model[address] & field_mask(address)))
        fail($sformatf("read of register %02h returned %04h, expected %04h", address, seen,
                       shadow_model[address] & field_mask(address)));
      if (address == REG_COMMIT && seen != {15'h0, commit_bit})
        fail($sformatf("read of COMMIT returned %04h, expected %04h", seen, {15'h0, commit_bit}));
    end else if (seen != data) begin
      fail($sformatf("ring data of %s left as %04h", packet_text(packet_in_header, data), seen));
    end

    if (executed(packet_in_header) && header_op(packet_in_header) == OP_WRITE
        && header_op(packet_out_header) == OP_DONE) begin
      commit_pending = 1'b0;
      if (is_shadow(address))
        shadow_model[address] = data;
      if (address == REG_COMMIT) begin
        commit_pending = 1'b1;
        commit_bit     = data[0];
        latency_commit($realtime - RING_PERIOD_NS, shadow_model[REG_LANE][1:0]);
      end else begin
        latency_request_low();
      end
    end

    response_header[response_count % RESPONSE_SIZE] = packet_out_header;
    response_data[response_count % RESPONSE_SIZE]   = seen;
    response_time[response_count % RESPONSE_SIZE]   = $realtime;
    response_count++;
  endfunction

  // The node takes a word only if ring_rst_n was high at the edge before, so
  // the word at the first edge of a reset is still taken and the first one
  // after it is the word at the second edge with ring_rst_n high. Framing
  // follows ring_in_valid at every edge, in reset or not: the first valid
  // word after an idle cycle is a header, the word right after a header that
  // was taken is its data, and every other valid word is dropped.
  always @(posedge ring_clk) begin : ring_check
    int kind;

    // Output of the word taken two edges ago. The output register clears at
    // the third edge of a reset, so it must be low whenever ring_rst_n was
    // low three edges ago.
    ring_armed = ring_armed || !ring_high_seen[2];
    if (ring_armed) begin
      if (packet_open && !(ring_stage_valid[1] && !ring_stage_header[1])) begin
        lone_count++;
        lone_last   = packet_out_header;
        packet_open = 1'b0;
      end
      if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1)
        fail("ring_out_valid is unknown");
      else if (!ring_high_seen[2] && ring_out_valid)
        fail("ring_out_valid high from the third edge of a ring reset");
      else if (ring_stage_valid[1] && !ring_out_valid)
        fail($sformatf("ring word %04h did not leave two cycles after it entered", ring_stage_word[1]));
      else if (!ring_stage_valid[1] && ring_out_valid)
        fail($sformatf("ring word %04h left with no word taken two cycles before", ring_out_data));
      else if (ring_out_valid && ring_stage_header[1])
        ring_header_out(ring_stage_word[1], ring_out_data);
      else if (ring_out_valid)
        ring_data_out(ring_stage_word[1], ring_out_data);
    end

    // Framing of the word at this edge
    kind = WORD_NONE;
    if (ring_in_valid === 1'b1) begin
      if (!ring_last_valid)
        kind = ring_high_seen[0] ? WORD_HEADER : WORD_DROP;
      else if (ring_last_kind == WORD_HEADER)
        kind = ring_high_seen[0] ? WORD_DATA : WORD_DROP;
      else
        kind = WORD_DROP;
    end
    if (kind == WORD_DROP)
      drop_count++;

    ring_stage_valid[1]  = ring_stage_valid[0];
    ring_stage_header[1] = ring_stage_header[0];
    ring_stage_word[1]   = ring_stage_word[0];
    ring_stage_valid[0]  = kind == WORD_HEADER || kind == WORD_DATA;
    ring_stage_header[0] = kind == WORD_HEADER;
    ring_stage_word[0]   = ring_in_data;
    ring_last_valid      = ring_in_valid === 1'b1;
    ring_last_kind       = kind;

    // Shadow registers clear once every word taken before the reset has left
    if (!ring_high_seen[1]) begin
      commit_bit = 1'b0;
      shadow_clear();
    end

    ring_high_seen[2] = ring_high_seen[1];
    ring_high_seen[1] = ring_high_seen[0];
    ring_high_seen[0] = ring_rst_n;
  end

  // --------------------------------------------------------------------------
  // Register ring transactions
  // --------------------------------------------------------------------------

  int ring_last_id = 0;

  // The header waits for at least gap idle cycles, one at the least, and the
  // data word follows it in the next cycle.
  task automatic ring_post(logic [15:0] head, logic [15:0] data, int gap, output int id);
    id = ring_posted;
    ring_posted++;
    ring_words.push_back(head);
    ring_gaps.push_back((gap < 1) ? 1 : gap);
    ring_words.push_back(data);
    ring_gaps.push_back(0);
  endtask

  task automatic ring_wait(int id);
    int waited;
    int limit;
    waited = 0;
    limit  = 64 + 4 * ring_words.size();
    while (response_count <= id) begin
      @(posedge ring_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("ring packet %0d never returned", id));
        response_count = id + 1;
      end
    end
  endtask

  task automatic ring_idle();
    if (ring_posted > 0)
      ring_wait(ring_posted - 1);
  endtask

  task automatic ring_xfer(logic [15:0] head, logic [15:0] data, output logic [15:0] head_back,
                           output logic [15:0] data_back);
    int id;
    ring_post(head, data, 1, id);
    ring_wait(id);
    ring_last_id = id;
    head_back = response_header[id % RESPONSE_SIZE];
    data_back = response_data[id % RESPONSE_SIZE];
  endtask

  task automatic ring_read(logic [7:0] address, output logic [15:0] value);
    logic [15:0] head_back;
    ring_xfer(header(OP_READ, 6'd0, address), 16'($urandom), head_back, value);
  endtask

  task automatic ring_write(logic [7:0] address, logic [15:0] value, output logic [1:0] op_back);
    logic [15:0] head_back;
    logic [15:0] data_back;
    ring_xfer(header(OP_WRITE, 6'd0, address), value, head_back, data_back);
    op_back = header_op(head_back);
  endtask

  task automatic ring_expect_write(logic [7:0] address, logic [15:0] value, logic [1:0] op_wanted,
                                   string why);
    logic [1:0] op_back;
    ring_write(address, value, op_back);
    if (op_back != op_wanted)
      fail($sformatf("write of %04h to %02h returned op %0d, expected %0d (%s)", value, address,
                     op_back, op_wanted, why));
  endtask

  // Read every shadow register
  task automatic read_shadow_all();
    int id;
    for (int address = 0; address < SHADOW_COUNT; address++)
      ring_post(header(OP_READ, 6'd0, 8'(address)), 16'($urandom), 1, id);
    ring_idle();
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Until a commit is seen to complete, the sample goes on both lanes it may take.
  function automatic void lanes_update();
    sample_lanes = 4'b0001 << active_lane;
    if (commit_open)
      sample_lanes |= 4'b0001 << commit_lane;
  endfunction

  task automatic power_on();
    core_reset_req = 1'b1;
    ring_reset_req = 1'b1;
    #(30.0);
    @(posedge ring_clk);
    ring_reset_req = 1'b0;
    @(posedge clk);
    core_reset_req = 1'b0;
    active_lane = 2'd0;
    commit_open = 1'b0;
    lanes_update();
    repeat (3) @(posedge ring_clk);
  endtask

  // The bench restarts the case from sample 0 once the lane opens again.
  // Outputs seen up to the fourth edge of the reset still belong to the old
  // stream, since the output registers clear only at the third.
  function automatic void core_reset_restart();
    feed_index  = 0;
    feed_phase  = 1'b0;
    feed_credit = 0.0;
    active_lane = 2'd0;
    lanes_update();
    stream_restart();
  endfunction

  task automatic core_reset_begin();
    core_reset_req = 1'b1;
    wait_cycles(4);
    core_reset_restart();
  endtask

  task automatic core_reset_end();
    @(posedge clk);
    core_reset_req = 1'b0;
  endtask

  task automatic ring_reset_pulse(int length);
    ring_idle();
    @(posedge ring_clk);
    ring_reset_req = 1'b1;
    repeat (length) @(posedge ring_clk);
    ring_reset_req = 1'b0;
    response_count = ring_posted;
  endtask

  // Posted packets keep flowing through a pulse of the minimum width. The
  // pulse starts phase_ns after a rising edge of ring_clk, inside the high
  // phase, so the driver still sees each edge's reset level in time.
  task automatic ring_reset_short(int delay, real phase_ns);
    int id;

    ring_idle();
    for (int index = 0; index < 12; index++)
      ring_post(header(OP_READ, 6'd0, 8'($urandom % SHADOW_COUNT)), 16'($urandom), 1, id);
    repeat (delay) @(posedge ring_clk);
    #(phase_ns);
    ring_reset_hand = 1'b1;
    ring_rst_n      = 1'b0;
    #(4.0 * RING_PERIOD_NS);
    ring_rst_n      = 1'b1;
    ring_reset_hand = 1'b0;

    // Packets cut by the pulse never come back, so the count restarts.
    while (ring_words.size() > 0)
      @(posedge ring_clk);
    repeat (4) @(posedge ring_clk);
    response_count = ring_posted;
  endtask

  // --------------------------------------------------------------------------
  // Ring scripts
  // --------------------------------------------------------------------------

  function automatic void script_step(bit reset_low, bit valid, logic [15:0] data);
    ring_step_t step;
    step.reset_low = reset_low;
    step.valid     = valid;
    step.data      = data;
    ring_script.push_back(step);
  endfunction

  function automatic void script_idle(bit reset_low, int count);
    for (int index = 0; index < count; index++)
      script_step(reset_low, 1'b0, 16'($urandom));
  endfunction

  // Run a script from an idle ring and count what came back: data words,
  // headers that returned alone and words that the node dropped.
  task automatic script_run(int data_wanted, int lone_wanted, int drop_wanted, string why);
    int responses;
    int lones;
    int drops;

    ring_idle();
    responses = response_count;
    lones     = lone_count;
    drops     = drop_count;
    while (ring_script.size() > 0)
      @(posedge ring_clk);
    repeat (4) @(posedge ring_clk);

    responses = response_count - responses;
    lones     = lone_count - lones;
    drops     = drop_count - drops;
    if (responses != data_wanted || lones != lone_wanted || drops != drop_wanted)
      fail($sformatf("%s: %0d data words, %0d lone headers and %0d dropped words, expected %0d, %0d and %0d",
                     why, responses, lones, drops, data_wanted, lone_wanted, drop_wanted));
    response_count = ring_posted;
  endtask

  // --------------------------------------------------------------------------
  // Configuration and commits
  // --------------------------------------------------------------------------

  task automatic post_writes(bit second, bit with_commit);
    int         id;
    int         count;
    logic [7:0] address;
    logic [23:0] line;

    count = second ? config2_count : config_count;
    for (int index = 0; index < count; index++) begin
      line    = second ? config2_mem[index] : config_mem[index];
      address = line[23:16];
      if (address != REG_COMMIT || with_commit)
        ring_post(header(OP_WRITE, 6'd0, address), line[15:0], 1, id);
      if (address == REG_COMMIT && with_commit) begin
        commit_lane = shadow_lane_after(second, index);
        commit_open = 1'b1;
        lanes_update();
      end
    end
    ring_idle();
  endtask

  // The lane that the shadow will hold once the writes up to index land
  function automatic logic [1:0] shadow_lane_after(bit second, int last);
    logic [1:0]  lane;
    logic [23:0] line;
    lane = shadow_model[REG_LANE][1:0];
    for (int index = 0; index <= last; index++) begin
      line = second ? config2_mem[index] : config_mem[index];
      if (line[23:16] == REG_LANE)
        lane = line[1:0];
    end
    return lane;
  endfunction

  // Shadow back to config.hex
  task automatic restore_config();
    logic [15:0] target [SHADOW_COUNT];
    logic [23:0] line;
    int          id;

    for (int address = 0; address < SHADOW_COUNT; address++)
      target[address] = shadow_reset(8'(address));
    for (int index = 0; index < config_count; index++) begin
      line = config_mem[index];
      if (is_shadow(line[23:16]))
        target[line[23:16]] = line[15:0];
    end
    for (int address = 0; address < SHADOW_COUNT; address++)
      if (target[address] != shadow_model[address])
        ring_post(header(OP_WRITE, 6'd0, 8'(address)), target[address], 1, id);
    ring_idle();
  endtask

  function automatic logic [15:0] commit_value(bit second);
    int count;
    count = second ? config2_count : config_count;
    return second ? config2_mem[count - 1][15:0] : config_mem[count - 1][15:0];
  endfunction

  real commit_taken_ns = 0.0;

  // Send a commit, again while the node refuses it for an earlier one. The
  // core may copy the settings before the node's answer is back, so the
  // sample goes on the new lane from the first attempt.
  task automatic commit_send(logic [15:0] value);
    logic [1:0] op_back;
    commit_lane = shadow_model[REG_LANE][1:0];
    commit_open = 1'b1;
    lanes_update();
    for (int attempt = 0; attempt < 400; attempt++) begin
      ring_write(REG_COMMIT, value, op_back);
      commit_taken_ns = response_time[ring_last_id % RESPONSE_SIZE] - 2.0 * RING_PERIOD_NS;
      if (op_back == OP_DONE)
        return;
      repeat (4) @(posedge ring_clk);
    end
    fail("the node refused every commit");
  endtask

  // Rewriting LANE with its own value probes the handshake, since the node
  // refuses the write until the commit has been copied and acknowledged.
  task automatic commit_wait(bit applied);
    logic [1:0] op_back;
    for (int attempt = 0; attempt < 400; attempt++) begin
      ring_write(REG_LANE, shadow_model[REG_LANE], op_back);
      if (op_back == OP_DONE) begin
        if (applied && commit_open)
          active_lane = commit_lane;
        if (applied)
          lane_open = 1'b1;
        commit_open = 1'b0;
        lanes_update();
        return;
      end
      repeat (2) @(posedge ring_clk);
    end
    fail("a commit was never applied");
  endtask

  // Before any frame has left the FFT there is no boundary to wait for, so
  // the commit must complete within a few probes even with no input.
  task automatic commit_wait_at_once();
    logic [1:0] op_back;
    for (int attempt = 0; attempt < 8; attempt++) begin
      ring_write(REG_LANE, shadow_model[REG_LANE], op_back);
      if (op_back == OP_DONE) begin
        active_lane = commit_lane;
        lane_open   = 1'b1;
        commit_open = 1'b0;
        lanes_update();
        return;
      end
    end
    fail("a commit before the first frame left the FFT was not applied at once");
  endtask

  // A commit that finds no frame boundary is applied 1,024 cycles after its
  // request reaches the core, which is after the node took the commit. The
  // acknowledgement then crosses to the ring and back, and the probe adds a
  // round of its own, so completion is allowed HANDSHAKE_NS beyond the wait.
  localparam int  COMMIT_WAIT_CYCLES = 1024;
  localparam real HANDSHAKE_NS       = 250.0;

  task automatic commit_wait_timed(bit no_boundary, string why);
    logic [1:0] op_back;
    real        wait_ns;
    real        seen_ns;

    wait_ns = COMMIT_WAIT_CYCLES * period_ns;
    while ($realtime < commit_taken_ns + wait_ns + 2.0 * HANDSHAKE_NS) begin
      ring_write(REG_LANE, shadow_model[REG_LANE], op_back);
      seen_ns = response_time[ring_last_id % RESPONSE_SIZE];
      if (op_back == OP_DONE) begin
        if (seen_ns > commit_taken_ns + wait_ns + HANDSHAKE_NS)
          fail($sformatf("%s: commit completed %0.0f ns after the node took it, limit %0.0f ns", why,
                         seen_ns - commit_taken_ns, wait_ns + HANDSHAKE_NS));
        if (no_boundary && seen_ns < commit_taken_ns + wait_ns)
          fail($sformatf("%s: commit completed %0.0f ns after the node took it, before the %0d-cycle wait",
                         why, seen_ns - commit_taken_ns, COMMIT_WAIT_CYCLES));
        note($sformatf("%s: commit completed %0.0f ns (%0.0f clk cycles) after the node took it", why,
                       seen_ns - commit_taken_ns, (seen_ns - commit_taken_ns) / period_ns));
        commit_open = 1'b0;
        return;
      end
    end
    fail($sformatf("%s: writes still refused %0.0f ns after the commit", why,
                   $realtime - commit_taken_ns));
  endtask

  task automatic read_status(output logic [15:0] value);
    ring_read(REG_STATUS, value);
  endtask

  // Status is renewed continually, so a change shows after a few ring cycles.
  task automatic poll_overflow(bit wanted, string why);
    logic [15:0] value;
    for (int attempt = 0; attempt < 60; attempt++) begin
      read_status(value);
      if (value[0] == wanted)
        return;
      repeat (4) @(posedge ring_clk);
    end
    fail($sformatf("STATUS overflow never read %0d (%s)", wanted, why));
  endtask

  task automatic status_check();
    logic [15:0] value;
    logic [15:0] gain;
    logic [15:0] slot_config;

    read_status(value);
    if (value[15:8] != status_expect)
      fail($sformatf("STATUS locked %02h, expected %02h", value[15:8], status_expect));
    if (value[0])
      fail("STATUS shows a FIFO overflow");
    for (int slot = 0; slot < SLOTS; slot++) begin
      ring_read(REG_GAIN + 8'(slot), gain);
      slot_config = shadow_model[REG_SLOT_CFG + slot];
      if (slot_config[15] && gain[11:0] == 12'h0)
        fail($sformatf("GAIN of enabled slot %0d reads 0", slot));
      if (slot_model_on && gain[11:0] != model_gain[slot])
        fail($sformatf("GAIN of slot %0d reads %0d at the end, expected %0d", slot, gain[11:0],
                       model_gain[slot]));
      if (slot_model_on && model_locked[slot] != status_expect[slot])
        fail($sformatf("slot model ends with lock flag %0d on slot %0d, the case with %0d",
                       model_locked[slot], slot, status_expect[slot]));
    end
    note($sformatf("STATUS %04h, locked %02h", value, value[15:8]));
  endtask

  // STATUS and every GAIN read against the slot model until the input ends
  task automatic status_poll();
    int          first;
    int          id;
    int          polls;
    logic [15:0] value;
    logic [7:0]  locked_seen;
    real         status_at;
    real         gain_at;

    polls = 0;
    while (feed_index < feed_end) begin
      first = ring_posted;
      ring_post(header(OP_READ, 6'd0, REG_STATUS), 16'($urandom), 1, id);
      for (int slot = 0; slot < SLOTS; slot++)
        ring_post(header(OP_READ, 6'd0, REG_GAIN + 8'(slot)), 16'($urandom), 1, id);
      ring_idle();

      value       = response_data[first % RESPONSE_SIZE];
      status_at   = response_time[first % RESPONSE_SIZE];
      locked_seen = value[15:8];
      if (value[0])
        fail("STATUS shows a FIFO overflow");
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (!slot_model_allows(slot, status_at, 1'b0, 12'(locked_seen[slot])))
          fail($sformatf("STATUS lock flag of slot %0d read %0d, not its state in the last %0.0f ns",
                         slot, locked_seen[slot], STATUS_WINDOW_NS));
        value   = response_data[(first + 1 + slot) % RESPONSE_SIZE];
        gain_at = response_time[(first + 1 + slot) % RESPONSE_SIZE];
        if (!slot_model_allows(slot, gain_at, 1'b1, value[11:0]))
          fail($sformatf("GAIN of slot %0d read %0d, not its gain in the last %0.0f ns", slot,
                         value[11:0], STATUS_WINDOW_NS));
      end
      polls++;
    end
    note($sformatf("%0d status polls against the slot model", polls));
  endtask

  task automatic overflow_clear_check();
    logic [15:0] value;
    read_status(value);
    if (value[0])
      fail("STATUS shows a FIFO overflow");
  endtask

  // Drain and count
  task automatic stream_finish();
    wait_feed_done();
    wait_cycles(600);
    stream_count_check();
  endtask

  task automatic watchdog_set(real cycles);
    watchdog_limit_ns = $realtime + cycles * period_ns + 50000.0;
  endtask

  // --------------------------------------------------------------------------
  // Frame boundary prediction
  // --------------------------------------------------------------------------

  // The engine schedule is replayed from the lane samples that the bench
  // drives, rst_n and the commits that the node takes. That gives every frame
  // boundary and the eight-cycle window in which its sweep leaves.
  //
  // A commit request reaches the core two to three edges after it rises, so
  // two cases stay open. A lane change whose request rises at most
  // REQUEST_UNSURE edges before a boundary may restart the engine there or at
  // the next boundary, and outputs in the window of the first are allowed but
  // not counted. A boundary at the end of a commit's wait, or a sample on the
  // lane within LATE_UNSURE edges of the restart that the wait causes, stops
  // the prediction until the next core reset. The summary counts both.
  localparam int WARM_FRAMES    = 2 * TAPS - 1;
  localparam int REQUEST_UNSURE = 4;
  localparam int LATE_UNSURE    = 6;
  localparam int WINDOW_SWEPT   = 0;
  localparam int WINDOW_UNSWEPT = 1;
  localparam int WINDOW_EITHER  = 2;

  typedef struct {
    longint boundary;
    int     frame;
    int     kind;
    longint last;
  } window_t;

  window_t    window_queue  [$];
  longint     boundary_edge [int];

  // Schedule
  bit         model_reset      = 1'b1;
  bit         model_lost       = 1'b0;
  bit         bus_sample       = 1'b0;
  longint     bus_ignore_until = 0;
  longint     bus_unsure_until = 0;
  longint     lane_fed_edge    [4] = '{-1, -1, -1, -1};
  int         fifo_level       = 0;
  int         popped           = 0;
  int         frames_started   = 0;
  longint     read_first       [4];
  int         read_count       = 0;
  longint     first_boundary   = -1;
  logic [1:0] model_lane       = 2'd0;
  bit         first_commit     = 1'b1;
  real        edge_ns          = 0.0;

  // Commits
  bit         commit_waiting   = 1'b0;
  bit         commit_either    = 1'b0;
  longint     commit_edge      = 0;
  logic [1:0] commit_lane_next = 2'd0;
  bit         request_high     = 1'b0;
  logic [1:0] request_lane     = 2'd0;

  // Results
  int         exact_count      = 0;
  int         window_count     = 0;
  int         unswept_count    = 0;
  int         unknown_outputs  = 0;
  int         unknown_windows  = 0;

  function automatic void model_clear(longint ignore_until);
    fifo_level       = 0;
    popped           = 0;
    frames_started   = 0;
    read_count       = 0;
    first_boundary   = -1;
    commit_waiting   = 1'b0;
    commit_either    = 1'b0;
    bus_sample       = 1'b0;
    bus_ignore_until = ignore_until;
    bus_unsure_until = 0;
  endfunction

  function automatic void model_give_up(string why);
    if (!model_lost)
      note($sformatf("boundaries not predicted until the next core reset: %s", why));
    model_lost = 1'b1;
  endfunction

  // A sample on the old or the new lane from this edge on would make the
  // exact restart edge matter.
  function automatic void restart_unsure(longint from, logic [1:0] lane, string why);
    if (lane_fed_edge[model_lane] >= from || lane_fed_edge[lane] >= from)
      model_give_up(why);
  endfunction

  function automatic void stream_boundaries_clear();
    boundary_edge.delete();
  endfunction

  // --------------------------------------------------------------------------
  // Commits against the schedule
  // --------------------------------------------------------------------------

  function automatic void commit_applied(logic [1:0] lane, bit late, longint at);
    if (!first_commit && (late || lane != model_lane)) begin
      if (lane_fed_edge[lane] >= at + RESTART_EDGES)
        model_give_up("samples on the new lane before the restart was seen");
      model_clear(at + RESTART_EDGES);
    end
    model_lane     = lane;
    first_commit   = 1'b0;
    commit_waiting = 1'b0;
  endfunction

  function automatic void commit_at_boundary(int index);
    longint at;

    at = window_queue[index].boundary;
    if (at <= commit_edge)
      return;
    if (at >= commit_edge + COMMIT_WAIT_CYCLES) begin
      model_give_up("a boundary at the end of the commit wait");
      return;
    end

    // Too close to the request to tell. The next boundary applies it for sure.
    if (at <= commit_edge + REQUEST_UNSURE && !commit_either) begin
      commit_either = 1'b1;
      if (commit_lane_next != model_lane)
        window_queue[index].kind = WINDOW_EITHER;
      return;
    end

    if (commit_lane_next != model_lane && !first_commit)
      window_queue[index].kind = WINDOW_UNSWEPT;
    commit_applied(commit_lane_next, 1'b0, at);
  endfunction

  // The node returned a commit with op 2. Its request rose one ring cycle
  // before the response, at the edge after the one that took the data word.
  function automatic void latency_commit(real request_ns, logic [1:0] lane);
    longint request_edge;

    request_edge = cycle - longint'($floor((edge_ns - request_ns) / period_ns + 1.0e-6));
    request_high = 1'b1;
    request_lane = lane;

    if (model_reset) begin
      commit_applied(lane, 1'b0, cycle);
      return;
    end

    // Applied at once before the first boundary
    if (first_boundary < 0 || first_boundary > request_edge) begin
      if (!first_commit && lane != model_lane)
        restart_unsure(request_edge, lane, "a restart at once with samples on the lane");
      commit_applied(lane, 1'b0, request_edge + REQUEST_UNSURE);
      return;
    end

    // Otherwise at the next boundary, which may have passed already
    commit_waiting   = 1'b1;
    commit_either    = 1'b0;
    commit_edge      = request_edge;
    commit_lane_next = lane;
    for (int index = 0; index < window_queue.size() && commit_waiting; index++)
      commit_at_boundary(index);
  endfunction

  // A write returned with op 2 shows that the request has fallen.
  function automatic void latency_request_low();
    request_high = 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Schedule, one edge at a time
  // --------------------------------------------------------------------------

  function automatic void latency_boundary(longint at, int frame);
    window_t window;

    if (first_boundary < 0)
      first_boundary = at;
    window.boundary = at;
    window.frame    = frame;
    window.kind     = (frame >= WARM_FRAMES) ? WINDOW_SWEPT : WINDOW_UNSWEPT;
    window.last     = at + NORTH_LATENCY + SLOTS - 1;
    window_queue.push_back(window);
    boundary_edge[frame] = at;
    if (commit_waiting)
      commit_at_boundary(window_queue.size() - 1);
  endfunction

  function automatic void latency_step();
    bit     entering;
    bit     room;
    int     frame;
    int     index;
    longint at;
    window_t window;

    at      = cycle;
    edge_ns = $realtime;

    // Windows that can take no more outputs
    while (window_queue.size() > 0 && window_queue[0].last < at - 1) begin
      window = window_queue.pop_front();
      if (window.kind == WINDOW_UNSWEPT && window.last == window.boundary + NORTH_LATENCY + SLOTS - 1)
        unswept_count++;
      else if (window.kind == WINDOW_EITHER)
        unknown_windows++;
    end

    // Core reset. Outputs are forced low from the third edge with rst_n low,
    // and a request still high is applied as the core leaves the reset.
    if (rst_n !== 1'b1) begin
      if (!model_reset) begin
        foreach (window_queue[index])
          if (window_queue[index].last > at + 1)
            window_queue[index].last = at + 1;
        model_clear(0);
        model_lost   = 1'b0;
        first_commit = 1'b1;
        if (request_high)
          commit_applied(request_lane, 1'b0, at);
      end
      model_reset = 1'b1;
      return;
    end
    model_reset = 1'b0;

    for (int lane = 0; lane < 4; lane++)
      if (fed_lanes[lane])
        lane_fed_edge[lane] = at;
    if (model_lost)
      return;

    // Commit applied after the wait, which restarts the engine
    if (commit_waiting && at == commit_edge + COMMIT_WAIT_CYCLES + LATE_UNSURE) begin
      if (commit_either)
        model_give_up("a commit that a boundary may have applied reached the end of its wait");
      restart_unsure(commit_edge + COMMIT_WAIT_CYCLES, commit_lane_next,
                     "samples on the lane at the end of a commit wait");
      commit_applied(commit_lane_next, 1'b1, at);
      bus_unsure_until = at + RESTART_EDGES;
    end

    // The sample on bus_in at the previous edge enters the FIFO unless it is full
    entering   = bus_sample;
    room       = fifo_level < FIFO_DEPTH;
    bus_sample = fed_lanes[model_lane] && at >= bus_ignore_until;
    if (fed_lanes[model_lane] && at < bus_unsure_until)
      model_give_up("a sample on the lane close to a restart after the commit wait");

    // Pops in order, sample j of frame f + 1 after branch 63 - j of frame f is read
    if (fifo_level > 0) begin
      frame = popped / FRAME_SAMPLES;
      index = popped % FRAME_SAMPLES;
      if (frame == 0 || (frames_started >= frame && read_first[(frame - 1) % 4] + index <= at)) begin
        popped++;
        fifo_level--;
        if (index == FRAME_SAMPLES - 1) begin
          read_first[frame % 4] = at + READ_AFTER_POP;
          if (frame > 0 && read_first[(frame - 1) % 4] + FRAME_READS > at + READ_AFTER_POP)
            read_first[frame % 4] = read_first[(frame - 1) % 4] + FRAME_READS;
          frames_started++;
        end
      end
    end
    if (entering && room)
      fifo_level++;

    // Read edges. Frame g leaves the FFT at a fixed read edge of frame g + 2.
    frame = read_count / FRAME_READS;
    index = read_count % FRAME_READS;
    if (frames_started > frame && read_first[frame % 4] + index == at) begin
      read_count++;
      if (index == BOUNDARY_READ && frame >= 2)
        latency_boundary(at, frame - 2);
    end
  endfunction

  // --------------------------------------------------------------------------
  // North outputs against the windows
  // --------------------------------------------------------------------------

  // An output seen at an edge was registered at the edge before.
  function automatic void latency_window(logic [25:0] word, longint at);
    longint  leave;
    bit      found;
    window_t window;

    if (model_lost) begin
      unknown_outputs++;
      return;
    end
    leave = at - 1;
    found = 1'b0;
    foreach (window_queue[index]) begin
      window = window_queue[index];
      if (leave >= window.boundary + NORTH_LATENCY && leave <= window.last) begin
        found = 1'b1;
        case (window.kind)
          WINDOW_SWEPT:   window_count++;
          WINDOW_UNSWEPT: fail($sformatf("output %s in the window of frame %0d, which is not swept",
                                         output_text(word), window.frame));
          default:        unknown_outputs++;
        endcase
      end
    end
    if (!found)
      fail($sformatf("output %s left %0d cycles after the last predicted boundary, in no sweep window",
                     output_text(word), (window_queue.size() > 0) ? leave - window_queue[$].boundary : -1));
  endfunction

  function automatic void latency_exact(int frame, int slot, longint at);
    if (model_lost)
      return;
    if (!boundary_edge.exists(frame))
      fail($sformatf("frame %0d slot %0d left with no boundary predicted for its frame", frame, slot));
    else if (at - 1 != boundary_edge[frame] + NORTH_LATENCY + slot)
      fail($sformatf("frame %0d slot %0d left %0d cycles after its predicted boundary, expected %0d",
                     frame, slot, at - 1 - boundary_edge[frame], NORTH_LATENCY + slot));
    else
      exact_count++;
  endfunction

  function automatic void latency_summary();
    string text;
    text = $sformatf("latency: %0d outputs at boundary + %0d + slot, %0d unswept frames checked; ",
                     exact_count, NORTH_LATENCY, unswept_count);
    note({text, $sformatf("%0d outputs in a swept window, %0d outputs and %0d windows not predicted",
                          window_count, unknown_outputs, unknown_windows)});
    if (output_total > 0 && window_count == 0)
      fail("no north output was checked against a predicted boundary");
  endfunction

  // --------------------------------------------------------------------------
  // Runs on one case from start to end
  // --------------------------------------------------------------------------

  task automatic run_case(string name, int pattern);
    real rate;

    load_case(name, 1'b1);
    watchdog_set(6.0 * input_count + 20000.0);
    power_on();
    post_writes(1'b0, 1'b1);
    commit_wait_at_once();
    slot_model_start();
    feed_start(pattern, input_count);
    status_poll();
    stream_finish();
    status_check();

    rate = 1000.0 * feed_total / (period_ns * (feed_last - feed_first + (pattern == FEED_FULL ? 2 : 1)));
    note($sformatf("%0d samples accepted at %0.1f MS/s", feed_total, rate));
    if (name == "workload8") begin
      $display("FIGURE input_msps %0.1f", rate);
      $display("FIGURE cycles %0d", cycle);
    end
  endtask

  // --------------------------------------------------------------------------
  // FIFO overflow
  // --------------------------------------------------------------------------

  // At the full rate a filled FIFO would stay full, so the input pauses
  // after the burst until the FIFO has drained.
  task automatic overflow_burst();
    feed_pattern = FEED_BURST;
    wait_cycles(160);
    feed_enable = 1'b0;
    wait_cycles(200);
    feed_pattern = FEED_FULL;
    feed_enable  = 1'b1;
  endtask

  // Thirty samples in a row right after a full-rate sample are 15 above the
  // engine's rate, the largest burst the front end may send.
  task automatic legal_burst();
    int first;
    while (!feed_phase)
      @(posedge clk);
    first        = feed_index;
    feed_pattern = FEED_BURST;
    while (feed_index < first + 30)
      @(posedge clk);
    feed_phase   = 1'b1;
    feed_pattern = FEED_FULL;
  endtask

  task automatic run_overflow();
    load_case("workload8", 1'b0);
    watchdog_set(200000.0);
    power_on();
    post_writes(1'b0, 1'b1);
    commit_wait_at_once();
    feed_start(FEED_FULL, input_count);
    wait_frames_fed(24);
    overflow_clear_check();

    // Largest legal burst
    legal_burst();
    wait_frames_fed(34);
    overflow_clear_check();

    // Burst far above the engine's rate
    north_mode   = NORTH_IGNORE;
    overflow_burst();
    poll_overflow(1'b1, "after a burst");
    repeat (30) @(posedge ring_clk);
    poll_overflow(1'b1, "sticky");

    // Clearing by commit
    commit_send(16'h0000);
    commit_wait(1'b1);
    repeat (30) @(posedge ring_clk);
    poll_overflow(1'b1, "commit with bit 0 clear");
    commit_send(16'h0001);
    commit_wait(1'b1);
    poll_overflow(1'b0, "commit with bit 0 set");
    repeat (30) @(posedge ring_clk);
    poll_overflow(1'b0, "full rate after the clear");

    // Clearing by core reset
    overflow_burst();
    poll_overflow(1'b1, "second burst");
    core_reset_begin();
    north_mode = NORTH_STREAM;
    commit_send(commit_value(1'b0));
    core_reset_end();
    poll_overflow(1'b0, "core reset");
    commit_wait(1'b1);
    feed_end = 40 * 32;
    stream_finish();
    overflow_clear_check();
  endtask

  // --------------------------------------------------------------------------
  // Core resets in traffic
  // --------------------------------------------------------------------------

  localparam int FRAME_CYCLES = 64;

  task automatic run_core_reset();
    load_case("workload8", 1'b0);
    watchdog_set(200000.0);
    power_on();
    post_writes(1'b0, 1'b1);
    commit_wait_at_once();
    feed_start(FEED_FULL, input_count);

    // After one commit, with the next commit sent while the core is held
    wait_frames_fed(40);
    stream_count_check();
    note("core reset after one commit");
    core_reset_begin();
    commit_send(commit_value(1'b0));
    core_reset_end();
    commit_wait(1'b1);

    // After two commits, at the start of a sweep
    commit_send(commit_value(1'b0));
    commit_wait(1'b1);
    wait_frames_fed(40);
    stream_count_check();
    note("core reset after two commits, at the start of a sweep");
    @(posedge out_valid);
    core_reset_begin();
    wait_cycles(4);
    core_reset_end();

    // Samples before the first commit
    wait_cycles(200);
    commit_send(commit_value(1'b0));
    commit_wait(1'b1);

    // With a commit in flight: the core is reset as the node takes the commit,
    // so the core can only apply it after the reset ends.
    wait_frames_fed(40);
    stream_count_check();
    note("core reset with a commit in flight");
    commit_in_flight_reset();
    commit_wait(1'b1);

    // Pulses of the minimum width, each with a commit pending through it
    wait_frames_fed(40);
    stream_count_check();
    core_reset_short(0.137);
    commit_wait(1'b1);
    wait_frames_fed(32);
    stream_count_check();
    core_reset_short(0.391);
    commit_wait(1'b1);

    // Pulses of the minimum width at eight points of the frame, eight cycles
    // apart, so that one of them starts in the first eight cycles of a sweep.
    // Each stream runs until every slot has given its first interpolants. The
    // commit goes out only after the reset has ended, since the bench would
    // otherwise open the lane as for a commit pending through the reset.
    for (int offset = 0; offset < FRAME_CYCLES; offset += 8) begin
      wait_frames_fed(2 * TAPS + 8);
      stream_count_check();
      core_reset_in_frame(offset);
      wait_cycles(8);
      commit_send(commit_value(1'b0));
      commit_wait(1'b1);
    end

    // Pulses of the minimum width that start zero to three edges after the
    // boundary of a swept frame, so that the reset cuts the sweep while its
    // slots are still being decided.
    for (int delay = 0; delay < 4; delay++) begin
      wait_frames_fed(2 * TAPS + 8);
      stream_count_check();
      core_reset_at_boundary(delay);
      wait_cycles(8);
      commit_send(commit_value(1'b0));
      commit_wait(1'b1);
    end

    feed_end = 48 * 32;
    stream_finish();
    overflow_clear_check();
  endtask

  // Core reset of the minimum width
  task automatic core_reset_pulse(real phase_ns);
    #(phase_ns);
    core_reset_hand = 1'b1;
    rst_n           = 1'b0;
    #(4.0 * period_ns);
    core_reset_restart();
    rst_n           = 1'b1;
    core_reset_hand = 1'b0;
  endtask

  // The pulse is four clk periods long and starts phase_ns after a rising
  // edge, inside the high phase. It starts as soon as the node has returned
  // a commit, which has by then raised its request, and ends long before the
  // acknowledgement could have come back to drop it. The commit is therefore
  // pending when the reset ends, and the lane opens at the third edge.
  task automatic core_reset_short(real phase_ns);
    int id;

    note($sformatf("core reset of four cycles, %0.3f ns after the edge, with a commit pending", phase_ns));
    ring_post(header(OP_WRITE, 6'd0, REG_COMMIT), commit_value(1'b0), 1, id);
    commit_lane = shadow_model[REG_LANE][1:0];
    commit_open = 1'b1;
    lanes_update();
    while (response_count <= id)
      @(posedge clk);
    if (header_op(response_header[id % RESPONSE_SIZE]) != OP_DONE)
      fail("commit before the short core reset was refused");
    core_reset_pulse(phase_ns);
  endtask

  // At the full rate a frame boundary comes every 64 cycles, and each sweep's
  // outputs follow their boundary by a fixed delay, so the pulse is placed
  // against the outputs of the last sweep seen.
  task automatic core_reset_in_frame(int offset);
    longint start;

    start = sweep_base + offset;
    while (start < cycle + 4)
      start += FRAME_CYCLES;
    note($sformatf("core reset of four cycles, %0d cycles after slot 0 of a sweep", offset));
    while (cycle < start)
      @(posedge clk);
    core_reset_pulse(0.137);
  endtask

  // The bench learns of a boundary only at its own edge, so the pulse is
  // placed one frame after a swept boundary, and the boundary it follows must
  // have been predicted there when the pulse starts.
  task automatic core_reset_at_boundary(int delay);
    int     frame;
    longint start;
    bit     found;

    do begin
      @(negedge clk);
      if (model_lost) begin
        fail("no boundary predicted to place a core reset against");
        return;
      end
    end while (window_queue.size() == 0 || window_queue[$].boundary != cycle
               || window_queue[$].kind != WINDOW_SWEPT);
    frame = window_queue[$].frame + 1;
    start = cycle + FRAME_CYCLES + delay;
    note($sformatf("core reset of four cycles from boundary + %0d of frame %0d", delay, frame));

    while (cycle < start - 1)
      @(negedge clk);
    @(posedge clk);
    #(0.137);
    found = 1'b0;
    foreach (window_queue[index])
      if (window_queue[index].frame == frame && window_queue[index].kind == WINDOW_SWEPT
          && window_queue[index].boundary == start - delay)
        found = 1'b1;
    if (!found)
      fail($sformatf("no swept boundary of frame %0d predicted at edge %0d", frame, start - delay));
    core_reset_pulse(0.0);
  endtask

  task automatic commit_in_flight_reset();
    int id;
    ring_post(header(OP_WRITE, 6'd0, REG_COMMIT), commit_value(1'b0), 1, id);
    commit_lane = shadow_model[REG_LANE][1:0];
    commit_open = 1'b1;
    lanes_update();
    while (ring_words.size() > 0)
      @(posedge ring_clk);
    @(posedge ring_clk);
    core_reset_begin();
    wait_cycles(40);
    core_reset_end();
    ring_wait(id);
    if (header_op(response_header[id % RESPONSE_SIZE]) != OP_DONE)
      fail("commit before the core reset was refused");
  endtask

  // --------------------------------------------------------------------------
  // Ring resets in traffic
  // --------------------------------------------------------------------------

  // The first word at the second edge after the release must be taken.
  task automatic ring_reset_check(string why);
    logic [15:0] value;
    note($sformatf("ring reset %s", why));
    ring_reset_pulse(4);
    ring_read(REG_SLOT_CFG, value);
    read_shadow_all();
  endtask

  // A packet must work after each cut, and the shadow must read back as the
  // model holds it.
  task automatic ring_packet_check(string why);
    logic [15:0] value;
    ring_expect_write(REG_AGC_TARGET, 16'h02c5, OP_DONE, why);
    ring_read(REG_AGC_TARGET, value);
    read_shadow_all();
  endtask

  // The packet cut by the release is a write that must not act, so
  // LOCK_THR must read its reset value afterwards.
  task automatic ring_reset_cut_at_end();
    note("ring reset ending between a header and its data word");
    script_idle(1'b0, 2);
    script_idle(1'b1, 4);
    script_step(1'b0, 1'b1, header(OP_WRITE, 6'd0, REG_LOCK_THR));
    script_step(1'b0, 1'b1, 16'h5a5a);
    script_idle(1'b0, 1);
    script_step(1'b0, 1'b1, header(OP_READ, 6'd0, REG_LOCK_THR));
    script_step(1'b0, 1'b1, 16'($urandom));
    script_idle(1'b0, 2);
    script_run(1, 0, 2, "reset ending inside a packet");
    ring_packet_check("after a reset ending inside a packet");
  endtask

  // A packet whose data word comes at the first edge of the reset is taken
  // whole. One whose header comes there loses its data word, and the header
  // returns alone.
  task automatic ring_reset_cut_at_start();
    note("ring reset starting right after a whole packet");
    ring_expect_write(REG_LOCK_THR, 16'h0c35, OP_DONE, "before the reset");
    script_idle(1'b0, 2);
    script_step(1'b0, 1'b1, header(OP_READ, 6'd0, REG_LOCK_THR));
    script_step(1'b1, 1'b1, 16'($urandom));
    script_idle(1'b1, 4);
    script_idle(1'b0, 2);
    script_run(1, 0, 0, "reset starting after a data word");
    ring_packet_check("after a reset starting after a data word");

    note("ring reset starting between a header and its data word");
    ring_expect_write(REG_LOCK_THR, 16'h0c35, OP_DONE, "before the reset");
    script_idle(1'b0, 2);
    script_step(1'b1, 1'b1, header(OP_WRITE, 6'd0, REG_LOCK_THR));
    script_step(1'b1, 1'b1, 16'h5a5a);
    script_idle(1'b1, 3);
    script_idle(1'b0, 1);
    script_step(1'b0, 1'b1, header(OP_READ, 6'd0, REG_LOCK_THR));
    script_step(1'b0, 1'b1, 16'($urandom));
    script_idle(1'b0, 2);
    script_run(1, 1, 1, "reset starting inside a packet");
    if (lone_last != header(OP_DONE, 6'd0, REG_LOCK_THR))
      fail($sformatf("header cut by the reset returned as %04h", lone_last));
    ring_packet_check("after a reset starting inside a packet");
  endtask

  task automatic run_ring_reset();
    load_case("workload8", 1'b0);
    watchdog_set(6.0 * input_count + 100000.0);
    power_on();
    post_writes(1'b0, 1'b1);
    commit_wait_at_once();
    feed_start(FEED_FULL, input_count);

    // After one commit and after two, outputs running on
    wait_frames_fed(32);
    ring_reset_check("after one commit");
    post_writes(1'b0, 1'b1);
    commit_wait(1'b1);
    commit_send(commit_value(1'b0));
    commit_wait(1'b1);
    ring_reset_check("after two commits");

    // Packets cut by the start and the end of a reset
    ring_reset_cut_at_end();
    ring_reset_cut_at_start();
    post_writes(1'b0, 1'b1);
    commit_wait(1'b1);

    // Pulses of the minimum width in ring traffic, at three offsets against
    // the packets and two phases against the clock
    for (int delay = 9; delay < 12; delay++) begin
      note($sformatf("ring reset of four cycles in traffic, %0d cycles in", delay));
      ring_reset_short(delay, (delay % 2 == 0) ? 2.3 : 4.1);
      read_shadow_all();
    end
    post_writes(1'b0, 1'b1);
    commit_wait(1'b1);

    feed_end = 72 * 32;
    stream_finish();
    overflow_clear_check();
  endtask

  // --------------------------------------------------------------------------
  // Commits against ring resets
  // --------------------------------------------------------------------------

  // The reset input first reads low delay cycles after the commit's data word,
  // or at that word's own edge with delay 0, where the word is still taken.
  task automatic commit_against_ring_reset(int delay);
    int first;

    ring_idle();
    first = response_count;
    script_idle(1'b0, 1);
    script_step(1'b0, 1'b1, header(OP_WRITE, 6'd0, REG_COMMIT));
    script_step(delay == 0, 1'b1, commit_value(1'b1));
    script_idle(1'b0, (delay > 1) ? delay - 1 : 0);
    script_idle(1'b1, (delay == 0) ? 3 : 4);
    script_idle(1'b0, 2);
    script_run(1, 0, 0, "commit against a ring reset");
    if (header_op(response_header[first % RESPONSE_SIZE]) != OP_DONE)
      fail("commit before the ring reset was refused");

    read_shadow_all();
    commit_wait(1'b0);
  endtask

  // Each trial runs the case from a core reset and commits the second
  // settings once, with a ring reset close behind. The commit is sent at a
  // different offset into the frame each time and the reset follows it at a
  // different delay, and since the two clocks share no period the reset meets
  // the frame boundary at a new phase in every trial.
  localparam int RESET_TRIALS = 6;

  task automatic run_commit_reset();
    int applied;

    load_case("commit", 1'b0);
    load_commit_files();
    watchdog_set(RESET_TRIALS * 2.4 * (range_last + 24) * 32 + 100000.0);
    power_on();
    post_writes(1'b0, 1'b1);
    commit_wait_at_once();
    north_mode = NORTH_RECORD;
    feed_start(FEED_FULL, commit_feed_end());

    applied = 0;
    for (int trial = 0; trial < RESET_TRIALS; trial++) begin
      if (trial > 0) begin
        core_reset_begin();
        restore_config();
        commit_send(commit_value(1'b0));
        core_reset_end();
        commit_wait(1'b1);
      end
      post_writes(1'b1, 1'b0);
      commit_trigger(11 * trial);
      note($sformatf("trial %0d: ring reset %0d cycles after a commit sent %0d cycles into the frame",
                     trial, trial, 11 * trial));
      commit_against_ring_reset(trial);
      stream_finish_record(1'b1);
      if (candidate_frame >= 0)
        applied++;
    end
    note($sformatf("%0d of %0d commits were applied, the others dropped by the reset", applied,
                   RESET_TRIALS));
  endtask

  // Candidates part a few frames after their boundary, so the feed stops
  // 24 frames after the last one.
  function automatic int commit_feed_end();
    return (32 * (range_last + 24) < input_count) ? 32 * (range_last + 24) : input_count;
  endfunction

  task automatic stream_finish_record(bit with_old);
    wait_feed_done();
    wait_cycles(600);
    check_candidates(with_old);
  endtask

  // Wait for the first output of the frame before the target boundary, then
  // hold off by delay cycles. With delay 0 the commit lands in mid-frame.
  task automatic commit_trigger(int delay);
    int target;
    target = range_first + (range_last - range_first) / 2;
    while (track_frame < target - 1) begin
      @(posedge clk);
      if (!track_ok) begin
        fail("outputs left the old settings before the commit");
        return;
      end
      if (feed_index >= feed_end) begin
        fail($sformatf("the case ended before frame %0d", target - 1));
        return;
      end
    end
    wait_cycles(delay);
  endtask

  // --------------------------------------------------------------------------
  // Register ring protocol and commits
  // --------------------------------------------------------------------------

  // A run of three or four valid words is one packet and dropped words, and
  // a lone word after an idle cycle is a header that returns alone. Only the
  // first write of LOCK_THR may act.
  task automatic ring_framing_check();
    logic [15:0] value;

    note("words past a packet's end and lone headers");
    ring_expect_write(REG_LOCK_THR, 16'h0c35, OP_DONE, "before the framing check");
    script_idle(1'b0, 1);
    script_step(1'b0, 1'b1, header(OP_WRITE, 6'd0, REG_LOCK_THR));
    script_step(1'b0, 1'b1, 16'h1234);
    script_step(1'b0, 1'b1, header(OP_WRITE, 6'd0, REG_LOCK_THR));
    script_idle(1'b0, 1);
    script_step(1'b0, 1'b1, header(OP_WRITE, 6'd0, REG_AGC_TARGET));
    script_step(1'b0, 1'b1, 16'h0155);
    script_step(1'b0, 1'b1, header(OP_WRITE, 6'd0, REG_LOCK_THR));
    script_step(1'b0, 1'b1, 16'h5678);
    script_idle(1'b0, 2);
    script_step(1'b0, 1'b1, header(OP_WRITE, 6'd0, REG_LOCK_THR));
    script_idle(1'b0, 1);
    script_step(1'b0, 1'b1, 16'h9abc);
    script_idle(1'b0, 1);
    script_step(1'b0, 1'b1, header(OP_READ, 6'd0, REG_LOCK_THR));
    script_step(1'b0, 1'b1, 16'($urandom));
    script_idle(1'b0, 2);
    script_run(3, 2, 3, "words past a packet's end and lone headers");
    if (lone_last != 16'h9abc)
      fail($sformatf("lone word 9abc returned as %04h", lone_last));

    ring_read(REG_LOCK_THR, value);
    if (value != 16'h1234)
      fail($sformatf("LOCK_THR reads %04h after the framing check, expected 1234", value));
    ring_packet_check("after words past a packet's end");
  endtask

  localparam logic [7:0] UNMAPPED [7] = '{8'h15, 8'h1e, 8'h29, 8'h3f, 8'h80, 8'hc0, 8'hff};
  localparam logic [5:0] HOPS     [4] = '{6'd1, 6'd2, 6'd17, 6'd63};

  task automatic run_ring();
    logic [15:0] value;
    logic [15:0] head_back;
    logic [15:0] data_back;
    logic [15:0] data;
    logic [7:0]  hop_address;
    logic [5:0]  hop;
    int          id;

    load_case("commit", 1'b0);
    load_commit_files();
    watchdog_set(12.0 * input_count + 100000.0);
    power_on();

    // Reset values, status, gains and unmapped addresses
    read_shadow_all();
    read_status(value);
    if (value[0])
      fail("STATUS shows an overflow after reset");
    for (int slot = 0; slot < SLOTS; slot++)
      ring_post(header(OP_READ, 6'd0, REG_GAIN + 8'(slot)), 16'($urandom), 1, id);
    for (int index = 0; index < 7; index++)
      ring_post(header(OP_READ, 6'd0, UNMAPPED[index]), 16'($urandom), 1, id);
    ring_idle();

    // Writes and read-back of every shadow register
    for (int address = 0; address < SHADOW_COUNT; address++)
      ring_post(header(OP_WRITE, 6'd0, 8'(address)), 16'($urandom), 1, id);
    read_shadow_all();
    for (int address = 0; address < SHADOW_COUNT; address++)
      ring_post(header(OP_WRITE, 6'd0, 8'(address)), ~shadow_model[address], 1, id);
    read_shadow_all();
    ring_expect_write(8'h15, 16'hffff, OP_DONE, "unmapped address");
    ring_read(8'h15, value);

    // Packets for other instances, and packets already done or refused
    for (int index = 0; index < 4; index++) begin
      hop         = HOPS[index];
      hop_address = 8'($urandom % SHADOW_COUNT);
      ring_xfer(header(OP_WRITE, hop, hop_address), 16'($urandom), head_back, data_back);
      ring_xfer(header(OP_READ, hop, hop_address), 16'($urandom), head_back, data_back);
      ring_xfer(header(OP_DONE, 6'($urandom), 8'($urandom)), 16'($urandom), head_back, data_back);
      ring_xfer(header(OP_BUSY, 6'($urandom), 8'($urandom)), 16'($urandom), head_back, data_back);
    end
    read_shadow_all();

    // Long gaps between packets
    ring_post(header(OP_WRITE, 6'd0, REG_LOCK_THR), 16'h1234, 5, id);
    ring_post(header(OP_READ, 6'd0, REG_LOCK_THR), 16'h0, 1, id);
    ring_post(header(OP_WRITE, 6'd2, REG_LOCK_THR), 16'h4321, 7, id);
    ring_post(header(OP_READ, 6'd0, REG_LOCK_THR), 16'h0, 2, id);
    ring_idle();

    // Words past the end of a packet, and headers with no data word
    ring_framing_check();

    // Writes to read-only registers
    ring_expect_write(REG_STATUS, 16'hffff, OP_DONE, "read-only register");
    ring_expect_write(REG_GAIN + 8'd3, 16'hffff, OP_DONE, "read-only register");

    // Restarts by commits copied at once, the last one pending through a
    // core reset
    restart_gain_check();
    reset_gain_check();

    // Back to the reset values, then the case's settings. No frame has left
    // the FFT, so the commit is copied at once, but the write right behind it
    // still meets the open handshake.
    for (int address = 0; address < SHADOW_COUNT; address++)
      ring_post(header(OP_WRITE, 6'd0, 8'(address)), shadow_reset(8'(address)), 1, id);
    post_writes(1'b0, 1'b0);
    ring_post(header(OP_WRITE, 6'd0, REG_COMMIT), commit_value(1'b0), 1, id);
    commit_lane = shadow_model[REG_LANE][1:0];
    commit_open = 1'b1;
    lanes_update();
    ring_post(header(OP_WRITE, 6'd0, REG_SLOT_CFG), 16'h0001 ^ shadow_model[REG_SLOT_CFG], 1, id);
    ring_wait(id);
    if (header_op(response_header[id % RESPONSE_SIZE]) != OP_BUSY)
      fail("write right after a commit was taken");
    commit_wait_at_once();
    ring_read(REG_COMMIT, value);
    read_shadow_all();

    // Traffic
    north_mode = NORTH_RECORD;
    stream_restart();
    feed_start(FEED_FULL, commit_feed_end());

    // With the input paused the engine stops between frames, so a commit of
    // unchanged settings stays open until the input resumes. Writes are
    // refused meanwhile, packets for other instances pass and reads go on.
    // The input resumes well inside the 1,024-cycle wait, since a commit that
    // runs out of it restarts the engine.
    wait_frames_fed(40);
    feed_enable = 1'b0;
    wait_cycles(300);
    commit_send(commit_value(1'b0));
    data = shadow_model[REG_SLOT_CFG] ^ 16'h0001;
    ring_expect_write(REG_SLOT_CFG, data, OP_BUSY, "input paused");
    ring_expect_write(REG_COMMIT, commit_value(1'b0), OP_BUSY, "input paused");
    ring_expect_write(8'h15, 16'h0000, OP_BUSY, "unmapped address, input paused");
    ring_xfer(header(OP_WRITE, 6'd1, REG_SLOT_CFG), data, head_back, data_back);
    ring_expect_write(REG_LANE, 16'h0003 ^ shadow_model[REG_LANE], OP_BUSY, "input paused");
    ring_read(REG_SLOT_CFG, value);
    if ($realtime > commit_taken_ns + 0.8 * COMMIT_WAIT_CYCLES * period_ns)
      fail("the input stayed paused too long for a commit at a boundary");
    feed_enable = 1'b1;
    commit_wait(1'b1);

    // A commit landing in mid-frame; the write right after it must be refused.
    post_writes(1'b1, 1'b0);
    commit_trigger(0);
    ring_post(header(OP_WRITE, 6'd0, REG_COMMIT), commit_value(1'b1), 1, id);
    commit_lane = shadow_model[REG_LANE][1:0];
    commit_open = 1'b1;
    lanes_update();
    ring_post(header(OP_WRITE, 6'd0, REG_LANE), shadow_model[REG_LANE], 1, id);
    ring_wait(id);
    if (header_op(response_header[(id - 1) % RESPONSE_SIZE]) != OP_DONE)
      fail("mid-frame commit was refused");
    if (header_op(response_header[id % RESPONSE_SIZE]) != OP_BUSY)
      fail("write right after a commit was taken");
    commit_wait(1'b1);
    stream_finish_record(1'b0);

    // A commit aimed at the sweep, from the start of the case again. Sent 22
    // cycles after a sweep's first output, the request reaches the core about
    // a frame after that sweep began, while the next sweep runs.
    core_reset_begin();
    restore_config();
    commit_send(commit_value(1'b0));
    core_reset_end();
    commit_wait(1'b1);
    post_writes(1'b1, 1'b0);
    commit_trigger(22);
    commit_send(commit_value(1'b1));
    commit_wait(1'b1);
    stream_finish_record(1'b0);
  endtask

  // Each round commits new slot settings and initial gain before any input.
  // A slot whose enable or bin changed restarts and reads back the new
  // initial gain, while the others keep theirs. The last round returns every
  // slot to its reset settings and gain, as after a core reset.
  localparam logic [11:0] ROUND_GAIN [4] = '{12'h9a5, 12'h163, 12'hfff, 12'h400};

  task automatic restart_gain_check();
    logic [15:0] slot_config [SLOTS];
    logic [11:0] gain_expect [SLOTS];
    logic [15:0] gain_reset;
    logic [15:0] value;
    logic [15:0] previous;
    int          id;

    gain_reset = shadow_reset(REG_AGC_GAIN0);
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_config[slot] = 16'h0000;
      gain_expect[slot] = gain_reset[11:0];
    end

    for (int round = 0; round < 4; round++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        previous = slot_config[slot];
        case (round)
          0: slot_config[slot] = {1'b1, 2'b00, 5'(20 + slot), 2'b00, 6'(11 * slot + 5)};
          1: if (slot % 2 == 0)
               slot_config[slot][5:0] = slot_config[slot][5:0] + 6'd32;
             else
               slot_config[slot][12:8] = slot_config[slot][12:8] + 5'd1;
          2: if (slot % 2 == 1)
               slot_config[slot][15] = 1'b0;
          default:
            slot_config[slot] = 16'h0000;
        endcase
        if (slot_config[slot][15] != previous[15] || slot_config[slot][5:0] != previous[5:0])
          gain_expect[slot] = ROUND_GAIN[round];
        ring_post(header(OP_WRITE, 6'd0, REG_SLOT_CFG + 8'(slot)), slot_config[slot], 1, id);
      end
      ring_post(header(OP_WRITE, 6'd0, REG_AGC_GAIN0), 16'(ROUND_GAIN[round]), 1, id);
      ring_idle();
      commit_send(16'h0000);
      commit_wait_at_once();

      // Status renews within six ring cycles and then crosses
      repeat (20) @(posedge ring_clk);
      for (int slot = 0; slot < SLOTS; slot++) begin
        ring_read(REG_GAIN + 8'(slot), value);
        if (value[11:0] != gain_expect[slot])
          fail($sformatf("GAIN of slot %0d reads %03h after commit round %0d, expected %03h", slot,
                         value[11:0], round, gain_expect[slot]));
      end
    end
  endtask

  // A commit pending through a core reset is applied right after it, against
  // the cleared active settings. Every slot that it enables or gives a bin
  // restarts with the new initial gain, and the others keep the reset value.
  localparam logic [11:0] PENDING_GAIN = 12'h5e1;

  task automatic reset_gain_check();
    logic [15:0] slot_config [SLOTS];
    logic [15:0] gain_reset;
    logic [11:0] gain_expect;
    logic [15:0] value;
    int          id;

    gain_reset = shadow_reset(REG_AGC_GAIN0);
    for (int slot = 0; slot < SLOTS; slot++) begin
      case (slot % 4)
        0:       slot_config[slot] = {1'b1, 2'b00, 5'(7 + slot), 8'h00};
        1:       slot_config[slot] = {1'b0, 2'b00, 5'(7 + slot), 2'b00, 6'(9 * slot)};
        2:       slot_config[slot] = {1'b0, 2'b00, 5'(7 + slot), 8'h00};
        default: slot_config[slot] = {1'b1, 2'b00, 5'(7 + slot), 2'b00, 6'(5 * slot)};
      endcase
      ring_post(header(OP_WRITE, 6'd0, REG_SLOT_CFG + 8'(slot)), slot_config[slot], 1, id);
    end
    ring_post(header(OP_WRITE, 6'd0, REG_AGC_GAIN0), 16'(PENDING_GAIN), 1, id);
    ring_idle();
    core_reset_short(0.213);
    commit_wait(1'b1);

    repeat (20) @(posedge ring_clk);
    for (int slot = 0; slot < SLOTS; slot++) begin
      gain_expect = (slot_config[slot][15] || slot_config[slot][5:0] != 6'd0)
                    ? PENDING_GAIN : gain_reset[11:0];
      ring_read(REG_GAIN + 8'(slot), value);
      if (value[11:0] != gain_expect)
        fail($sformatf("GAIN of slot %0d reads %03h after a reset with a commit pending, expected %03h",
                       slot, value[11:0], gain_expect));
    end
  endtask

  // --------------------------------------------------------------------------
  // Engine restarts
  // --------------------------------------------------------------------------

  // Commit one register change and wait for the restart it causes. A new
  // lane stays idle until the commit is seen to complete, since its first
  // sample after the restart is sample 0 of the new stream. The old lane
  // then carries junk, which no output may show. Old outputs must end at a
  // whole frame, and the case starts again from sample 0.
  task automatic restart_commit(logic [7:0] address, logic [15:0] value, string why);
    bit         no_boundary;
    int         outputs_before;
    logic [1:0] new_lane;

    note(why);
    no_boundary = feed_index >= feed_end || !feed_enable;
    new_lane    = (address == REG_LANE) ? value[1:0] : active_lane;
    lane_idle   = 4'b0001 << new_lane;
    ring_expect_write(address, value, OP_DONE, why);

    outputs_before = output_total;
    ring_expect_write(REG_COMMIT, commit_value(1'b0), OP_DONE, why);
    commit_taken_ns = response_time[ring_last_id % RESPONSE_SIZE] - 2.0 * RING_PERIOD_NS;
    commit_wait_timed(no_boundary, why);
    if (no_boundary && output_total != outputs_before)
      fail($sformatf("%s: %0d outputs while the commit waited on an idle lane", why,
                     output_total - outputs_before));
    frame_end_check(why);

    stream_restart();
    feed_index   = 0;
    feed_phase   = 1'b0;
    active_lane  = new_lane;
    sample_lanes = 4'b0001 << new_lane;
    lane_idle    = 4'b0000;
  endtask

  task automatic feed_frames(int frames);
    feed_start(FEED_FULL, 32 * frames);
    wait_feed_done();
    wait_cycles(400);
    stream_count_check();
  endtask

  // The case's own lane is B, and A is another lane. Slot 7 is disabled in
  // the case, so a new bin for it changes no output.
  task automatic run_lane();
    logic [1:0] lane_a;
    logic [1:0] lane_b;

    load_case("commit", 1'b0);
    watchdog_set(60000.0);
    lane_b = shadow_lane_after(1'b0, config_count - 1);
    lane_a = lane_b ^ 2'd2;
    for (int index = 0; index < config_count; index++)
      if (config_mem[index][23:16] == REG_SLOT_CFG + 8'd7 && config_mem[index][15])
        fail("the case enables slot 7");
    power_on();

    // Case on lane A
    post_writes(1'b0, 1'b0);
    ring_expect_write(REG_LANE, 16'(lane_a), OP_DONE, "lane A");
    lane_idle = 4'b0001 << lane_b;
    commit_send(commit_value(1'b0));
    commit_wait_at_once();
    feed_frames(36);

    // Idle lane: a lane change, then slot settings alone
    restart_commit(REG_LANE, 16'(lane_b), "lane change with the old lane idle");
    feed_frames(36);
    restart_commit(REG_SLOT_CFG + 8'd7, 16'h0015, "slot settings alone with the lane idle");

    // Lane change while the old lane carries the case
    feed_start(FEED_FULL, input_count);
    wait_frames_fed(40);
    stream_count_check();
    restart_commit(REG_LANE, 16'(lane_a), "lane change in traffic");
    feed_frames(36);
  endtask

  // --------------------------------------------------------------------------
  // Resets with the clock gates closed
  // --------------------------------------------------------------------------

  task automatic run_gates();
    load_case("workload8", 1'b0);
    watchdog_set(200000.0);
    power_on();
    post_writes(1'b0, 1'b1);
    commit_wait_at_once();
    feed_start(FEED_FULL, input_count);

    // Core reset with the engine and back end idle
    wait_frames_fed(32);
    feed_enable = 1'b0;
    wait_cycles(300);
    stream_count_check();
    note("core reset with the input paused");
    lane_garbage = 1'b0;
    core_reset_begin();
    wait_cycles(6);
    core_reset_end();
    wait_cycles(100);
    lane_garbage = 1'b1;
    commit_send(commit_value(1'b0));
    commit_wait_at_once();
    feed_enable = 1'b1;

    // Ring reset long after the last shadow write
    wait_frames_fed(40);
    ring_reset_check("with no shadow writes");
    post_writes(1'b0, 1'b1);
    commit_wait(1'b1);

    feed_end = 72 * 32;
    stream_finish();
    overflow_clear_check();
  endtask

  // --------------------------------------------------------------------------
  // Test selection
  // --------------------------------------------------------------------------

  initial begin : main
    string test_name;

    shadow_clear();
    bus_seen[0] = '0;
    bus_seen[1] = '0;
    for (int stage = 0; stage < 2; stage++) begin
      ring_stage_valid[stage]  = 1'b0;
      ring_stage_header[stage] = 1'b0;
      ring_stage_word[stage]   = '0;
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    note($sformatf("test %s, clk period %0.3f ns", test_name, period_ns));

    case (test_name)
      "workload":     run_case("workload8", FEED_FULL);
      "raster6":      run_case("raster6", FEED_RASTER6);
      "impulse":      run_case("impulse", FEED_FULL);
      "same_bin":     run_case("same_bin", FEED_FULL);
      "overflow":     run_overflow();
      "core_reset":   run_core_reset();
      "ring_reset":   run_ring_reset();
      "ring":         run_ring();
      "gates":        run_gates();
      "lane":         run_lane();
      "commit_reset": run_commit_reset();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    if (output_total == 0)
      fail("no north output was seen");
    latency_summary();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
