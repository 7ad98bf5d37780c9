--- a/tb/chn_tb.sv
+++ b/tb/chn_tb.sv
@@ -1208,6 +1208,20 @@
     core_reset_req = 1'b0;
   endtask
 
+  // A second sequence in one run starts from both domains reset as at
+  // power-on. The ring is drained first so that no packet is cut, and the
+  // ring reset holds for four ring_clk edges, as at power-up.
+  task automatic power_on_again();
+    ring_idle();
+    feed_enable    = 1'b0;
+    ring_reset_req = 1'b1;
+    core_reset_begin();
+    wait (ring_rst_n === 1'b0);
+    north_mode    = NORTH_STREAM;
+    slot_model_on = 1'b0;
+    power_on();
+  endtask
+
   task automatic ring_reset_pulse(int length);
     ring_idle();
     @(posedge ring_clk);
@@ -3200,6 +3214,674 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Commit pending flag
+  // --------------------------------------------------------------------------
+
+  // Each STATUS read and each write of these runs is an observation of the
+  // node's pending state after one ring_clk edge: a read's bit 1 after the
+  // edge that takes its data word, a write's op after the edge that takes its
+  // header. Ring edges are counted from the first rising edge of ring_clk.
+  typedef struct {
+    longint      ring_edge;
+    bit          is_read;
+    bit          pending;
+    logic [15:0] value;
+  } pending_seen_t;
+
+  pending_seen_t pending_seen [$];
+
+  longint pending_commit_edge   = 0;
+  longint pending_request_cycle = 0;
+  longint pending_hold_until    = 0;
+  longint pending_clear_by      = 0;
+  int     pending_probe_address = 0;
+  int     pending_episodes      = 0;
+  int     pending_reads         = 0;
+  int     pending_writes        = 0;
+
+  // STATUS holds its last snapshot through a core reset and for a while
+  // after it, so lock flags read then are not held to the slot model.
+  real core_low_ns  = -1.0;
+  real core_high_ns = -1.0;
+
+  always @(negedge rst_n) core_low_ns = $realtime;
+  always @(posedge rst_n) core_high_ns = $realtime;
+
+  function automatic bit status_settled(real at);
+    return core_low_ns < 0.0
+           || (core_high_ns > core_low_ns && at > core_high_ns + STATUS_WINDOW_NS + 63.0 * period_ns);
+  endfunction
+
+  function automatic longint ring_edge_at(real at);
+    return longint'($floor((at - RING_OFFSET_NS) / RING_PERIOD_NS + 0.5));
+  endfunction
+
+  function automatic real ring_edge_time(longint ring_edge);
+    return RING_OFFSET_NS + RING_PERIOD_NS * real'(ring_edge);
+  endfunction
+
+  function automatic longint ring_edge_after(real at);
+    return longint'($floor((at - RING_OFFSET_NS) / RING_PERIOD_NS + 1.0e-6)) + 1;
+  endfunction
+
+  // Rising edge count of clk is cycle, the first edge coming at 0.5 ns
+  function automatic real core_edge_time(longint at);
+    return 0.5 + real'(at - 1) * period_ns;
+  endfunction
+
+  function automatic longint core_edge_before(real at);
+    return longint'($floor((at - 0.5) / period_ns + 1.0e-6)) + 1;
+  endfunction
+
+  // Both edge counts against the clocks, once per run
+  task automatic pending_clocks_check();
+    @(posedge clk);
+    #(0.1);
+    if ($realtime - core_edge_time(cycle) > 0.11 || $realtime - core_edge_time(cycle) < 0.09)
+      fail($sformatf("clk edge %0d counted at %0.3f ns, seen at %0.3f ns", cycle, core_edge_time(cycle),
+                     $realtime - 0.1));
+    @(posedge ring_clk);
+    if ($realtime - ring_edge_time(ring_edge_at($realtime)) > 0.001
+        || ring_edge_time(ring_edge_at($realtime)) - $realtime > 0.001
+        || ring_edge_after($realtime) != ring_edge_at($realtime) + 1)
+      fail($sformatf("ring_clk edge at %0.3f ns counted as %0d", $realtime, ring_edge_at($realtime)));
+  endtask
+
+  function automatic string pending_edge_text(longint ring_edge);
+    if (ring_edge < 0)
+      return "none";
+    return $sformatf("W%s%0d", (ring_edge >= pending_commit_edge) ? "+" : "-",
+                     (ring_edge >= pending_commit_edge) ? ring_edge - pending_commit_edge
+                                                        : pending_commit_edge - ring_edge);
+  endfunction
+
+  // A returned packet of the run, by its place in the response list
+  function automatic void pending_take(int index, bit is_read, string why);
+    pending_seen_t seen;
+    logic [15:0]   head;
+    real           at;
+
+    head           = response_header[index % RESPONSE_SIZE];
+    at             = response_time[index % RESPONSE_SIZE];
+    seen.is_read   = is_read;
+    seen.value     = response_data[index % RESPONSE_SIZE];
+    seen.ring_edge = ring_edge_at(at) - (is_read ? 2 : 3);
+
+    if (is_read) begin
+      pending_reads++;
+      seen.pending = seen.value[1];
+      if (head != header(OP_DONE, 6'd0, REG_STATUS))
+        fail($sformatf("%s: STATUS read returned header %04h", why, head));
+      if (seen.value[7:2] != 6'h00)
+        fail($sformatf("%s: STATUS reads %04h, bits 7:2 must read 0", why, seen.value));
+      if (seen.value[0])
+        fail($sformatf("%s: STATUS shows a FIFO overflow", why));
+      for (int slot = 0; slot < SLOTS && status_settled(at); slot++)
+        if (!slot_model_allows(slot, at, 1'b0, 12'(seen.value[8 + slot])))
+          fail($sformatf("%s: STATUS lock flag of slot %0d read %0d, not its state in the last %0.0f ns",
+                         why, slot, seen.value[8 + slot], STATUS_WINDOW_NS));
+    end else begin
+      pending_writes++;
+      seen.pending = header_op(head) == OP_BUSY;
+      if (header_op(head) != OP_DONE && header_op(head) != OP_BUSY)
+        fail($sformatf("%s: write returned header %04h", why, head));
+    end
+    pending_seen.push_back(seen);
+  endfunction
+
+  // A STATUS read after read_gap idle cycles, then a shadow register written
+  // with the value it holds
+  task automatic pending_probe_post(output int read_id, input int read_gap = 1);
+    int         write_id;
+    logic [7:0] address;
+    address               = 8'(pending_probe_address);
+    pending_probe_address = (pending_probe_address + 1) % SHADOW_COUNT;
+    ring_post(header(OP_READ, 6'd0, REG_STATUS), 16'($urandom), read_gap, read_id);
+    ring_post(header(OP_WRITE, 6'd0, address), shadow_model[address], 1, write_id);
+  endtask
+
+  // Probes go out in pairs, the next pair posted before the last one is
+  // back, until a read shows bit 1 clear and the write after it is taken.
+  // A COMMIT or a pair posted just before is taken first.
+  task automatic pending_poll(int rounds, bit until_clear, string why, int commit_id = -1,
+                              int first_id = -1);
+    int  read_id;
+    int  next_id;
+    bit  clear;
+
+    clear   = 1'b0;
+    read_id = first_id;
+    if (read_id < 0)
+      pending_probe_post(read_id);
+    if (commit_id >= 0) begin
+      ring_wait(commit_id);
+      pending_take(commit_id, 1'b0, why);
+      if (pending_seen[$].pending)
+        fail($sformatf("%s: COMMIT refused with no commit pending", why));
+      pending_commit_edge   = pending_seen[$].ring_edge + 1;
+      pending_request_cycle = core_edge_before(ring_edge_time(pending_commit_edge + 1));
+    end
+    for (int round = 0; round < rounds && !(until_clear && clear); round++) begin
+      pending_probe_post(next_id);
+      ring_wait(read_id + 1);
+      pending_take(read_id, 1'b1, why);
+      pending_take(read_id + 1, 1'b0, why);
+      clear   = !pending_seen[$ - 1].pending && !pending_seen[$].pending;
+      read_id = next_id;
+    end
+    ring_wait(read_id + 1);
+    pending_take(read_id, 1'b1, why);
+    pending_take(read_id + 1, 1'b0, why);
+    if (until_clear && !clear)
+      fail($sformatf("%s: a commit still pending after %0d probes", why, rounds));
+  endtask
+
+  // The COMMIT and the first probes go out back to back, so that the read
+  // is the packet right after the COMMIT write.
+  task automatic pending_commit_send(logic [15:0] value, int rounds, bit until_clear, string why,
+                                     int read_gap = 1);
+    int commit_id;
+    int read_id;
+
+    pending_seen.delete();
+    ring_post(header(OP_WRITE, 6'd0, REG_COMMIT), value, 1, commit_id);
+    pending_probe_post(read_id, read_gap);
+    commit_lane = shadow_model[REG_LANE][1:0];
+    commit_open = 1'b1;
+    lanes_update();
+    pending_poll(rounds, until_clear, why, commit_id, read_id);
+    if (pending_seen[1].ring_edge < pending_commit_edge + 6 && !pending_seen[1].pending)
+      fail($sformatf("%s: STATUS read in the packet after the COMMIT shows no commit pending", why));
+  endtask
+
+  // A commit applied no earlier than clk edge early holds the flag through
+  // the third ring_clk edge after the first one that follows early, as it
+  // does through W + 5 when applied at once, and through W + 5 in any case.
+  // Applied no later than clk edge late, its acknowledgement is seen within
+  // three ring_clk edges, and the flag clears within three more.
+  function automatic void pending_bounds(longint early, longint late);
+    pending_hold_until = ring_edge_after(core_edge_time(early)) + 4;
+    if (pending_hold_until < pending_commit_edge + 6)
+      pending_hold_until = pending_commit_edge + 6;
+    pending_clear_by = ring_edge_after(core_edge_time(late) + period_ns) + 6;
+  endfunction
+
+  // The applying boundary comes after the request has crossed, and the
+  // bench cannot tell whether a boundary up to REQUEST_UNSURE edges after
+  // the request is the one.
+  function automatic longint boundary_from(longint from);
+    longint found;
+    found = -1;
+    foreach (boundary_edge[frame])
+      if (boundary_edge[frame] >= from && (found < 0 || boundary_edge[frame] < found))
+        found = boundary_edge[frame];
+    return found;
+  endfunction
+
+  function automatic void pending_bounds_boundary(string why);
+    longint early;
+    longint late;
+    early = boundary_from(pending_request_cycle + 2);
+    late  = boundary_from(pending_request_cycle + REQUEST_UNSURE + 1);
+    if (model_lost || early < 0 || late < 0) begin
+      fail($sformatf("%s: no boundary predicted after the commit", why));
+      early = pending_request_cycle + 2;
+      late  = pending_request_cycle + 3 + COMMIT_WAIT_CYCLES;
+    end
+    pending_bounds(early, late);
+  endfunction
+
+  // Observations against the bounds. Once the state reads clear it stays
+  // clear, and each one after the COMMIT up to the hold bound must show it
+  // pending.
+  function automatic void pending_judge(string why);
+    longint last_set;
+    longint first_clear;
+    string  what;
+
+    last_set    = -1;
+    first_clear = -1;
+    for (int index = 0; index < pending_seen.size(); index++) begin
+      what = $sformatf("%s at %s", pending_seen[index].is_read ? "STATUS read" : "write",
+                       pending_edge_text(pending_seen[index].ring_edge));
+      if (index > 0 && pending_seen[index].ring_edge <= pending_seen[index - 1].ring_edge)
+        fail($sformatf("%s: %s out of order", why, what));
+      if (pending_seen[index].ring_edge <= pending_commit_edge && pending_seen[index].pending)
+        fail($sformatf("%s: %s shows a commit pending before the COMMIT", why, what));
+      else if (pending_seen[index].ring_edge > pending_commit_edge
+               && pending_seen[index].ring_edge < pending_hold_until && !pending_seen[index].pending)
+        fail($sformatf("%s: %s shows no commit pending, which must hold until %s", why, what,
+                       pending_edge_text(pending_hold_until)));
+      else if (pending_seen[index].ring_edge >= pending_clear_by && pending_seen[index].pending)
+        fail($sformatf("%s: %s shows a commit pending, which must clear by %s", why, what,
+                       pending_edge_text(pending_clear_by)));
+      else if (pending_seen[index].ring_edge > pending_commit_edge && pending_seen[index].pending
+               && first_clear >= 0)
+        fail($sformatf("%s: %s shows a commit pending after it read clear at %s", why, what,
+                       pending_edge_text(first_clear)));
+
+      if (pending_seen[index].ring_edge > pending_commit_edge) begin
+        if (pending_seen[index].pending)
+          last_set = pending_seen[index].ring_edge;
+        else if (first_clear < 0)
+          first_clear = pending_seen[index].ring_edge;
+      end
+    end
+    if (first_clear < 0)
+      fail($sformatf("%s: the flag never read clear", why));
+    pending_episodes++;
+    note($sformatf("%s: pending seen to %s, clear from %s; bounds %s and %s, %0d observations", why,
+                   pending_edge_text(last_set), pending_edge_text(first_clear),
+                   pending_edge_text(pending_hold_until), pending_edge_text(pending_clear_by),
+                   pending_seen.size()));
+  endfunction
+
+  // With no commit pending every read shows bit 1 clear and every write is taken
+  function automatic void pending_quiet(string why);
+    foreach (pending_seen[index])
+      if (pending_seen[index].pending)
+        fail($sformatf("%s: %s at ring edge %0d shows a commit pending with none sent", why,
+                       pending_seen[index].is_read ? "STATUS read" : "write", pending_seen[index].ring_edge));
+    note($sformatf("%s: %0d observations, none pending", why, pending_seen.size()));
+  endfunction
+
+  // The commit is seen complete, as commit_wait records it
+  task automatic pending_done(bit applied);
+    if (applied) begin
+      active_lane = commit_lane;
+      lane_open   = 1'b1;
+    end
+    commit_open = 1'b0;
+    lanes_update();
+  endtask
+
+  // Reads of the other registers after each case. The gains are left out
+  // where the slot model may have taken outputs that left after a core reset
+  // began.
+  task automatic pending_others_check(string why, bit with_gain = 1'b1);
+    int          first;
+    int          id;
+    logic [15:0] value;
+
+    read_shadow_all();
+    ring_read(REG_COMMIT, value);
+    if (!with_gain)
+      return;
+    repeat (20) @(posedge ring_clk);
+    first = ring_posted;
+    for (int slot = 0; slot < SLOTS; slot++)
+      ring_post(header(OP_READ, 6'd0, REG_GAIN + 8'(slot)), 16'($urandom), 1, id);
+    ring_idle();
+    for (int slot = 0; slot < SLOTS; slot++) begin
+      value = response_data[(first + slot) % RESPONSE_SIZE];
+      if (!slot_model_allows(slot, response_time[(first + slot) % RESPONSE_SIZE], 1'b1, value[11:0]))
+        fail($sformatf("%s: GAIN of slot %0d read %03h, not its gain in the last %0.0f ns", why, slot,
+                       value[11:0], STATUS_WINDOW_NS));
+    end
+  endtask
+
+  // The core domain leaves reset at the second rising edge of clk with rst_n
+  // high, which falls inside the ring cycle after the edge that takes the
+  // read's header, so the data word is taken at the first ring_clk edge
+  // after the release. A commit pending through the reset is applied at the
+  // third edge, which is returned. A probe pair follows the read.
+  task automatic pending_release_read(string why, output longint apply_cycle, output int pair_id);
+    int     read_id;
+    longint header_edge;
+
+    ring_idle();
+    @(posedge ring_clk);
+    ring_post(header(OP_READ, 6'd0, REG_STATUS), 16'($urandom), 1, read_id);
+    pending_probe_post(pair_id);
+    @(posedge ring_clk);
+    header_edge = ring_edge_at($realtime);
+    #(1.0);
+    core_reset_end();
+    @(negedge clk);
+    repeat (3) @(posedge clk);
+    #(0.1);
+    apply_cycle = cycle;
+    if (rst_n !== 1'b1 || core_edge_time(apply_cycle - 1) < ring_edge_time(header_edge)
+        || ring_edge_after(core_edge_time(apply_cycle)) != header_edge + 1)
+      fail($sformatf("%s: the core left reset outside the ring cycle of the read", why));
+    ring_wait(read_id);
+    pending_take(read_id, 1'b1, why);
+    if (pending_seen[$].ring_edge != header_edge + 1)
+      fail($sformatf("%s: read taken at ring edge %0d, not %0d, the first after the release", why,
+                     pending_seen[$].ring_edge, header_edge + 1));
+  endtask
+
+  // Commits while lane samples flow and frames pass, each sent a different
+  // number of clk cycles after a boundary
+  task automatic pending_in_traffic(int trials, string why);
+    string name;
+    for (int trial = 0; trial < trials; trial++) begin
+      name = $sformatf("%s, commit %0d", why, trial);
+      do begin
+        @(negedge clk);
+        if (model_lost) begin
+          fail("no boundary predicted to place a commit against");
+          return;
+        end
+      end while (window_queue.size() == 0 || window_queue[$].boundary != cycle);
+      wait_cycles(13 * trial);
+      pending_commit_send(commit_value(1'b0), 40, 1'b1, name);
+      pending_bounds_boundary(name);
+      pending_judge(name);
+      pending_done(1'b1);
+      pending_others_check(name);
+    end
+  endtask
+
+  // The reset input first reads low at the edge that takes the data word of
+  // a STATUS read, the packet after the COMMIT, so that read is still taken.
+  // The first packet after the reset starts at the second edge with
+  // ring_rst_n high.
+  task automatic pending_ring_reset(string why);
+    int first;
+    int count;
+
+    note(why);
+    ring_idle();
+    pending_seen.delete();
+    first = response_count;
+    script_idle(1'b0, 1);
+    script_step(1'b0, 1'b1, header(OP_WRITE, 6'd0, REG_COMMIT));
+    script_step(1'b0, 1'b1, commit_value(1'b0));
+    script_idle(1'b0, 1);
+    script_step(1'b0, 1'b1, header(OP_READ, 6'd0, REG_STATUS));
+    script_step(1'b1, 1'b1, 16'($urandom));
+    script_idle(1'b1, 3);
+    script_idle(1'b0, 1);
+    for (int probe = 0; probe < 4; probe++) begin
+      script_step(1'b0, 1'b1, header(OP_READ, 6'd0, REG_STATUS));
+      script_step(1'b0, 1'b1, 16'($urandom));
+      script_idle(1'b0, 1);
+      script_step(1'b0, 1'b1, header(OP_WRITE, 6'd0, 8'(probe)));
+      script_step(1'b0, 1'b1, shadow_reset(8'(probe)));
+      script_idle(1'b0, 1);
+    end
+    script_idle(1'b0, 1);
+    count = 10;
+    script_run(count, 0, 0, why);
+
+    pending_take(first, 1'b0, why);
+    if (pending_seen[0].pending)
+      fail($sformatf("%s: COMMIT refused with no commit pending", why));
+    pending_commit_edge = pending_seen[0].ring_edge + 1;
+    for (int index = 1; index < count; index++)
+      pending_take(first + index, index == 1 || index % 2 == 0, why);
+    if (pending_seen[1].ring_edge != pending_commit_edge + 3 || pending_seen[2].ring_edge != pending_commit_edge + 9)
+      fail($sformatf("%s: STATUS reads taken at %s and %s, expected W+3 and W+9", why,
+                     pending_edge_text(pending_seen[1].ring_edge), pending_edge_text(pending_seen[2].ring_edge)));
+    if (!pending_seen[1].pending)
+      fail($sformatf("%s: STATUS read in the packet after the COMMIT shows no commit pending", why));
+    if (pending_seen[2].pending)
+      fail($sformatf("%s: first STATUS read after the ring reset shows a commit pending", why));
+    pending_hold_until = pending_commit_edge + 6;
+    pending_clear_by   = pending_commit_edge + 8;
+    pending_judge(why);
+    pending_done(1'b0);
+    read_shadow_all();
+  endtask
+
+  // Core reset with no commit: probes during the reset and a read at its end
+  task automatic pending_core_quiet(string why);
+    longint apply_cycle;
+    int     pair_id;
+
+    note(why);
+    pending_seen.delete();
+    core_reset_begin();
+    pending_poll(3, 1'b0, why);
+    pending_release_read(why, apply_cycle, pair_id);
+    pending_poll(2, 1'b0, why, -1, pair_id);
+    pending_quiet(why);
+  endtask
+
+  // A commit sent while the core is held is applied at the third edge with
+  // rst_n high, and the flag holds through the reset.
+  task automatic pending_core_held(string why);
+    longint apply_cycle;
+    int     pair_id;
+
+    note(why);
+    core_reset_begin();
+    pending_commit_send(commit_value(1'b0), 3, 1'b0, why);
+    pending_release_read(why, apply_cycle, pair_id);
+    if (!pending_seen[$].pending)
+      fail($sformatf("%s: STATUS read in the first ring_clk cycle after the core reset shows no commit pending",
+                     why));
+    pending_poll(40, 1'b1, why, -1, pair_id);
+    pending_bounds(apply_cycle, apply_cycle);
+    pending_judge(why);
+    pending_done(1'b1);
+    pending_others_check(why);
+  endtask
+
+  // A commit that the core may have acknowledged when the core reset starts
+  // delay clk edges after its boundary. If the node has not yet dropped the
+  // request, the commit is applied again after the reset. The COMMIT goes
+  // out at a boundary, so that the next one applies it, and the input stops
+  // with the reset, so the lane stays quiet whether or not the commit is
+  // applied again.
+  task automatic pending_core_in_flight(int delay, string why);
+    longint boundary;
+    longint reset_cycle;
+    longint release_cycle;
+
+    note(why);
+    do begin
+      @(negedge clk);
+      if (model_lost) begin
+        fail("no boundary predicted to place a commit against");
+        return;
+      end
+    end while (window_queue.size() == 0 || window_queue[$].boundary != cycle);
+
+    boundary              = -1;
+    pending_request_cycle = -1;
+    fork
+      pending_commit_send(commit_value(1'b0), 40, 1'b1, why);
+      begin
+        while (boundary < 0) begin
+          @(negedge clk);
+          if (pending_request_cycle >= 0)
+            boundary = boundary_from(pending_request_cycle + 2);
+        end
+        if (cycle > boundary + 1)
+          fail($sformatf("%s: boundary at clk edge %0d seen only at edge %0d", why, boundary, cycle));
+        while (cycle < boundary + delay)
+          @(negedge clk);
+        feed_enable = 1'b0;
+        reset_cycle = cycle;
+        core_reset_begin();
+        wait_cycles(24);
+        core_reset_end();
+        @(negedge clk);
+        release_cycle = cycle;
+      end
+    join
+
+    // The commit is applied no later than the edge after the release, once
+    // more if its request was still high.
+    pending_bounds(boundary, release_cycle + 3);
+    pending_judge(why);
+    pending_done(1'b0);
+    note($sformatf("%s: rst_n low from %s to %s", why,
+                   pending_edge_text(ring_edge_after(core_edge_time(reset_cycle))),
+                   pending_edge_text(ring_edge_after(core_edge_time(release_cycle)))));
+  endtask
+
+  // A commit applied at once with no input passes the same ring_clk edges,
+  // counted from W, every time, since the core's part of each half of the
+  // handshake takes less than one ring_clk cycle. The observations of all
+  // such commits are therefore held together: at each edge the reads' bit 1
+  // and the writes' refusals must agree, and the state must fall once.
+  typedef struct {
+    int offset;
+    bit is_read;
+    bit pending;
+  } pending_offset_t;
+
+  pending_offset_t pending_once_seen [$];
+
+  function automatic void pending_once_keep();
+    pending_offset_t seen;
+    foreach (pending_seen[index]) begin
+      seen.offset  = int'(pending_seen[index].ring_edge - pending_commit_edge);
+      seen.is_read = pending_seen[index].is_read;
+      seen.pending = pending_seen[index].pending;
+      if (seen.offset > 0)
+        pending_once_seen.push_back(seen);
+    end
+  endfunction
+
+  function automatic void pending_once_judge(string why);
+    bit    read_state  [int];
+    bit    write_state [int];
+    int    last_set;
+    int    first_clear;
+    string text;
+
+    foreach (pending_once_seen[index]) begin
+      if (pending_once_seen[index].is_read)
+        read_state[pending_once_seen[index].offset] = pending_once_seen[index].pending;
+      else
+        write_state[pending_once_seen[index].offset] = pending_once_seen[index].pending;
+    end
+
+    last_set    = 0;
+    first_clear = 1 << 20;
+    text        = "";
+    foreach (pending_once_seen[index]) begin
+      if (pending_once_seen[index].is_read && read_state[pending_once_seen[index].offset]
+          != pending_once_seen[index].pending)
+        fail($sformatf("%s: STATUS reads at W+%0d differ between commits", why,
+                       pending_once_seen[index].offset));
+      if (!pending_once_seen[index].is_read && write_state[pending_once_seen[index].offset]
+          != pending_once_seen[index].pending)
+        fail($sformatf("%s: writes at W+%0d differ between commits", why, pending_once_seen[index].offset));
+      if (pending_once_seen[index].pending && pending_once_seen[index].offset > last_set)
+        last_set = pending_once_seen[index].offset;
+      if (!pending_once_seen[index].pending && pending_once_seen[index].offset < first_clear)
+        first_clear = pending_once_seen[index].offset;
+    end
+    foreach (read_state[offset])
+      if (write_state.exists(offset) && write_state[offset] != read_state[offset])
+        fail($sformatf("%s: STATUS bit 1 reads %0d at W+%0d, where a write is %s", why, read_state[offset],
+                       offset, write_state[offset] ? "refused" : "taken"));
+    if (last_set >= first_clear)
+      fail($sformatf("%s: pending at W+%0d, yet clear at W+%0d", why, last_set, first_clear));
+    for (int offset = 1; offset <= 12; offset++)
+      text = {text, $sformatf(" %0d:%s%s", offset, read_state.exists(offset) ? (read_state[offset] ? "1" : "0") : "-",
+                              write_state.exists(offset) ? (write_state[offset] ? "1" : "0") : "-")};
+    note($sformatf("%s: read and write states by edge after W:%s", why, text));
+  endfunction
+
+  // First commit after a core reset, applied at once
+  task automatic pending_at_once(string why, bit with_gain = 1'b1, int read_gap = 1);
+    pending_commit_send(commit_value(1'b0), 40, 1'b1, why, read_gap);
+    pending_bounds(pending_request_cycle + 5, pending_request_cycle + 8);
+    pending_judge(why);
+    pending_once_keep();
+    pending_done(1'b1);
+    pending_others_check(why, with_gain);
+  endtask
+
+  // Commits at once, the first read after the COMMIT taken one edge later
+  // each time, and the write after it too
+  task automatic pending_once_series(string why);
+    for (int read_gap = 1; read_gap <= 8; read_gap++) begin
+      pending_commit_send(commit_value(1'b0), 40, 1'b1, why, read_gap);
+      pending_bounds(pending_request_cycle + 5, pending_request_cycle + 8);
+      pending_judge($sformatf("%s, read %0d edges after W", why, read_gap + 2));
+      pending_once_keep();
+      pending_done(1'b1);
+    end
+    pending_once_judge(why);
+  endtask
+
+  // The lane idle, no boundary comes and the commit waits 1,024 cycles from
+  // its request's arrival. The engine restarts and the case begins again.
+  task automatic pending_idle_wait(string why);
+    int outputs_before;
+
+    note(why);
+    feed_end = feed_index;
+    wait_cycles(600);
+    stream_count_check();
+    outputs_before = output_total;
+    pending_commit_send(commit_value(1'b0), 60, 1'b1, why);
+    pending_bounds(pending_request_cycle + 2 + COMMIT_WAIT_CYCLES,
+                   pending_request_cycle + 3 + COMMIT_WAIT_CYCLES + 3);
+    pending_judge(why);
+    if (output_total != outputs_before)
+      fail($sformatf("%s: %0d outputs while the commit waited on an idle lane", why,
+                     output_total - outputs_before));
+    frame_end_check(why);
+    pending_done(1'b1);
+    stream_restart();
+    feed_index = 0;
+    feed_phase = 1'b0;
+    pending_others_check(why);
+  endtask
+
+  localparam int PENDING_DELAYS [4] = '{2, 12, 22, 32};
+
+  task automatic run_pending();
+    load_case("workload8", 1'b0);
+    watchdog_set(200000.0);
+    power_on();
+    pending_clocks_check();
+
+    // First commit after the power-on reset, with no input
+    post_writes(1'b0, 1'b0);
+    pending_at_once("first commit after power-on");
+    pending_once_series("commits at once");
+    slot_model_start();
+
+    // Commits in traffic, then across a ring reset
+    feed_start(FEED_FULL, input_count);
+    wait_frames_fed(24);
+    pending_in_traffic(5, "in traffic");
+    pending_ring_reset("ring reset with a commit pending");
+    shadow_write_active();
+    pending_in_traffic(1, "first commit after a ring reset");
+    stream_count_check();
+
+    // Core resets with no commit, then with one held through the reset
+    pending_core_quiet("core reset with no commit pending");
+    pending_at_once("first commit after a core reset", 1'b1, 2);
+    wait_frames_fed(40);
+    stream_count_check();
+    pending_core_held("core reset with a commit sent during it");
+    wait_frames_fed(40);
+    stream_count_check();
+
+    // Core resets as the acknowledgement may be crossing
+    foreach (PENDING_DELAYS[index]) begin
+      pending_core_in_flight(PENDING_DELAYS[index],
+                             $sformatf("core reset %0d cycles after the applying boundary", PENDING_DELAYS[index]));
+      pending_at_once("first commit after a core reset with the input stopped", 1'b0, 1 + index);
+      feed_start(FEED_FULL, input_count);
+      wait_frames_fed(40);
+      stream_count_check();
+    end
+
+    // Idle lane
+    pending_once_judge("every commit at once");
+    pending_idle_wait("commit on an idle lane");
+    feed_start(FEED_FULL, FRAME_SAMPLES * 30);
+    wait_feed_done();
+    wait_cycles(600);
+    stream_count_check();
+    overflow_clear_check();
+    note($sformatf("pending flag: %0d commits judged, %0d STATUS reads and %0d writes observed",
+                   pending_episodes, pending_reads, pending_writes));
+  endtask
+
+  // --------------------------------------------------------------------------
   // Test selection
   // --------------------------------------------------------------------------
 
@@ -3237,9 +3919,22 @@
       "lane":         run_lane();
       "commit_reset": run_commit_reset();
       "step":         run_step();
+      "pending":      run_pending();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
 
+    // The pending flag's sequence follows a test that passed when +pending is
+    // given, so that the bench stays within twelve runs.
+    if ($test$plusargs("pending")) begin
+      if (error_count == 0) begin
+        note("pending flag sequence from a second power-on");
+        power_on_again();
+        run_pending();
+      end else begin
+        note("pending flag sequence not run, since the test failed");
+      end
+    end
+
     if (output_total == 0)
       fail("no north output was seen");
     latency_summary();
--- a/design.json
+++ b/design.json
@@ -56,7 +56,7 @@
       "+test=gates",
       "+test=lane",
       "+test=commit_reset",
-      "+test=step"
+      "+test=step +pending"
     ]
   },
   "spec": "doc/specification.rst",
