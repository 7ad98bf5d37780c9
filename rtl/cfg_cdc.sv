// ============================================================================
// cfg_cdc.sv: commit and status handshakes between clock domains
// ============================================================================

module cfg_cdc
  import chn_pkg::*;
(
  input  logic                ring_clk,
  input  logic                rst_ring,
  input  logic                scan_en,

  input  logic                commit_write,
  output logic                commit_pending,
  output logic                commit_busy,

  output logic                status_overflow,
  output logic [SLOTS-1:0]    status_locked,
  output logic [SLOTS*12-1:0] status_gain,

  input  logic                clk,
  input  logic                rst_core,
  input  logic                rst_engine,
  input  logic                frame_boundary,
  output logic                commit_sample,
  output logic                commit_apply,
  output logic                commit_late,

  input  logic                overflow,
  input  logic [SLOTS-1:0]    locked,
  input  logic [SLOTS*12-1:0] gain
);

  // ==========================================================================
  // Commit request, ring domain
  // ==========================================================================

  logic commit_req;
  logic commit_ack;
  logic commit_ack_ring;

  sync u_commit_ack_sync (
    .clk (ring_clk),
    .d   (commit_ack),
    .q   (commit_ack_ring)
  );

  always_ff @(posedge ring_clk) begin
    if (rst_ring)
      commit_req <= 1'b0;
    else if (commit_write)
      commit_req <= 1'b1;
    else if (commit_ack_ring)
      commit_req <= 1'b0;
  end

  assign commit_pending = commit_req;
  assign commit_busy    = commit_req | commit_ack_ring;

  // ==========================================================================
  // Commit acknowledgement, core domain
  // ==========================================================================

  logic commit_req_core;
  logic commit_armed;
  logic boundary_seen;

  sync u_commit_req_sync (
    .clk (clk),
    .d   (commit_req),
    .q   (commit_req_core)
  );

  assign commit_sample = commit_req_core & ~commit_ack;

  // Hold the copy back one cycle after the request is seen, so that the
  // restart mask and clear bit have been sampled when the boundary comes.
  always_ff @(posedge clk) begin
    commit_armed <= commit_sample;
  end

  // Until the first boundary after a core reset or an engine restart a
  // commit applies at once, so that the first commit can select the lane
  // before frames flow.
  always_ff @(posedge clk) begin
    if (rst_engine)
      boundary_seen <= 1'b0;
    else if (frame_boundary)
      boundary_seen <= 1'b1;
  end

  // Wait limit. An idle lane brings no boundary, so a commit that has waited
  // 1,024 cycles is applied without one.
  logic [9:0] wait_count;
  logic       wait_over;

  assign wait_over = &wait_count;

  always_ff @(posedge clk) begin
    if (rst_core | ~commit_armed)
      wait_count <= '0;
    else if (~wait_over)
      wait_count <= wait_count + 10'd1;
  end

  assign commit_apply = (frame_boundary | ~boundary_seen | wait_over) & commit_armed & commit_sample & ~rst_core;
  assign commit_late  = boundary_seen & ~frame_boundary;

  always_ff @(posedge clk) begin
    if (rst_core)
      commit_ack <= 1'b0;
    else if (commit_apply)
      commit_ack <= 1'b1;
    else if (~commit_req_core)
      commit_ack <= 1'b0;
  end

  // ==========================================================================
  // Status snapshot, core domain
  // ==========================================================================

  logic                status_req;
  logic                status_ack;
  logic                status_ack_core;
  logic [5:0]          settle_count;
  logic                status_launch;
  logic                snapshot_overflow;
  logic [SLOTS-1:0]    snapshot_locked;
  logic [SLOTS*12-1:0] snapshot_gain;

  sync u_status_ack_sync (
    .clk (clk),
    .d   (status_ack),
    .q   (status_ack_core)
  );

  // The first snapshot after a core reset waits 63 cycles, more than three
  // ring_clk periods. The ring side may still see the request from before the
  // reset and capture the held snapshot, which must not change under it.
  always_ff @(posedge clk) begin
    if (rst_core)
      settle_count <= 6'd0;
    else if (~&settle_count)
      settle_count <= settle_count + 6'd1;
  end

  assign status_launch = ~status_req & ~status_ack_core & (&settle_count) & ~rst_core;

  always_ff @(posedge clk) begin
    if (rst_core)
      status_req <= 1'b0;
    else if (status_launch)
      status_req <= 1'b1;
    else if (status_ack_core)
      status_req <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (status_launch) begin
      snapshot_overflow <= overflow;
      snapshot_locked   <= locked;
      snapshot_gain     <= gain;
    end
  end

  // ==========================================================================
  // Status capture, ring domain
  // ==========================================================================

  logic status_req_ring;
  logic status_capture;
  logic status_clk;

  sync u_status_req_sync (
    .clk (ring_clk),
    .d   (status_req),
    .q   (status_req_ring)
  );

  assign status_capture = status_req_ring & ~status_ack & ~rst_ring;

  always_ff @(posedge ring_clk) begin
    status_ack <= status_req_ring & ~rst_ring;
  end

  clk_gate u_status_gate (
    .clk     (ring_clk),
    .en      (status_capture | rst_ring),
    .test_en (scan_en),
    .gclk    (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (rst_ring) begin
      status_overflow <= 1'b0;
      status_locked   <= '0;
      status_gain     <= '0;
    end else begin
      status_overflow <= snapshot_overflow;
      status_locked   <= snapshot_locked;
      status_gain     <= snapshot_gain;
    end
  end

endmodule
