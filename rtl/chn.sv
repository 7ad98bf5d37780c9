// ============================================================================
// chn.sv: Bonnethead-CHN fine channelizer, top level
// ============================================================================

module chn
  import chn_pkg::*;
(
  input  logic                   clk,
  input  logic                   ring_clk,
  input  logic                   rst_n,
  input  logic                   ring_rst_n,

  input  logic [99:0]            bus_in,
  output logic [99:0]            bus_out,

  input  logic                   ring_in_valid,
  input  logic [15:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [15:0]            ring_out_data,

  output logic                   out_valid,
  output logic                   out_strobe,
  output logic [4:0]             out_chan,
  output logic [9:0]             out_i,
  output logic [9:0]             out_q,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Resets
  logic rst_core_n;
  logic rst_ring_n;
  logic rst_core;
  logic rst_ring;

  reset_sync u_rst_core (
    .clk     (clk),
    .rst_n   (rst_n),
    .rst_n_o (rst_core_n)
  );

  reset_sync u_rst_ring (
    .clk     (ring_clk),
    .rst_n   (ring_rst_n),
    .rst_n_o (rst_ring_n)
  );

  assign rst_core = ~rst_core_n;
  assign rst_ring = ~rst_ring_n;

  // The engine and the slots also restart when a commit changes the lane or
  // is applied without a frame boundary. Configuration and status keep
  // rst_core alone.
  logic engine_restart;
  logic rst_engine;

  assign rst_engine = rst_core | engine_restart;

  // Active configuration, core domain
  logic [SLOTS-1:0]       act_enable;
  logic [SLOTS*6-1:0]     act_bin;
  logic [SLOTS*5-1:0]     act_chan;
  logic [SLOTS*16-1:0]    act_step;
  logic [1:0]             act_lane;
  logic [4:0]             act_kp_shift;
  logic [4:0]             act_ki_shift;
  logic [3:0]             act_agc_shift;
  logic [9:0]             act_agc_target;
  logic [11:0]            act_agc_gain0;
  logic [15:0]            act_lock_thr;
  logic                   act_configured;
  logic                   commit_apply;
  logic                   commit_late;
  logic [SLOTS-1:0]       restart_mask;
  logic                   clr_overflow;
  logic                   frame_boundary;

  // Status, core domain
  logic                   overflow;
  logic [SLOTS-1:0]       locked;
  logic [SLOTS*12-1:0]    gain;

  // Row bus and lane tap
  logic                   lane_valid;
  logic [23:0]            lane_data;

  bus_fwd u_bus (
    .clk        (clk),
    .bus_in     (bus_in),
    .bus_out    (bus_out),
    .lane_sel   (act_lane),
    .lane_valid (lane_valid),
    .lane_data  (lane_data)
  );

  // Sample FIFO
  // The lane is not known until the first commit after a core reset, so the
  // tap takes no sample before it.
  logic                   lane_push;
  logic                   fifo_valid;
  logic [23:0]            fifo_data;
  logic                   fifo_pop;

  assign lane_push = lane_valid & act_configured;

  in_fifo u_fifo (
    .clk          (clk),
    .rst          (rst_core),
    .flush        (engine_restart),
    .clr_overflow (clr_overflow),
    .push         (lane_push),
    .push_data    (lane_data),
    .pop          (fifo_pop),
    .head_valid   (fifo_valid),
    .head_data    (fifo_data),
    .overflow     (overflow)
  );

  // Engine clock, running in read cycles only
  logic eng_adv;
  logic eng_clk;

  clk_gate u_eng_gate (
    .clk     (clk),
    .en      (eng_adv | rst_engine),
    .test_en (scan_en),
    .gclk    (eng_clk)
  );

  // History
  logic                   tap_first;
  logic [TAPS*24-1:0]     tap_data;
  logic [5:0]             coef_branch;
  logic [TAPS*14-1:0]     coef;

  pfb_hist u_hist (
    .clk         (clk),
    .eng_clk     (eng_clk),
    .rst         (rst_engine),
    .fifo_valid  (fifo_valid),
    .fifo_data   (fifo_data),
    .fifo_pop    (fifo_pop),
    .eng_adv     (eng_adv),
    .coef_branch (coef_branch),
    .tap_first   (tap_first),
    .tap_data    (tap_data)
  );

  pfb_coef u_coef (
    .clk    (eng_clk),
    .branch (coef_branch),
    .coef   (coef)
  );

  // Multiply-accumulate
  logic                   fir_first;
  logic [15:0]            fir_re;
  logic [15:0]            fir_im;

  pfb_mac u_mac (
    .clk       (eng_clk),
    .rst       (rst_engine),
    .in_first  (tap_first),
    .taps      (tap_data),
    .coef      (coef),
    .out_first (fir_first),
    .out_re    (fir_re),
    .out_im    (fir_im)
  );

  // FFT
  logic                   fft_valid;
  logic [5:0]             fft_pos;
  logic [15:0]            fft_re;
  logic [15:0]            fft_im;

  fft64 u_fft (
    .clk       (eng_clk),
    .rst       (rst_engine),
    .in_first  (fir_first),
    .in_re     (fir_re),
    .in_im     (fir_im),
    .out_valid (fft_valid),
    .out_pos   (fft_pos),
    .out_re    (fft_re),
    .out_im    (fft_im)
  );

  // Back-end clocks
  logic                   frame_clk;
  logic                   back_clk;
  logic                   window_clk;
  logic                   sweep_busy;
  logic                   sweep_active;
  logic [SLOTS-1:0]       restart;

  clk_gate u_frame_gate (
    .clk     (clk),
    .en      (frame_boundary | rst_engine),
    .test_en (scan_en),
    .gclk    (frame_clk)
  );

  clk_gate u_back_gate (
    .clk     (clk),
    .en      (sweep_busy | frame_boundary | (|restart) | rst_engine),
    .test_en (scan_en),
    .gclk    (back_clk)
  );

  clk_gate u_window_gate (
    .clk     (clk),
    .en      (sweep_active | rst_engine),
    .test_en (scan_en),
    .gclk    (window_clk)
  );

  // Bin selection and settings of the sweep
  logic                   sweep_start;
  logic [SLOTS*32-1:0]    hold;
  logic [SLOTS-1:0]       sweep_enable;
  logic [SLOTS*5-1:0]     sweep_chan;
  logic [SLOTS*16-1:0]    sweep_step;
  logic [4:0]             sweep_kp_shift;
  logic [4:0]             sweep_ki_shift;
  logic [3:0]             sweep_agc_shift;
  logic [9:0]             sweep_agc_target;
  logic [15:0]            sweep_lock_thr;

  bin_sel u_bin (
    .clk              (clk),
    .eng_clk          (eng_clk),
    .frame_clk        (frame_clk),
    .rst_core         (rst_engine),
    .eng_adv          (eng_adv),
    .fft_valid        (fft_valid),
    .fft_pos          (fft_pos),
    .fft_re           (fft_re),
    .fft_im           (fft_im),
    .act_enable       (act_enable),
    .act_bin          (act_bin),
    .act_chan         (act_chan),
    .act_step         (act_step),
    .act_kp_shift     (act_kp_shift),
    .act_ki_shift     (act_ki_shift),
    .act_agc_shift    (act_agc_shift),
    .act_agc_target   (act_agc_target),
    .act_lock_thr     (act_lock_thr),
    .commit_apply     (commit_apply),
    .restart_mask     (restart_mask),
    .frame_boundary   (frame_boundary),
    .sweep_start      (sweep_start),
    .restart          (restart),
    .hold             (hold),
    .sweep_enable     (sweep_enable),
    .sweep_chan       (sweep_chan),
    .sweep_step       (sweep_step),
    .sweep_kp_shift   (sweep_kp_shift),
    .sweep_ki_shift   (sweep_ki_shift),
    .sweep_agc_shift  (sweep_agc_shift),
    .sweep_agc_target (sweep_agc_target),
    .sweep_lock_thr   (sweep_lock_thr)
  );

  // Sweep and interpolant decision
  logic                   sample_valid;
  logic [SLOTS-1:0]       sample_select;
  logic                   decide_interp;
  logic                   decide_first;
  logic                   decide_ontime;
  logic [2:0]             decide_slot;
  logic [15:0]            decide_mu;
  logic                   farrow_interp;
  logic                   farrow_first;
  logic                   farrow_ontime;
  logic [2:0]             farrow_slot;
  logic [15:0]            farrow_i;
  logic [15:0]            farrow_q;
  logic [2:0]             ted_slot;
  logic                   filter_interp;
  logic                   loop_interp;
  logic [2:0]             loop_slot;
  logic [12:0]            loop_adjust;

  nco u_nco (
    .clk           (clk),
    .back_clk      (back_clk),
    .rst_core      (rst_engine),
    .sweep_start   (sweep_start),
    .restart       (restart),
    .sweep_enable  (sweep_enable),
    .sweep_step    (sweep_step),
    .sweep_busy    (sweep_busy),
    .sweep_active  (sweep_active),
    .sample_valid  (sample_valid),
    .sample_select (sample_select),
    .decide_interp (decide_interp),
    .decide_first  (decide_first),
    .decide_ontime (decide_ontime),
    .decide_slot   (decide_slot),
    .decide_mu     (decide_mu),
    .farrow_interp (farrow_interp),
    .farrow_slot   (farrow_slot),
    .ted_slot      (ted_slot),
    .filter_interp (filter_interp),
    .loop_interp   (loop_interp),
    .loop_slot     (loop_slot),
    .loop_adjust   (loop_adjust)
  );

  // Interpolator
  farrow u_farrow (
    .back_clk      (back_clk),
    .window_clk    (window_clk),
    .rst_core      (rst_engine),
    .sample_valid  (sample_valid),
    .sample_select (sample_select),
    .hold          (hold),
    .decide_interp (decide_interp),
    .decide_first  (decide_first),
    .decide_ontime (decide_ontime),
    .decide_slot   (decide_slot),
    .decide_mu     (decide_mu),
    .farrow_interp (farrow_interp),
    .farrow_first  (farrow_first),
    .farrow_ontime (farrow_ontime),
    .farrow_slot   (farrow_slot),
    .farrow_i      (farrow_i),
    .farrow_q      (farrow_q)
  );

  // Gain and north outputs
  logic                   agc_interp;
  logic                   agc_first;
  logic                   agc_ontime;
  logic [2:0]             agc_slot;
  logic [10:0]            agc_magnitude;
  logic [9:0]             agc_i;
  logic [9:0]             agc_q;

  agc u_agc (
    .clk              (clk),
    .back_clk         (back_clk),
    .rst_core         (rst_engine),
    .restart          (restart),
    .act_agc_gain0    (act_agc_gain0),
    .sweep_chan       (sweep_chan),
    .sweep_agc_shift  (sweep_agc_shift),
    .sweep_agc_target (sweep_agc_target),
    .farrow_interp    (farrow_interp),
    .farrow_first     (farrow_first),
    .farrow_ontime    (farrow_ontime),
    .farrow_slot      (farrow_slot),
    .farrow_i         (farrow_i),
    .farrow_q         (farrow_q),
    .agc_interp       (agc_interp),
    .agc_first        (agc_first),
    .agc_ontime       (agc_ontime),
    .agc_slot         (agc_slot),
    .agc_magnitude    (agc_magnitude),
    .agc_i            (agc_i),
    .agc_q            (agc_q),
    .out_valid        (out_valid),
    .out_strobe       (out_strobe),
    .out_chan         (out_chan),
    .out_i            (out_i),
    .out_q            (out_q),
    .gain             (gain)
  );

  // Timing error detector
  logic                   ted_interp;
  logic                   ted_first;
  logic                   ted_ontime;
  logic [21:0]            ted_error;
  logic [11:0]            ted_difference;

  ted u_ted (
    .back_clk       (back_clk),
    .rst_core       (rst_engine),
    .agc_interp     (agc_interp),
    .agc_first      (agc_first),
    .agc_ontime     (agc_ontime),
    .agc_slot       (agc_slot),
    .agc_i          (agc_i),
    .agc_q          (agc_q),
    .agc_magnitude  (agc_magnitude),
    .ted_interp     (ted_interp),
    .ted_first      (ted_first),
    .ted_ontime     (ted_ontime),
    .ted_slot       (ted_slot),
    .ted_error      (ted_error),
    .ted_difference (ted_difference)
  );

  // Loop filter and lock
  loop_filter u_loop (
    .back_clk       (back_clk),
    .rst_core       (rst_engine),
    .restart        (restart),
    .sweep_kp_shift (sweep_kp_shift),
    .sweep_ki_shift (sweep_ki_shift),
    .sweep_lock_thr (sweep_lock_thr),
    .ted_interp     (ted_interp),
    .ted_first      (ted_first),
    .ted_ontime     (ted_ontime),
    .ted_slot       (ted_slot),
    .ted_error      (ted_error),
    .ted_difference (ted_difference),
    .filter_interp  (filter_interp),
    .loop_interp    (loop_interp),
    .loop_slot      (loop_slot),
    .loop_adjust    (loop_adjust),
    .locked         (locked)
  );

  // Register ring and configuration

  logic                reg_write;
  logic [7:0]          reg_address;
  logic [15:0]         reg_write_data;
  logic [15:0]         reg_read_data;
  logic                commit_write;
  logic                commit_pending;
  logic                commit_busy;
  logic                commit_sample;
  logic                status_overflow;
  logic [SLOTS-1:0]    status_locked;
  logic [SLOTS*12-1:0] status_gain;

  ring_node u_ring (
    .ring_clk       (ring_clk),
    .rst_ring       (rst_ring),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .commit_busy    (commit_busy),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data)
  );

  cfg_regs u_regs (
    .ring_clk        (ring_clk),
    .rst_ring        (rst_ring),
    .scan_en         (scan_en),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_write_data  (reg_write_data),
    .reg_read_data   (reg_read_data),
    .commit_write    (commit_write),
    .commit_pending  (commit_pending),
    .status_overflow (status_overflow),
    .status_locked   (status_locked),
    .status_gain     (status_gain),
    .clk             (clk),
    .rst_core        (rst_core),
    .commit_sample   (commit_sample),
    .commit_apply    (commit_apply),
    .commit_late     (commit_late),
    .act_enable      (act_enable),
    .act_bin         (act_bin),
    .act_chan        (act_chan),
    .act_step        (act_step),
    .act_lane        (act_lane),
    .act_kp_shift    (act_kp_shift),
    .act_ki_shift    (act_ki_shift),
    .act_agc_shift   (act_agc_shift),
    .act_agc_target  (act_agc_target),
    .act_agc_gain0   (act_agc_gain0),
    .act_lock_thr    (act_lock_thr),
    .act_configured  (act_configured),
    .restart_mask    (restart_mask),
    .engine_restart  (engine_restart),
    .clr_overflow    (clr_overflow)
  );

  cfg_cdc u_cdc (
    .ring_clk        (ring_clk),
    .rst_ring        (rst_ring),
    .scan_en         (scan_en),
    .commit_write    (commit_write),
    .commit_pending  (commit_pending),
    .commit_busy     (commit_busy),
    .status_overflow (status_overflow),
    .status_locked   (status_locked),
    .status_gain     (status_gain),
    .clk             (clk),
    .rst_core        (rst_core),
    .rst_engine      (rst_engine),
    .frame_boundary  (frame_boundary),
    .commit_sample   (commit_sample),
    .commit_apply    (commit_apply),
    .commit_late     (commit_late),
    .overflow        (overflow),
    .locked          (locked),
    .gain            (gain)
  );

  assign scan_out = '0;

endmodule
