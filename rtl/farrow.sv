// ============================================================================
// farrow.sv: slot sample windows and cubic Lagrange interpolator
// ============================================================================

module farrow
  import chn_pkg::*;
(
  input  logic                back_clk,
  input  logic                window_clk,
  input  logic                rst_core,

  input  logic                sample_valid,
  input  logic [SLOTS-1:0]    sample_select,
  input  logic [SLOTS*32-1:0] hold,

  input  logic                decide_interp,
  input  logic                decide_first,
  input  logic                decide_ontime,
  input  logic [2:0]          decide_slot,
  input  logic [15:0]         decide_mu,

  output logic                farrow_interp,
  output logic                farrow_first,
  output logic                farrow_ontime,
  output logic [2:0]          farrow_slot,
  output logic [15:0]         farrow_i,
  output logic [15:0]         farrow_q
);

  // --------------------------------------------------------------------------
  // Sample windows
  // --------------------------------------------------------------------------

  // The windows {s0, s1, s2} of the eight slots form a ring that turns once
  // per sweep, so the slot being swept is always at position 0. The window is
  // never cleared, because a restarted slot refills all three samples before
  // it interpolates. For the same reason a reset may leave the ring turned.
  logic [95:0] window [SLOTS];
  logic [31:0] newest;
  logic [31:0] tap [4];

  // The sweep's one-hot slot picks the new sample from the hold bank
  always_comb begin
    newest = '0;
    for (int s = 0; s < SLOTS; s++) begin
      newest = newest | (hold[32*s +: 32] & {32{sample_select[s]}});
    end
  end

  assign tap[0] = window[0][95:64];
  assign tap[1] = window[0][63:32];
  assign tap[2] = window[0][31:0];
  assign tap[3] = newest;

  always_ff @(posedge window_clk) begin
    for (int k = 0; k < SLOTS - 1; k++) begin
      window[k] <= window[k+1];
    end
    window[SLOTS-1] <= sample_valid ? {tap[1], tap[2], tap[3]} : window[0];
  end

  // --------------------------------------------------------------------------
  // Token line
  // --------------------------------------------------------------------------

  logic [8:2]       line_interp;
  logic [8:2]       line_first;
  logic [8:2]       line_ontime;
  logic [8:2][2:0]  line_slot;
  logic [5:2][15:0] line_mu;

  always_ff @(posedge back_clk) begin
    if (rst_core) begin
      line_interp   <= '0;
      line_first    <= '0;
      farrow_interp <= 1'b0;
      farrow_first  <= 1'b0;
    end else begin
      line_interp   <= {line_interp[7:2], decide_interp};
      line_first    <= {line_first[7:2], decide_first};
      farrow_interp <= line_interp[8];
      farrow_first  <= line_first[8];
    end
  end

  always_ff @(posedge back_clk) begin
    line_ontime   <= {line_ontime[7:2], decide_ontime};
    line_slot     <= {line_slot[7:2], decide_slot};
    line_mu       <= {line_mu[4:2], decide_mu};
    farrow_ontime <= line_ontime[8];
    farrow_slot   <= line_slot[8];
  end

  // --------------------------------------------------------------------------
  // Interpolator, one rail each for I and Q
  // --------------------------------------------------------------------------

  // Each Horner step takes two stages. The first forms the products with the
  // two bytes of mu, the second adds them with the coefficient and the
  // rounding constant, since c + rhu(x mu, 16) = (65536 c + x mu + 32768) >>> 16
  // exactly.
  logic [15:0] interpolant [2];

  assign farrow_i = interpolant[0];
  assign farrow_q = interpolant[1];

  for (genvar r = 0; r < 2; r++) begin : g_rail
    logic signed [15:0] s0;
    logic signed [15:0] s1;
    logic signed [15:0] s2;
    logic signed [15:0] s3;

    assign s0 = tap[0][31-16*r -: 16];
    assign s1 = tap[1][31-16*r -: 16];
    assign s2 = tap[2][31-16*r -: 16];
    assign s3 = tap[3][31-16*r -: 16];

    // Coefficients
    logic signed [18:0] c3_f1;
    logic signed [19:0] c2_f1;
    logic signed [19:0] c1_f1;
    logic signed [15:0] s1_f1;

    always_ff @(posedge back_clk) begin
      c3_f1 <= s3 - s0 + 3 * (s1 - s2);
      c2_f1 <= 3 * (s0 + s2) - 6 * s1;
      c1_f1 <= 6 * s2 - 2 * s0 - 3 * s1 - s3;
      s1_f1 <= s1;
    end

    // c3 times mu
    logic signed [26:0] high3_f2;
    logic signed [26:0] low3_f2;
    logic signed [19:0] c2_f2;
    logic signed [19:0] c1_f2;
    logic signed [15:0] s1_f2;

    always_ff @(posedge back_clk) begin
      high3_f2 <= c3_f1 * $signed({1'b0, decide_mu[15:8]});
      low3_f2  <= c3_f1 * $signed({1'b0, decide_mu[7:0]});
      c2_f2    <= c2_f1;
      c1_f2    <= c1_f1;
      s1_f2    <= s1_f1;
    end

    // d2
    logic signed [36:0] sum2;
    logic signed [20:0] d2_f3;
    logic signed [19:0] c1_f3;
    logic signed [15:0] s1_f3;

    assign sum2 = c2_f2 * 65536 + high3_f2 * 256 + low3_f2 + 32768;

    always_ff @(posedge back_clk) begin
      d2_f3 <= sum2[36:16];
      c1_f3 <= c1_f2;
      s1_f3 <= s1_f2;
    end

    // d2 times mu
    logic signed [28:0] high2_f4;
    logic signed [28:0] low2_f4;
    logic signed [19:0] c1_f4;
    logic signed [15:0] s1_f4;

    always_ff @(posedge back_clk) begin
      high2_f4 <= d2_f3 * $signed({1'b0, line_mu[3][15:8]});
      low2_f4  <= d2_f3 * $signed({1'b0, line_mu[3][7:0]});
      c1_f4    <= c1_f3;
      s1_f4    <= s1_f3;
    end

    // d1
    logic signed [36:0] sum1;
    logic signed [20:0] d1_f5;
    logic signed [15:0] s1_f5;

    assign sum1 = c1_f4 * 65536 + high2_f4 * 256 + low2_f4 + 32768;

    always_ff @(posedge back_clk) begin
      d1_f5 <= sum1[36:16];
      s1_f5 <= s1_f4;
    end

    // d1 times mu
    logic signed [28:0] high1_f6;
    logic signed [28:0] low1_f6;
    logic signed [15:0] s1_f6;

    always_ff @(posedge back_clk) begin
      high1_f6 <= d1_f5 * $signed({1'b0, line_mu[5][15:8]});
      low1_f6  <= d1_f5 * $signed({1'b0, line_mu[5][7:0]});
      s1_f6    <= s1_f5;
    end

    // d0, with c0 = 6 s1
    logic signed [37:0] sum0;
    logic signed [21:0] d0_f7;

    assign sum0 = s1_f6 * 393216 + high1_f6 * 256 + low1_f6 + 32768;

    always_ff @(posedge back_clk) begin
      d0_f7 <= sum0[37:16];
    end

    // Division by six, with 10923 = 21 * 512 + 171
    logic signed [25:0] high0_f8;
    logic signed [29:0] low0_f8;

    always_ff @(posedge back_clk) begin
      high0_f8 <= d0_f7 * 21;
      low0_f8  <= d0_f7 * 171;
    end

    // Round and saturate
    logic signed [35:0] sum_z;
    logic signed [19:0] rounded;

    assign sum_z   = high0_f8 * 512 + low0_f8 + 32768;
    assign rounded = sum_z[35:16];

    always_ff @(posedge back_clk) begin
      if (rounded > 32767) begin
        interpolant[r] <= 16'h7fff;
      end else if (rounded < -32768) begin
        interpolant[r] <= 16'h8000;
      end else begin
        interpolant[r] <= rounded[15:0];
      end
    end
  end

endmodule
