// ============================================================================
// bin_sel.sv: slot bin capture, hold bank and settings snapshot
// ============================================================================

module bin_sel
  import chn_pkg::*;
(
  input  logic                clk,
  input  logic                eng_clk,
  input  logic                frame_clk,
  input  logic                rst_core,

  input  logic                eng_adv,
  input  logic                fft_valid,
  input  logic [5:0]          fft_pos,
  input  logic [15:0]         fft_re,
  input  logic [15:0]         fft_im,

  input  logic [SLOTS-1:0]    act_enable,
  input  logic [SLOTS*6-1:0]  act_bin,
  input  logic [SLOTS*5-1:0]  act_chan,
  input  logic [SLOTS*16-1:0] act_step,
  input  logic [4:0]          act_kp_shift,
  input  logic [4:0]          act_ki_shift,
  input  logic [3:0]          act_agc_shift,
  input  logic [9:0]          act_agc_target,
  input  logic [15:0]         act_lock_thr,
  input  logic                commit_apply,
  input  logic [SLOTS-1:0]    restart_mask,

  output logic                frame_boundary,
  output logic                sweep_start,
  output logic [SLOTS-1:0]    restart,
  output logic [SLOTS*32-1:0] hold,

  output logic [SLOTS-1:0]    sweep_enable,
  output logic [SLOTS*5-1:0]  sweep_chan,
  output logic [SLOTS*16-1:0] sweep_step,
  output logic [4:0]          sweep_kp_shift,
  output logic [4:0]          sweep_ki_shift,
  output logic [3:0]          sweep_agc_shift,
  output logic [9:0]          sweep_agc_target,
  output logic [15:0]         sweep_lock_thr
);

  localparam int WARM_FRAMES = 2 * TAPS - 1;
  localparam int COUNT_WIDTH = $clog2(WARM_FRAMES + 1);

  // Frame end
  logic [COUNT_WIDTH-1:0] frame_count;
  logic                   frame_odd;
  logic [SLOTS-1:0]       restart_pending;
  logic [SLOTS-1:0]       restart_early;

  assign frame_boundary = eng_adv & fft_valid & (fft_pos == 6'd63);
  assign sweep_start    = frame_boundary & (frame_count == WARM_FRAMES);
  assign restart        = (restart_pending & {SLOTS{frame_boundary}}) | restart_early;

  // Frame count and pending restarts. A slot restarted by a commit keeps its
  // state through the sweep of the frame that the commit ends, and restarts
  // at the next boundary.
  always_ff @(posedge frame_clk) begin
    if (rst_core) begin
      frame_count     <= '0;
      frame_odd       <= 1'b0;
      restart_pending <= '0;
    end else begin
      if (frame_count != WARM_FRAMES) begin
        frame_count <= frame_count + 1'b1;
      end
      frame_odd       <= ~frame_odd;
      restart_pending <= restart_mask & {SLOTS{commit_apply}};
    end
  end

  // Before the first boundary after a reset a commit applies at once. Its
  // restarts act one edge later, when the active registers already hold the
  // new initial gain.
  always_ff @(posedge clk) begin
    if (rst_core) begin
      restart_early <= '0;
    end else begin
      restart_early <= restart_mask & {SLOTS{commit_apply & ~frame_boundary}};
    end
  end

  // Odd-frame sign. Position p holds bin bitrev6(p), so odd bins are the
  // positions with p[5] set and the sign needs no slot's bin.
  logic [15:0] negated_re;
  logic [15:0] negated_im;
  logic        negate;
  logic [31:0] bin_value;

  assign negated_re = (fft_re == 16'h8000) ? 16'h7fff : -fft_re;
  assign negated_im = (fft_im == 16'h8000) ? 16'h7fff : -fft_im;
  assign negate     = frame_odd & fft_pos[5];
  assign bin_value  = negate ? {negated_re, negated_im} : {fft_re, fft_im};

  // Capture and hold banks. The hold bank takes the capture's next value, so
  // a bin at position 63 is held at the edge that captures it.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [5:0]  bin;
    logic        match;
    logic [31:0] capture;
    logic [31:0] capture_next;

    assign bin          = act_bin[6*s +: 6];
    assign match        = fft_valid & (fft_pos == {bin[0], bin[1], bin[2], bin[3], bin[4], bin[5]});
    assign capture_next = match ? bin_value : capture;

    always_ff @(posedge eng_clk) begin
      capture <= capture_next;
    end

    always_ff @(posedge frame_clk) begin
      hold[32*s +: 32] <= capture_next;
    end
  end

  // Settings of the sweep. A commit at a boundary changes the active
  // registers at that edge, while the sweep that follows still uses the
  // settings from before it.
  always_ff @(posedge frame_clk) begin
    sweep_enable     <= act_enable;
    sweep_chan       <= act_chan;
    sweep_step       <= act_step;
    sweep_kp_shift   <= act_kp_shift;
    sweep_ki_shift   <= act_ki_shift;
    sweep_agc_shift  <= act_agc_shift;
    sweep_agc_target <= act_agc_target;
    sweep_lock_thr   <= act_lock_thr;
  end

endmodule
