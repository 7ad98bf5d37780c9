// ============================================================================
// cfg_regs.sv: shadow and active configuration registers
// ============================================================================

module cfg_regs
  import chn_pkg::*;
(
  input  logic                ring_clk,
  input  logic                rst_ring,
  input  logic                scan_en,

  input  logic                reg_write,
  input  logic [7:0]          reg_address,
  input  logic [15:0]         reg_write_data,
  output logic [15:0]         reg_read_data,

  output logic                commit_write,
  input  logic                commit_pending,

  input  logic                status_overflow,
  input  logic [SLOTS-1:0]    status_locked,
  input  logic [SLOTS*12-1:0] status_gain,

  input  logic                clk,
  input  logic                rst_core,
  input  logic                commit_sample,
  input  logic                commit_apply,
  input  logic                commit_late,

  output logic [SLOTS-1:0]    act_enable,
  output logic [SLOTS*6-1:0]  act_bin,
  output logic [SLOTS*5-1:0]  act_chan,
  output logic [SLOTS*16-1:0] act_step,
  output logic [1:0]          act_lane,
  output logic [4:0]          act_kp_shift,
  output logic [4:0]          act_ki_shift,
  output logic [3:0]          act_agc_shift,
  output logic [9:0]          act_agc_target,
  output logic [11:0]         act_agc_gain0,
  output logic [15:0]         act_lock_thr,
  output logic                act_configured,
  output logic [SLOTS-1:0]    restart_mask,
  output logic                engine_restart,
  output logic                clr_overflow
);

  // Register map
  localparam logic [7:0]  ADDR_LANE        = 8'h10;
  localparam logic [7:0]  ADDR_LOOP        = 8'h11;
  localparam logic [7:0]  ADDR_AGC_TARGET  = 8'h12;
  localparam logic [7:0]  ADDR_AGC_GAIN0   = 8'h13;
  localparam logic [7:0]  ADDR_LOCK_THR    = 8'h14;
  localparam logic [7:0]  ADDR_COMMIT      = 8'h1f;
  localparam logic [7:0]  ADDR_STATUS      = 8'h20;
  localparam logic [7:0]  ADDR_GAIN_FIRST  = 8'h21;
  localparam logic [7:0]  ADDR_GAIN_LAST   = 8'h28;

  // Reset values
  localparam logic [13:0] LOOP_RESET       = 14'h1a04;
  localparam logic [9:0]  AGC_TARGET_RESET = 10'h100;
  localparam logic [11:0] AGC_GAIN0_RESET  = 12'h400;
  localparam logic [15:0] LOCK_THR_RESET   = 16'h000a;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic       slot_cfg_hit;
  logic       slot_step_hit;
  logic       gain_hit;
  logic [2:0] slot;
  logic [2:0] gain_slot;

  assign slot_cfg_hit  = (reg_address[7:3] == 5'h00);
  assign slot_step_hit = (reg_address[7:3] == 5'h01);
  assign gain_hit      = (reg_address >= ADDR_GAIN_FIRST) & (reg_address <= ADDR_GAIN_LAST);
  assign slot          = reg_address[2:0];
  assign gain_slot     = reg_address[2:0] - 3'd1;

  assign commit_write  = reg_write & (reg_address == ADDR_COMMIT);

  // ==========================================================================
  // Shadow registers, ring domain
  // ==========================================================================

  // A ring reset clears the request first and the shadow one ring_clk cycle
  // later. The core may still see the request for a few clk cycles after it
  // drops, and must then copy the old contents whole.
  logic shadow_clear;

  assign shadow_clear = rst_ring & ~commit_pending;

  assert property (@(posedge ring_clk) disable iff (rst_core !== 1'b0)
    shadow_clear |-> !commit_sample);

  // Slot registers
  logic [11:0] slot_cfg  [SLOTS];
  logic [15:0] slot_step [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic cfg_write;
    logic step_write;

    assign cfg_write  = reg_write & slot_cfg_hit & (slot == s);
    assign step_write = reg_write & slot_step_hit & (slot == s);

    shadow_reg #(
      .WIDTH (12),
      .RESET (12'h000)
    ) u_cfg (
      .clk     (ring_clk),
      .scan_en (scan_en),
      .write   (cfg_write),
      .clear   (shadow_clear),
      .d       ({reg_write_data[15], reg_write_data[12:8], reg_write_data[5:0]}),
      .q       (slot_cfg[s])
    );

    shadow_reg #(
      .WIDTH (16),
      .RESET (16'h0000)
    ) u_step (
      .clk     (ring_clk),
      .scan_en (scan_en),
      .write   (step_write),
      .clear   (shadow_clear),
      .d       (reg_write_data),
      .q       (slot_step[s])
    );
  end

  // Shared registers
  logic [1:0]  lane;
  logic [13:0] loop;
  logic [9:0]  agc_target;
  logic [11:0] agc_gain0;
  logic [15:0] lock_thr;

  shadow_reg #(
    .WIDTH (2),
    .RESET (2'd0)
  ) u_lane (
    .clk     (ring_clk),
    .scan_en (scan_en),
    .write   (reg_write & (reg_address == ADDR_LANE)),
    .clear   (shadow_clear),
    .d       (reg_write_data[1:0]),
    .q       (lane)
  );

  shadow_reg #(
    .WIDTH (14),
    .RESET (LOOP_RESET)
  ) u_loop (
    .clk     (ring_clk),
    .scan_en (scan_en),
    .write   (reg_write & (reg_address == ADDR_LOOP)),
    .clear   (shadow_clear),
    .d       (reg_write_data[13:0]),
    .q       (loop)
  );

  shadow_reg #(
    .WIDTH (10),
    .RESET (AGC_TARGET_RESET)
  ) u_agc_target (
    .clk     (ring_clk),
    .scan_en (scan_en),
    .write   (reg_write & (reg_address == ADDR_AGC_TARGET)),
    .clear   (shadow_clear),
    .d       (reg_write_data[9:0]),
    .q       (agc_target)
  );

  shadow_reg #(
    .WIDTH (12),
    .RESET (AGC_GAIN0_RESET)
  ) u_agc_gain0 (
    .clk     (ring_clk),
    .scan_en (scan_en),
    .write   (reg_write & (reg_address == ADDR_AGC_GAIN0)),
    .clear   (shadow_clear),
    .d       (reg_write_data[11:0]),
    .q       (agc_gain0)
  );

  shadow_reg #(
    .WIDTH (16),
    .RESET (LOCK_THR_RESET)
  ) u_lock_thr (
    .clk     (ring_clk),
    .scan_en (scan_en),
    .write   (reg_write & (reg_address == ADDR_LOCK_THR)),
    .clear   (shadow_clear),
    .d       (reg_write_data),
    .q       (lock_thr)
  );

  // Overflow clear bit of COMMIT
  logic commit_clear;

  always_ff @(posedge ring_clk) begin
    if (shadow_clear)
      commit_clear <= 1'b0;
    else if (commit_write)
      commit_clear <= reg_write_data[0];
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    reg_read_data = 16'h0000;
    if (slot_cfg_hit)
      reg_read_data = {slot_cfg[slot][11], 2'b00, slot_cfg[slot][10:6], 2'b00, slot_cfg[slot][5:0]};
    else if (slot_step_hit)
      reg_read_data = slot_step[slot];
    else if (gain_hit)
      reg_read_data = {4'h0, status_gain[12*gain_slot +: 12]};
    else begin
      case (reg_address)
        ADDR_LANE:       reg_read_data = {14'h0000, lane};
        ADDR_LOOP:       reg_read_data = {2'b00, loop};
        ADDR_AGC_TARGET: reg_read_data = {6'h00, agc_target};
        ADDR_AGC_GAIN0:  reg_read_data = {4'h0, agc_gain0};
        ADDR_LOCK_THR:   reg_read_data = lock_thr;
        ADDR_COMMIT:     reg_read_data = {15'h0000, commit_clear};
        ADDR_STATUS:     reg_read_data = {status_locked, 7'h00, status_overflow};
        default:         reg_read_data = 16'h0000;
      endcase
    end
  end

  // ==========================================================================
  // Active registers, core domain
  // ==========================================================================

  logic active_clk;

  clk_gate u_active_gate (
    .clk     (clk),
    .en      (commit_apply | rst_core),
    .test_en (scan_en),
    .gclk    (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (rst_core) begin
      act_enable     <= '0;
      act_bin        <= '0;
      act_chan       <= '0;
      act_step       <= '0;
      act_lane       <= 2'd0;
      act_kp_shift   <= LOOP_RESET[4:0];
      act_ki_shift   <= LOOP_RESET[9:5];
      act_agc_shift  <= LOOP_RESET[13:10];
      act_agc_target <= AGC_TARGET_RESET;
      act_agc_gain0  <= AGC_GAIN0_RESET;
      act_lock_thr   <= LOCK_THR_RESET;
      act_configured <= 1'b0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        act_enable[s]        <= slot_cfg[s][11];
        act_chan[5*s +: 5]   <= slot_cfg[s][10:6];
        act_bin[6*s +: 6]    <= slot_cfg[s][5:0];
        act_step[16*s +: 16] <= slot_step[s];
      end
      act_lane       <= lane;
      act_kp_shift   <= loop[4:0];
      act_ki_shift   <= loop[9:5];
      act_agc_shift  <= loop[13:10];
      act_agc_target <= agc_target;
      act_agc_gain0  <= agc_gain0;
      act_lock_thr   <= lock_thr;
      act_configured <= 1'b1;
    end
  end

  // Restart mask and overflow clear
  // Both are registered in the core while the request is seen, so that no
  // ring-domain flop drives the logic of another unit through them.
  logic [SLOTS-1:0] slot_changed;
  logic [SLOTS-1:0] restart_hold;
  logic             clear_hold;
  logic             lane_hold;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_changed[s] = (slot_cfg[s][11] != act_enable[s]) | (slot_cfg[s][5:0] != act_bin[6*s +: 6]);
    end
  end

  always_ff @(posedge clk) begin
    if (commit_sample) begin
      restart_hold <= slot_changed;
      clear_hold   <= commit_clear;
      lane_hold    <= lane != act_lane;
    end
  end

  assign restart_mask = restart_hold;
  assign clr_overflow = commit_apply & clear_hold;

  // Engine restart
  // A new lane leaves the old lane's samples in the history, and a commit
  // applied without a boundary may cut a frame inside the FFT. Either one
  // restarts the engine for three cycles, except for the first commit after a
  // core reset, which finds the engine empty.
  logic [1:0] restart_count;

  always_ff @(posedge clk) begin
    if (rst_core)
      restart_count <= 2'd0;
    else if (commit_apply & act_configured & (lane_hold | commit_late))
      restart_count <= 2'd3;
    else if (restart_count != 2'd0)
      restart_count <= restart_count - 2'd1;
  end

  assign engine_restart = restart_count != 2'd0;

endmodule
