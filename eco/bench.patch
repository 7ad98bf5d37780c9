--- a/tb/chn_tb.sv
+++ b/tb/chn_tb.sv
@@ -144,6 +144,10 @@
   int         range_last    = 0;
   string      case_dir      = "";
 
+  logic [15:0]      case_image     [SHADOW_COUNT];
+  logic [15:0]      case_image2    [SHADOW_COUNT];
+  logic [SLOTS-1:0] step_only_mask = '0;
+
   // Every word of file_mem carries a bit above the widest item, which
   // $readmemh clears on each line it loads. The line count then holds even
   // where an item is all ones. Files with an end line drop it from the count.
@@ -209,12 +213,14 @@
     if (with_status && load_lines({case_dir, "status.hex"}, 8, 1'b0, 2) > 0)
       status_expect = file_mem[0][7:0];
 
+    case_image_build(1'b0);
     note($sformatf("case %s: %0d register writes, %0d samples (%0d frames), %0d outputs",
                    name, config_count, input_count, input_count / 32, expect_count));
   endtask
 
   task automatic load_commit_files();
     config2_count = load_config({case_dir, "config2.hex"}, 1'b1);
+    case_image_build(1'b1);
     if (load_lines({case_dir, "range.hex"}, 16, 1'b0, 3) < 2)
       fail("range.hex needs a first and a last boundary");
     range_first = int'(file_mem[0][15:0]);
@@ -222,8 +228,40 @@
     if (range_last < range_first || range_last > 999)
       fail($sformatf("range.hex holds %0d to %0d", range_first, range_last));
     note($sformatf("commit candidates: boundaries ending frames %0d to %0d", range_first, range_last));
+    if (step_only_mask != '0)
+      note($sformatf("slots %b change their step alone, which restarts them", step_only_mask));
   endtask
 
+  // Shadow images after config.hex and after config2.hex as well. A slot that
+  // stays enabled on its bin and changes its step is restarted by the second
+  // commit, and the lists of the commit case leave it running.
+  function automatic void case_image_build(bit second);
+    logic [23:0] line;
+    logic [15:0] config_first;
+    logic [15:0] config_second;
+
+    for (int address = 0; address < SHADOW_COUNT; address++)
+      case_image[address] = shadow_reset(8'(address));
+    for (int index = 0; index < config_count; index++) begin
+      line = config_mem[index];
+      if (is_shadow(line[23:16]))
+        case_image[line[23:16]] = line[15:0];
+    end
+    case_image2 = case_image;
+    for (int index = 0; index < config2_count && second; index++) begin
+      line = config2_mem[index];
+      if (is_shadow(line[23:16]))
+        case_image2[line[23:16]] = line[15:0];
+    end
+
+    for (int slot = 0; slot < SLOTS; slot++) begin
+      config_first  = case_image[REG_SLOT_CFG + slot];
+      config_second = case_image2[REG_SLOT_CFG + slot];
+      step_only_mask[slot] = config_first[15] && config_second[15] && config_first[5:0] == config_second[5:0]
+                             && case_image2[REG_SLOT_STEP + slot] != case_image[REG_SLOT_STEP + slot];
+    end
+  endfunction
+
   // --------------------------------------------------------------------------
   // Row bus stimulus
   // --------------------------------------------------------------------------
@@ -368,10 +406,35 @@
 
   logic [25:0] record_mem   [EXPECT_SIZE];
   longint      record_cycle [EXPECT_SIZE];
+  int          record_frame [EXPECT_SIZE];
+  int          record_slot  [EXPECT_SIZE];
   int          record_count = 0;
   int          track_index  = 0;
   bit          track_ok     = 1'b1;
   int          track_frame  = -1;
+  int          place_frame  = -1;
+  int          place_slot   = -1;
+
+  // Restarted slots
+  logic [15:0]      active_model  [SHADOW_COUNT];
+  logic [15:0]      commit_image  [SHADOW_COUNT];
+  logic [SLOTS-1:0] commit_mask   = '0;
+  int               commit_frame  = -2;
+  int               restart_frame [SLOTS];
+  logic [11:0]      restart_gain  [SLOTS];
+  int               free_after    [SLOTS];
+  int               fresh_start   [SLOTS];
+  bit               fresh_enabled [SLOTS];
+  logic [15:0]      fresh_step    [SLOTS];
+  logic [4:0]       fresh_chan    [SLOTS];
+  int               fresh_count   [SLOTS];
+  int               fresh_last    [SLOTS];
+  logic [25:0]      fresh_word    [SLOTS];
+  int               twin_slot     [SLOTS];
+  bit               fresh_failed  [SLOTS];
+  bit               status_failed [SLOTS];
+  int               fresh_total   = 0;
+  int               twin_total    = 0;
 
   function automatic string output_text(logic [25:0] word);
     return $sformatf("chan %0d strobe %0d i %0d q %0d", word[25:21], word[20],
@@ -397,6 +460,11 @@
     latency_window(word, at);
     case (north_mode)
       NORTH_STREAM: begin
+        if (place_frame >= 0 && fresh_start[place_slot] >= 0) begin
+          fresh_output(place_slot, place_frame, word);
+          return;
+        end
+        stream_skip();
         if (stream_index >= expect_count) begin
           fail($sformatf("output %0d beyond the %0d expected: %s", stream_index, expect_count,
                          output_text(word)));
@@ -418,6 +486,8 @@
         end else begin
           record_mem[record_count]   = word;
           record_cycle[record_count] = at;
+          record_frame[record_count] = place_frame;
+          record_slot[record_count]  = place_slot;
           record_count++;
         end
         if (track_ok && track_index < expect_count && word == expect_output(expect_mem[track_index])) begin
@@ -472,6 +542,7 @@
     track_ok     = 1'b1;
     track_frame  = -1;
     stream_boundaries_clear();
+    restart_clear();
   endfunction
 
   // Outputs of frames up to three before the last whole input frame must be out.
@@ -492,6 +563,7 @@
 
   function automatic void stream_count_check();
     int due;
+    stream_skip();
     due = outputs_due(feed_index / 32, 1'b0);
     if (stream_index < due)
       fail($sformatf("%0d outputs arrived, %0d were due after %0d frames", stream_index, due,
@@ -509,34 +581,103 @@
                      expect_frame(expect_mem[stream_index]), expect_slot(expect_mem[stream_index])));
   endfunction
 
-  // Recorded outputs against a list
-  function automatic bit record_matches(bit from_other);
+  // Recorded outputs against a list. The lists of the commit case keep a slot
+  // running when its step alone changes, so for a list of a boundary that
+  // slot's outputs after the boundary are left out of the comparison and held
+  // to the rules of a restart instead. With timing set, the outputs compared
+  // are also checked against their sweeps and boundaries.
+  string walk_reason = "";
+
+  function automatic bit step_only_skip(bit from_other, int index, int boundary);
+    logic [47:0] entry;
+    entry = from_other ? other_mem[index] : expect_mem[index];
+    return boundary >= 0 && step_only_mask[expect_slot(entry)] && int'(expect_frame(entry)) > boundary;
+  endfunction
+
+  function automatic bit record_walk(bit from_other, int boundary, bit timing);
     int          due;
     int          count;
+    int          expect_index;
     int          frame;
+    int          slot;
+    int          wanted;
+    int          fresh_count [SLOTS];
     longint      base;
+    string       rule;
+    logic [15:0] step;
     logic [47:0] entry;
 
-    count = from_other ? other_count : expect_count;
-    due   = outputs_due(feed_index / 32, from_other);
-    if (record_count < due || record_count > count)
-      return 1'b0;
+    count        = from_other ? other_count : expect_count;
+    due          = outputs_due(feed_index / 32, from_other);
+    expect_index = 0;
+    frame        = -1;
+    base         = 0;
+    walk_reason  = "";
+    foreach (fresh_count[index])
+      fresh_count[index] = 0;
+
     for (int index = 0; index < record_count; index++) begin
-      entry = from_other ? other_mem[index] : expect_mem[index];
-      if (record_mem[index] != expect_output(entry))
+      slot = record_slot[index];
+      if (boundary >= 0 && slot >= 0 && step_only_mask[slot] && record_frame[index] > boundary) begin
+        rule = fresh_rule(boundary, fresh_count[slot], record_frame[index], record_mem[index][20],
+                          case_image2[REG_SLOT_STEP + slot]);
+        if (rule == "" && record_mem[index][25:21] != case_image2[REG_SLOT_CFG + slot][12:8])
+          rule = $sformatf("channel %0d in frame %0d", record_mem[index][25:21], record_frame[index]);
+        if (rule != "") begin
+          walk_reason = $sformatf("slot %0d: %s", slot, rule);
+          return 1'b0;
+        end
+        fresh_count[slot]++;
+        continue;
+      end
+
+      while (expect_index < count && step_only_skip(from_other, expect_index, boundary))
+        expect_index++;
+      if (expect_index >= count) begin
+        walk_reason = $sformatf("%0d outputs beyond the list", record_count - index);
         return 1'b0;
-    end
+      end
+      entry = from_other ? other_mem[expect_index] : expect_mem[expect_index];
+      if (record_mem[index] != expect_output(entry)) begin
+        walk_reason = $sformatf("frame %0d slot %0d gave %s, expected %s", expect_frame(entry),
+                                expect_slot(entry), output_text(record_mem[index]),
+                                output_text(expect_output(entry)));
+        return 1'b0;
+      end
+      expect_index++;
 
-    frame = -1;
-    base  = 0;
-    for (int index = 0; index < record_count; index++) begin
-      entry = from_other ? other_mem[index] : expect_mem[index];
+      if (!timing)
+        continue;
       if (int'(expect_frame(entry)) != frame) begin
         frame = int'(expect_frame(entry));
         base  = record_cycle[index] - longint'(expect_slot(entry));
       end else if (record_cycle[index] - longint'(expect_slot(entry)) != base) begin
         fail($sformatf("frame %0d slot %0d left off its sweep", frame, expect_slot(entry)));
       end
+      latency_exact(int'(expect_frame(entry)), int'(expect_slot(entry)), record_cycle[index]);
+    end
+
+    while (expect_index < count && step_only_skip(from_other, expect_index, boundary))
+      expect_index++;
+    if (expect_index < due) begin
+      walk_reason = $sformatf("%0d outputs missing", due - expect_index);
+      return 1'b0;
+    end
+
+    // Interpolants that the fill and the cleared phase fix, once their frames are due
+    for (slot = 0; slot < SLOTS && boundary >= 0; slot++) begin
+      if (!step_only_mask[slot])
+        continue;
+      step   = case_image2[REG_SLOT_STEP + slot];
+      wanted = 0;
+      for (int after = 4; after < 4 + fresh_fixed(step); after++)
+        if (boundary + after <= feed_index / 32 - 4)
+          wanted++;
+      if (fresh_count[slot] < wanted) begin
+        walk_reason = $sformatf("slot %0d gave %0d outputs after its restart, expected %0d by now",
+                                slot, fresh_count[slot], wanted);
+        return 1'b0;
+      end
     end
     return 1'b1;
   endfunction
@@ -547,38 +688,45 @@
   int candidate_frame = -1;
 
   task automatic check_candidates(bit with_old);
-    int          match_count;
-    string       names;
-    logic [47:0] entry;
+    int    match_count;
+    string names;
+    string reasons [$];
 
     match_count     = 0;
     names           = "";
     candidate_frame = -1;
-    if (with_old && record_matches(1'b0)) begin
-      match_count++;
-      names = " old settings";
+    if (with_old) begin
+      if (record_walk(1'b0, -1, 1'b0)) begin
+        match_count++;
+        names = " old settings";
+      end else begin
+        reasons.push_back($sformatf("old settings: %s", walk_reason));
+      end
     end
     for (int frame = range_first; frame <= range_last; frame++) begin
       other_count = load_expect($sformatf("%sexpect_g%03d.hex", case_dir, frame), 1'b1);
-      if (record_matches(1'b1)) begin
+      if (record_walk(1'b1, frame, 1'b0)) begin
         match_count++;
         names           = {names, $sformatf(" boundary %0d", frame)};
         candidate_frame = frame;
+      end else begin
+        reasons.push_back($sformatf("boundary %0d: %s", frame, walk_reason));
       end
     end
-    if (match_count == 0)
+    if (match_count == 0) begin
+      foreach (reasons[index])
+        note(reasons[index]);
       fail($sformatf("%0d outputs after %0d frames match no allowed outcome", record_count,
                      feed_index / 32));
-    else
+    end else begin
       note($sformatf("%0d outputs match:%s", record_count, names));
+    end
 
     // Output times against the boundaries, by the frames of the last match
     if (candidate_frame >= 0)
       other_count = load_expect($sformatf("%sexpect_g%03d.hex", case_dir, candidate_frame), 1'b1);
-    for (int index = 0; index < record_count && match_count > 0; index++) begin
-      entry = (candidate_frame >= 0) ? other_mem[index] : expect_mem[index];
-      latency_exact(int'(expect_frame(entry)), int'(expect_slot(entry)), record_cycle[index]);
-    end
+    if (match_count > 0)
+      void'(record_walk(candidate_frame >= 0, candidate_frame, 1'b1));
   endtask
 
   // --------------------------------------------------------------------------
@@ -620,24 +768,31 @@
     slot_history[slot].push_back(state);
   endfunction
 
-  // Restarted slots take the initial gain of the commit, the others keep
-  // the one loaded by the core reset.
-  function automatic void slot_model_start();
-    logic [15:0] slot_config;
+  // A restart clears the slot and loads the initial gain. The commits and
+  // resets that the bench sees keep this state even while nothing replays
+  // the outputs.
+  function automatic void slot_model_restart(int slot, logic [11:0] gain);
+    status_failed[slot] = 1'b0;
+    model_gain[slot]    = gain;
+    model_average[slot] = 0;
+    model_mid_i[slot]   = '0;
+    model_mid_q[slot]   = '0;
+    model_locked[slot]  = 1'b0;
+    slot_model_record(slot);
+  endfunction
+
+  function automatic void slot_model_reset();
     logic [15:0] gain_reset;
+    gain_reset = shadow_reset(REG_AGC_GAIN0);
+    for (int slot = 0; slot < SLOTS; slot++)
+      slot_model_restart(slot, gain_reset[11:0]);
+  endfunction
 
-    gain_reset     = shadow_reset(REG_AGC_GAIN0);
+  function automatic void slot_model_start();
     model_shift    = shadow_model[REG_LOOP][13:10];
     model_target   = shadow_model[REG_AGC_TARGET][9:0];
     model_lock_thr = shadow_model[REG_LOCK_THR];
     for (int slot = 0; slot < SLOTS; slot++) begin
-      slot_config         = shadow_model[REG_SLOT_CFG + slot];
-      model_gain[slot]    = (slot_config[15] || slot_config[5:0] != 6'd0)
-                            ? shadow_model[REG_AGC_GAIN0][11:0] : gain_reset[11:0];
-      model_average[slot] = 0;
-      model_mid_i[slot]   = '0;
-      model_mid_q[slot]   = '0;
-      model_locked[slot]  = 1'b0;
       slot_history[slot].delete();
       slot_model_record(slot);
     end
@@ -1167,20 +1322,10 @@
 
   // Shadow back to config.hex
   task automatic restore_config();
-    logic [15:0] target [SHADOW_COUNT];
-    logic [23:0] line;
-    int          id;
-
-    for (int address = 0; address < SHADOW_COUNT; address++)
-      target[address] = shadow_reset(8'(address));
-    for (int index = 0; index < config_count; index++) begin
-      line = config_mem[index];
-      if (is_shadow(line[23:16]))
-        target[line[23:16]] = line[15:0];
-    end
+    int id;
     for (int address = 0; address < SHADOW_COUNT; address++)
-      if (target[address] != shadow_model[address])
-        ring_post(header(OP_WRITE, 6'd0, 8'(address)), target[address], 1, id);
+      if (case_image[address] != shadow_model[address])
+        ring_post(header(OP_WRITE, 6'd0, 8'(address)), case_image[address], 1, id);
     ring_idle();
   endtask
 
@@ -1475,12 +1620,17 @@
   // Commits against the schedule
   // --------------------------------------------------------------------------
 
-  function automatic void commit_applied(logic [1:0] lane, bit late, longint at);
-    if (!first_commit && (late || lane != model_lane)) begin
+  // frame is the one whose boundary applies the commit, or -1 where none does.
+  function automatic void commit_applied(logic [1:0] lane, bit late, longint at, int frame);
+    bit engine;
+
+    engine = !first_commit && (late || lane != model_lane);
+    if (engine) begin
       if (lane_fed_edge[lane] >= at + RESTART_EDGES)
         model_give_up("samples on the new lane before the restart was seen");
       model_clear(at + RESTART_EDGES);
     end
+    slot_restarts(engine ? -1 : frame, engine);
     model_lane     = lane;
     first_commit   = 1'b0;
     commit_waiting = 1'b0;
@@ -1507,7 +1657,7 @@
 
     if (commit_lane_next != model_lane && !first_commit)
       window_queue[index].kind = WINDOW_UNSWEPT;
-    commit_applied(commit_lane_next, 1'b0, at);
+    commit_applied(commit_lane_next, 1'b0, at, window_queue[index].frame);
   endfunction
 
   // The node returned a commit with op 2. Its request rose one ring cycle
@@ -1518,9 +1668,11 @@
     request_edge = cycle - longint'($floor((edge_ns - request_ns) / period_ns + 1.0e-6));
     request_high = 1'b1;
     request_lane = lane;
+    commit_image = shadow_model;
+    commit_frame = -2;
 
     if (model_reset) begin
-      commit_applied(lane, 1'b0, cycle);
+      commit_applied(lane, 1'b0, cycle, -1);
       return;
     end
 
@@ -1528,7 +1680,7 @@
     if (first_boundary < 0 || first_boundary > request_edge) begin
       if (!first_commit && lane != model_lane)
         restart_unsure(request_edge, lane, "a restart at once with samples on the lane");
-      commit_applied(lane, 1'b0, request_edge + REQUEST_UNSURE);
+      commit_applied(lane, 1'b0, request_edge + REQUEST_UNSURE, -1);
       return;
     end
 
@@ -1561,6 +1713,7 @@
     window.last     = at + NORTH_LATENCY + SLOTS - 1;
     window_queue.push_back(window);
     boundary_edge[frame] = at;
+    slot_boundary(frame);
     if (commit_waiting)
       commit_at_boundary(window_queue.size() - 1);
   endfunction
@@ -1583,6 +1736,7 @@
         unswept_count++;
       else if (window.kind == WINDOW_EITHER)
         unknown_windows++;
+      slot_frame_done(window.frame);
     end
 
     // Core reset. Outputs are forced low from the third edge with rst_n low,
@@ -1595,8 +1749,11 @@
         model_clear(0);
         model_lost   = 1'b0;
         first_commit = 1'b1;
+        active_clear();
+        slot_model_reset();
+        restart_clear();
         if (request_high)
-          commit_applied(request_lane, 1'b0, at);
+          commit_applied(request_lane, 1'b0, at, -1);
       end
       model_reset = 1'b1;
       return;
@@ -1615,7 +1772,7 @@
         model_give_up("a commit that a boundary may have applied reached the end of its wait");
       restart_unsure(commit_edge + COMMIT_WAIT_CYCLES, commit_lane_next,
                      "samples on the lane at the end of a commit wait");
-      commit_applied(commit_lane_next, 1'b1, at);
+      commit_applied(commit_lane_next, 1'b1, at, -1);
       bus_unsure_until = at + RESTART_EDGES;
     end
 
@@ -1658,12 +1815,16 @@
   // North outputs against the windows
   // --------------------------------------------------------------------------
 
-  // An output seen at an edge was registered at the edge before.
+  // An output seen at an edge was registered at the edge before. The frame
+  // and slot of an output in a swept window are kept in place_frame and
+  // place_slot, which are -1 otherwise.
   function automatic void latency_window(logic [25:0] word, longint at);
     longint  leave;
     bit      found;
     window_t window;
 
+    place_frame = -1;
+    place_slot  = -1;
     if (model_lost) begin
       unknown_outputs++;
       return;
@@ -1675,7 +1836,11 @@
       if (leave >= window.boundary + NORTH_LATENCY && leave <= window.last) begin
         found = 1'b1;
         case (window.kind)
-          WINDOW_SWEPT:   window_count++;
+          WINDOW_SWEPT: begin
+            window_count++;
+            place_frame = window.frame;
+            place_slot  = int'(leave - window.boundary - NORTH_LATENCY);
+          end
           WINDOW_UNSWEPT: fail($sformatf("output %s in the window of frame %0d, which is not swept",
                                          output_text(word), window.frame));
           default:        unknown_outputs++;
@@ -1710,6 +1875,191 @@
   endfunction
 
   // --------------------------------------------------------------------------
+  // Slot restarts
+  // --------------------------------------------------------------------------
+
+  // The active settings are replayed from the commits that the node takes. A
+  // commit restarts every slot whose enable, bin or step it changes, enabled
+  // or not, and a core reset clears them first. A slot restarted by the
+  // boundary that ends frame g sweeps g with its old state and is cleared at
+  // the next boundary, before its sweep of g + 1. In a
+  // streamed run its outputs from frame g + 1 on leave the expected list and
+  // follow the rules of a restart instead: its window fills in g + 1 to g + 3,
+  // the first interpolant comes in g + 4 on time, and with the phase and the
+  // loop cleared the next comes in g + 5 and, for a step below 32768, one more
+  // in g + 6. Interpolants alternate between on time and midpoint. Twins are
+  // two slots restarted at one boundary on one bin with one step, and their
+  // outputs must be equal apart from the channel number.
+  //
+  // A slot whose outputs broke these rules is not checked again until its
+  // next restart, so that one fault gives one failure.
+
+  function automatic void active_clear();
+    for (int address = 0; address < SHADOW_COUNT; address++)
+      active_model[address] = shadow_reset(8'(address));
+  endfunction
+
+  function automatic void restart_clear();
+    for (int slot = 0; slot < SLOTS; slot++) begin
+      restart_frame[slot] = -1;
+      free_after[slot]    = -1;
+      fresh_start[slot]   = -1;
+      twin_slot[slot]     = -1;
+    end
+  endfunction
+
+  function automatic bit slot_restarts_on(logic [15:0] config_new, logic [15:0] config_old,
+                                          logic [15:0] step_new, logic [15:0] step_old);
+    return config_new[15] != config_old[15] || config_new[5:0] != config_old[5:0] || step_new != step_old;
+  endfunction
+
+  function automatic bit slot_changed(int slot);
+    return slot_restarts_on(commit_image[REG_SLOT_CFG + slot], active_model[REG_SLOT_CFG + slot],
+                            commit_image[REG_SLOT_STEP + slot], active_model[REG_SLOT_STEP + slot]);
+  endfunction
+
+  // The commit image becomes active at the boundary ending frame, or with
+  // frame -1 at once. An engine restart restarts every slot.
+  function automatic void slot_restarts(int frame, bit engine);
+    for (int slot = 0; slot < SLOTS; slot++)
+      commit_mask[slot] = engine || slot_changed(slot);
+    active_model = commit_image;
+    commit_frame = frame;
+    if (engine)
+      restart_clear();
+
+    for (int slot = 0; slot < SLOTS; slot++) begin
+      if (!commit_mask[slot])
+        continue;
+      if (frame < 0) begin
+        slot_model_restart(slot, commit_image[REG_AGC_GAIN0][11:0]);
+      end else begin
+        restart_frame[slot] = frame;
+        restart_gain[slot]  = commit_image[REG_AGC_GAIN0][11:0];
+      end
+    end
+    if (frame >= 0 && boundary_edge.exists(frame + 1))
+      slot_boundary(frame + 1);
+  endfunction
+
+  // Slots restarted by the boundary before this one are cleared here.
+  function automatic void slot_boundary(int frame);
+    for (int slot = 0; slot < SLOTS; slot++) begin
+      if (restart_frame[slot] < 0 || restart_frame[slot] != frame - 1)
+        continue;
+      restart_frame[slot] = -1;
+      slot_model_restart(slot, restart_gain[slot]);
+      if (north_mode == NORTH_STREAM)
+        fresh_begin(slot, frame - 1);
+    end
+  endfunction
+
+  function automatic void fresh_begin(int slot, int frame);
+    logic [15:0] slot_config;
+    slot_config         = active_model[REG_SLOT_CFG + slot];
+    fresh_start[slot]   = frame;
+    fresh_enabled[slot] = slot_config[15];
+    fresh_chan[slot]    = slot_config[12:8];
+    fresh_step[slot]    = active_model[REG_SLOT_STEP + slot];
+    fresh_count[slot]   = 0;
+    fresh_last[slot]    = frame;
+    fresh_failed[slot]  = 1'b0;
+    if (free_after[slot] < 0)
+      free_after[slot] = frame;
+  endfunction
+
+  // Interpolants after the fill whose frames the cleared phase fixes
+  function automatic int fresh_fixed(logic [15:0] step);
+    return (2 * int'(step) < 65536) ? 3 : 2;
+  endfunction
+
+  function automatic string fresh_rule(int start, int count, int frame, bit strobe, logic [15:0] step);
+    if (frame <= start + 3)
+      return $sformatf("output in frame %0d, while its window fills after the restart at frame %0d",
+                       frame, start);
+    if (count < fresh_fixed(step) && frame != start + 4 + count)
+      return $sformatf("interpolant %0d after the restart at frame %0d came in frame %0d, expected %0d",
+                       count + 1, start, frame, start + 4 + count);
+    if (strobe != (count % 2 == 0))
+      return $sformatf("interpolant %0d after the restart at frame %0d has strobe %0d", count + 1,
+                       start, strobe);
+    return "";
+  endfunction
+
+  function automatic void fresh_output(int slot, int frame, logic [25:0] word);
+    string rule;
+
+    if (!fresh_enabled[slot]) begin
+      fail($sformatf("slot %0d, disabled at the boundary of frame %0d, gave %s in frame %0d", slot,
+                     fresh_start[slot], output_text(word), frame));
+      return;
+    end
+    rule = fresh_rule(fresh_start[slot], fresh_count[slot], frame, word[20], fresh_step[slot]);
+    if (rule == "" && word[25:21] != fresh_chan[slot])
+      rule = $sformatf("channel %0d in frame %0d, expected %0d", word[25:21], frame, fresh_chan[slot]);
+    if (rule != "" && !fresh_failed[slot]) begin
+      fail($sformatf("slot %0d: %s", slot, rule));
+      fresh_failed[slot] = 1'b1;
+    end
+    fresh_count[slot]++;
+    fresh_last[slot] = frame;
+    fresh_word[slot] = word;
+    fresh_total++;
+    slot_model_output(slot, word);
+  endfunction
+
+  // Expected outputs of restarted slots from their restart on
+  function automatic void stream_skip();
+    logic [47:0] entry;
+    while (stream_index < expect_count) begin
+      entry = expect_mem[stream_index];
+      if (free_after[expect_slot(entry)] < 0 || int'(expect_frame(entry)) <= free_after[expect_slot(entry)])
+        return;
+      stream_index++;
+    end
+  endfunction
+
+  function automatic string fresh_text(int slot, int frame);
+    return (fresh_last[slot] == frame) ? output_text(fresh_word[slot]) : "no output";
+  endfunction
+
+  // The sweep of a frame has left. Restarted slots must have given the
+  // interpolants that follow their fill.
+  function automatic void slot_frame_done(int frame);
+    int twin;
+    int after;
+    bit seen;
+
+    for (int slot = 0; slot < SLOTS; slot++) begin
+      if (fresh_start[slot] < 0 || frame <= fresh_start[slot])
+        continue;
+
+      after = frame - fresh_start[slot];
+      seen  = fresh_last[slot] == frame;
+      if (fresh_enabled[slot] && !fresh_failed[slot] && !seen && after >= 4
+          && after < 4 + fresh_fixed(fresh_step[slot])) begin
+        fail($sformatf("slot %0d gave no output in frame %0d, %0d frames after its restart", slot, frame,
+                       after));
+        fresh_failed[slot] = 1'b1;
+      end
+
+      twin = twin_slot[slot];
+      if (twin > slot && fresh_start[twin] == fresh_start[slot] && !fresh_failed[slot]
+          && !fresh_failed[twin]) begin
+        if (seen != (fresh_last[twin] == frame)
+            || (seen && fresh_word[slot][20:0] != fresh_word[twin][20:0])) begin
+          fail($sformatf("twin slots %0d and %0d differ in frame %0d: %s against %s", slot, twin, frame,
+                         fresh_text(slot, frame), fresh_text(twin, frame)));
+          fresh_failed[slot] = 1'b1;
+          fresh_failed[twin] = 1'b1;
+        end else if (seen) begin
+          twin_total++;
+        end
+      end
+    end
+  endfunction
+
+  // --------------------------------------------------------------------------
   // Runs on one case from start to end
   // --------------------------------------------------------------------------
 
@@ -2382,30 +2732,38 @@
   endtask
 
   // Each round commits new slot settings and initial gain before any input.
-  // A slot whose enable or bin changed restarts and reads back the new
-  // initial gain, while the others keep theirs. The last round returns every
-  // slot to its reset settings and gain, as after a core reset.
+  // A slot whose enable, bin or step changed restarts and reads back the new
+  // initial gain, while the others keep theirs. Every step is written in
+  // every round, and round 1 changes the step of slot 1 alone. The last round
+  // returns every slot to its reset settings and gain, as after a core reset.
   localparam logic [11:0] ROUND_GAIN [4] = '{12'h9a5, 12'h163, 12'hfff, 12'h400};
 
   task automatic restart_gain_check();
     logic [15:0] slot_config [SLOTS];
+    logic [15:0] slot_step   [SLOTS];
     logic [11:0] gain_expect [SLOTS];
     logic [15:0] gain_reset;
     logic [15:0] value;
     logic [15:0] previous;
+    logic [15:0] previous_step;
     int          id;
 
     gain_reset = shadow_reset(REG_AGC_GAIN0);
     for (int slot = 0; slot < SLOTS; slot++) begin
       slot_config[slot] = 16'h0000;
+      slot_step[slot]   = 16'h0000;
       gain_expect[slot] = gain_reset[11:0];
     end
 
     for (int round = 0; round < 4; round++) begin
       for (int slot = 0; slot < SLOTS; slot++) begin
-        previous = slot_config[slot];
+        previous      = slot_config[slot];
+        previous_step = slot_step[slot];
         case (round)
-          0: slot_config[slot] = {1'b1, 2'b00, 5'(20 + slot), 2'b00, 6'(11 * slot + 5)};
+          0: begin
+            slot_config[slot] = {1'b1, 2'b00, 5'(20 + slot), 2'b00, 6'(11 * slot + 5)};
+            slot_step[slot]   = 16'h2697 + 16'(slot);
+          end
           1: if (slot % 2 == 0)
                slot_config[slot][5:0] = slot_config[slot][5:0] + 6'd32;
              else
@@ -2415,9 +2773,12 @@
           default:
             slot_config[slot] = 16'h0000;
         endcase
-        if (slot_config[slot][15] != previous[15] || slot_config[slot][5:0] != previous[5:0])
+        if (round == 1 && slot == 1)
+          slot_step[slot] = slot_step[slot] + 16'd4;
+        if (slot_restarts_on(slot_config[slot], previous, slot_step[slot], previous_step))
           gain_expect[slot] = ROUND_GAIN[round];
         ring_post(header(OP_WRITE, 6'd0, REG_SLOT_CFG + 8'(slot)), slot_config[slot], 1, id);
+        ring_post(header(OP_WRITE, 6'd0, REG_SLOT_STEP + 8'(slot)), slot_step[slot], 1, id);
       end
       ring_post(header(OP_WRITE, 6'd0, REG_AGC_GAIN0), 16'(ROUND_GAIN[round]), 1, id);
       ring_idle();
@@ -2436,12 +2797,14 @@
   endtask
 
   // A commit pending through a core reset is applied right after it, against
-  // the cleared active settings. Every slot that it enables or gives a bin
-  // restarts with the new initial gain, and the others keep the reset value.
+  // the cleared active settings. Every slot that it enables or gives a bin or
+  // a step restarts with the new initial gain. Slot 2, disabled on bin 0 with
+  // step 0, keeps the reset value, and slot 6 differs from it by its step.
   localparam logic [11:0] PENDING_GAIN = 12'h5e1;
 
   task automatic reset_gain_check();
     logic [15:0] slot_config [SLOTS];
+    logic [15:0] slot_step   [SLOTS];
     logic [15:0] gain_reset;
     logic [11:0] gain_expect;
     logic [15:0] value;
@@ -2455,7 +2818,9 @@
         2:       slot_config[slot] = {1'b0, 2'b00, 5'(7 + slot), 8'h00};
         default: slot_config[slot] = {1'b1, 2'b00, 5'(7 + slot), 2'b00, 6'(5 * slot)};
       endcase
+      slot_step[slot] = (slot == 2) ? 16'h0000 : 16'h1c5a + 16'(slot);
       ring_post(header(OP_WRITE, 6'd0, REG_SLOT_CFG + 8'(slot)), slot_config[slot], 1, id);
+      ring_post(header(OP_WRITE, 6'd0, REG_SLOT_STEP + 8'(slot)), slot_step[slot], 1, id);
     end
     ring_post(header(OP_WRITE, 6'd0, REG_AGC_GAIN0), 16'(PENDING_GAIN), 1, id);
     ring_idle();
@@ -2464,7 +2829,7 @@
 
     repeat (20) @(posedge ring_clk);
     for (int slot = 0; slot < SLOTS; slot++) begin
-      gain_expect = (slot_config[slot][15] || slot_config[slot][5:0] != 6'd0)
+      gain_expect = slot_restarts_on(slot_config[slot], 16'h0000, slot_step[slot], 16'h0000)
                     ? PENDING_GAIN : gain_reset[11:0];
       ring_read(REG_GAIN + 8'(slot), value);
       if (value[11:0] != gain_expect)
@@ -2593,6 +2958,248 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Step changes
+  // --------------------------------------------------------------------------
+
+  // With the input stopped and the last sweep out, the status must read
+  // exactly as the slot model replays it. A slot that differed once is left
+  // out until its next restart.
+  task automatic slot_status_exact(string why);
+    logic [15:0]      value;
+    logic [7:0]       locked;
+    logic [SLOTS-1:0] differed;
+    string            text;
+
+    repeat (20) @(posedge ring_clk);
+    differed = '0;
+    text     = "";
+    read_status(value);
+    for (int slot = 0; slot < SLOTS; slot++) begin
+      locked[slot] = model_locked[slot];
+      if (!status_failed[slot] && value[8 + slot] != model_locked[slot]) begin
+        differed[slot] = 1'b1;
+        text = {text, $sformatf(" slot %0d lock flag %0d against %0d;", slot, value[8 + slot],
+                                model_locked[slot])};
+      end
+    end
+    for (int slot = 0; slot < SLOTS; slot++) begin
+      ring_read(REG_GAIN + 8'(slot), value);
+      if (!status_failed[slot] && value[11:0] != model_gain[slot]) begin
+        differed[slot] = 1'b1;
+        text = {text, $sformatf(" slot %0d GAIN %03h against %03h;", slot, value[11:0], model_gain[slot])};
+      end
+    end
+    for (int slot = 0; slot < SLOTS; slot++)
+      status_failed[slot] = status_failed[slot] || differed[slot];
+    if (differed != '0)
+      fail($sformatf("%s: status read against the slot model:%s", why, text));
+    note($sformatf("%s: status as replayed, locked %02h", why, locked));
+  endtask
+
+  task automatic flag_check(logic [7:0] set, logic [7:0] clear, string why);
+    logic [15:0] value;
+    read_status(value);
+    if ((value[15:8] & set) != set || (value[15:8] & clear) != 8'h00)
+      fail($sformatf("%s: STATUS locked %02h, slots %02h must read set and %02h clear", why,
+                     value[15:8], set, clear));
+  endtask
+
+  task automatic gain_check(int slot, logic [11:0] wanted, string why);
+    logic [15:0] value;
+    ring_read(REG_GAIN + 8'(slot), value);
+    if (value[11:0] != wanted)
+      fail($sformatf("%s: GAIN of slot %0d reads %03h, expected %03h", why, slot, value[11:0], wanted));
+  endtask
+
+  task automatic step_write(int slot, logic [15:0] value);
+    ring_expect_write(REG_SLOT_STEP + 8'(slot), value, OP_DONE, "step write");
+  endtask
+
+  task automatic config_write(int slot, logic [15:0] value);
+    ring_expect_write(REG_SLOT_CFG + 8'(slot), value, OP_DONE, "slot settings write");
+  endtask
+
+  // After a ring reset the shadow takes the active settings again in full.
+  task automatic shadow_write_active();
+    int id;
+    for (int address = 0; address < SHADOW_COUNT; address++)
+      ring_post(header(OP_WRITE, 6'd0, 8'(address)), active_model[address], 1, id);
+    ring_idle();
+  endtask
+
+  // The COMMIT goes out at a predicted boundary edge, so that its request
+  // reaches the core well inside the next frame, g, and the boundary ending
+  // g applies it. The input stops twice: after frame g + 2, when that
+  // boundary has passed and the next has not, so the status still shows the
+  // slots as they were, and after frame g + 3, when the sweep of g + 1 has
+  // left and a restarted slot holds its cleared state.
+  task automatic commit_at_frame(logic [SLOTS-1:0] restarts, string why);
+    int frame;
+
+    note(why);
+    feed_end = input_count;
+    do begin
+      @(negedge clk);
+      if (model_lost) begin
+        fail("no boundary predicted to aim a commit at");
+        return;
+      end
+    end while (window_queue.size() == 0 || window_queue[$].boundary != cycle
+               || window_queue[$].kind != WINDOW_SWEPT);
+    frame    = window_queue[$].frame + 1;
+    feed_end = FRAME_SAMPLES * (frame + 3);
+    commit_send(commit_value(1'b0));
+    commit_wait(1'b1);
+    commit_pause(frame, why);
+    if (commit_frame != frame)
+      fail($sformatf("%s: commit applied at the boundary of frame %0d, aimed at %0d", why, commit_frame,
+                     frame));
+    if (commit_mask != restarts)
+      fail($sformatf("%s: the settings restart slots %b, the test means %b", why, commit_mask, restarts));
+    slot_status_exact({why, ", before the next boundary"});
+
+    feed_end = FRAME_SAMPLES * (frame + 4);
+    commit_pause(frame + 1, why);
+    slot_status_exact(why);
+  endtask
+
+  // The input has stopped right after the boundary of frame.
+  task automatic commit_pause(int frame, string why);
+    wait_feed_done();
+    wait_cycles(300);
+    if (!boundary_edge.exists(frame) || boundary_edge.exists(frame + 1))
+      fail($sformatf("%s: the input did not stop after the boundary of frame %0d", why, frame));
+    stream_count_check();
+  endtask
+
+  task automatic feed_on(int frames);
+    feed_end = feed_index + FRAME_SAMPLES * frames;
+    wait_feed_done();
+    wait_cycles(300);
+    stream_count_check();
+  endtask
+
+  // Commits of step changes in the traffic of workload8, whose slots 0, 4
+  // and 5 hold their lock from frame 341 on. The slots that stay untouched
+  // must give the case's outputs throughout.
+  localparam logic [11:0] STEP_GAIN_FIRST  = 12'h5e1;
+  localparam logic [11:0] STEP_GAIN_SECOND = 12'h2a7;
+  localparam logic [15:0] STEP_TWIN        = 16'h2690;
+  localparam logic [15:0] STEP_DISABLED    = 16'h2000;
+
+  task automatic run_step();
+    logic [15:0] slot_config;
+    logic [11:0] gain_reset;
+
+    load_case("workload8", 1'b0);
+    watchdog_set(200000.0);
+    power_on();
+    post_writes(1'b0, 1'b1);
+    commit_wait_at_once();
+    slot_model_start();
+    feed_start(FEED_FULL, FRAME_SAMPLES * 352);
+    wait_feed_done();
+    wait_cycles(300);
+    stream_count_check();
+    slot_status_exact("before the step commits");
+    flag_check(8'h31, 8'h00, "before the step commits");
+
+    // Every step written again with its own value
+    for (int slot = 0; slot < SLOTS; slot++)
+      step_write(slot, active_model[REG_SLOT_STEP + slot]);
+    commit_at_frame(8'h00, "commit of unchanged steps");
+    flag_check(8'h31, 8'h00, "after a commit of unchanged steps");
+
+    // Step alone of a locked slot
+    step_write(5, active_model[REG_SLOT_STEP + 5] + 16'd4);
+    commit_at_frame(8'h20, "commit of a new step for locked slot 5");
+    flag_check(8'h11, 8'h20, "after the step of slot 5 changed");
+    gain_check(5, active_model[REG_AGC_GAIN0][11:0], "after the step of slot 5 changed");
+    feed_on(16);
+
+    // First commits after ring resets
+    ring_reset_check("in traffic, then the active settings written in full");
+    shadow_write_active();
+    commit_at_frame(8'h00, "first commit after a ring reset, settings unchanged");
+    ring_reset_check("in traffic, then the active settings with a new step for slot 4");
+    shadow_write_active();
+    step_write(4, active_model[REG_SLOT_STEP + 4] - 16'd8);
+    commit_at_frame(8'h10, "first commit after a ring reset, new step for slot 4");
+    gain_check(4, active_model[REG_AGC_GAIN0][11:0], "after the step of slot 4 changed");
+    feed_on(16);
+
+    // Slot 1 takes a new step and the bin of slot 6, whose step alone changes
+    // to the same value, so the two restart as twins. Slot 7 is disabled.
+    slot_config      = active_model[REG_SLOT_CFG + 1];
+    slot_config[5:0] = active_model[REG_SLOT_CFG + 6][5:0];
+    config_write(1, slot_config);
+    step_write(1, STEP_TWIN);
+    step_write(6, STEP_TWIN);
+    slot_config     = active_model[REG_SLOT_CFG + 7];
+    slot_config[15] = 1'b0;
+    config_write(7, slot_config);
+    twin_slot[1] = 6;
+    twin_slot[6] = 1;
+    commit_at_frame(8'hc2, "commit of step and bin for slot 1, step for slot 6, slot 7 disabled");
+    feed_on(16);
+
+    // A disabled slot restarts on a new step, which shows in its gain
+    ring_expect_write(REG_AGC_GAIN0, 16'(STEP_GAIN_FIRST), OP_DONE, "initial gain");
+    step_write(7, STEP_DISABLED);
+    commit_at_frame(8'h80, "commit of a new step for disabled slot 7");
+    gain_check(7, STEP_GAIN_FIRST, "after the step of disabled slot 7 changed");
+    ring_expect_write(REG_AGC_GAIN0, 16'(STEP_GAIN_SECOND), OP_DONE, "initial gain");
+    step_write(7, STEP_DISABLED);
+    commit_at_frame(8'h00, "commit of the same step for disabled slot 7");
+    gain_check(7, STEP_GAIN_FIRST, "after the same step of disabled slot 7");
+
+    // Slot 7 enabled on the bin of slot 2 keeps the step it took while
+    // disabled, and slot 2 takes that step alone, so the two are twins.
+    slot_config      = active_model[REG_SLOT_CFG + 7];
+    slot_config[15]  = 1'b1;
+    slot_config[5:0] = active_model[REG_SLOT_CFG + 2][5:0];
+    config_write(7, slot_config);
+    step_write(2, active_model[REG_SLOT_STEP + 7]);
+    twin_slot[2] = 7;
+    twin_slot[7] = 2;
+    commit_at_frame(8'h84, "commit enabling slot 7 on the bin of slot 2, new step for slot 2");
+    gain_check(7, STEP_GAIN_SECOND, "after slot 7 was enabled");
+    feed_on(16);
+
+    // First commit after a core reset, with the input held: every slot
+    // disabled on bin 0, with its step except slot 7, and a new initial gain
+    note("core reset in traffic, then every slot disabled with a step but slot 7");
+    feed_enable = 1'b0;
+    core_reset_begin();
+    core_reset_end();
+    wait_cycles(100);
+    for (int slot = 0; slot < SLOTS; slot++) begin
+      slot_config = case_image[REG_SLOT_CFG + slot];
+      config_write(slot, {1'b0, slot_config[14:6], 6'd0});
+      step_write(slot, (slot == 7) ? 16'h0000 : case_image[REG_SLOT_STEP + slot]);
+    end
+    ring_expect_write(REG_AGC_GAIN0, 16'(STEP_GAIN_FIRST), OP_DONE, "initial gain");
+    commit_send(commit_value(1'b0));
+    commit_wait_at_once();
+    slot_status_exact("first commit after a core reset");
+    gain_reset = shadow_reset(REG_AGC_GAIN0);
+    gain_check(6, STEP_GAIN_FIRST, "first commit after a core reset");
+    gain_check(7, gain_reset[11:0], "first commit after a core reset");
+
+    // Case settings before the first frame, then the case from sample 0
+    restore_config();
+    commit_send(commit_value(1'b0));
+    commit_wait_at_once();
+    feed_start(FEED_FULL, FRAME_SAMPLES * 44);
+    wait_feed_done();
+    wait_cycles(600);
+    stream_count_check();
+    slot_status_exact("after the core reset");
+    note($sformatf("restarts: %0d outputs of restarted slots checked, %0d frames of twins equal",
+                   fresh_total, twin_total));
+  endtask
+
+  // --------------------------------------------------------------------------
   // Test selection
   // --------------------------------------------------------------------------
 
@@ -2600,6 +3207,9 @@
     string test_name;
 
     shadow_clear();
+    active_clear();
+    slot_model_reset();
+    restart_clear();
     bus_seen[0] = '0;
     bus_seen[1] = '0;
     for (int stage = 0; stage < 2; stage++) begin
@@ -2626,6 +3236,7 @@
       "gates":        run_gates();
       "lane":         run_lane();
       "commit_reset": run_commit_reset();
+      "step":         run_step();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/design.json
+++ b/design.json
@@ -55,7 +55,8 @@
       "+test=same_bin",
       "+test=gates",
       "+test=lane",
-      "+test=commit_reset"
+      "+test=commit_reset",
+      "+test=step"
     ]
   },
   "spec": "doc/specification.rst",
