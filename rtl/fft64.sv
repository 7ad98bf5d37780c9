// ============================================================================
// fft64.sv: 64-point radix-2^2 delay feedback FFT
// ============================================================================

module fft64 (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_first,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,
  output logic        out_valid,
  output logic [5:0]  out_pos,
  output logic [15:0] out_re,
  output logic [15:0] out_im
);

  // ==========================================================================
  // Schedule
  // ==========================================================================

  // Advances from the input register to the input of each stage
  localparam int S2_AT  = 33;
  localparam int T1_AT  = S2_AT + 17;
  localparam int S3_AT  = T1_AT + 3;
  localparam int S4_AT  = S3_AT + 9;
  localparam int T2_AT  = S4_AT + 5;
  localparam int S5_AT  = T2_AT + 3;
  localparam int S6_AT  = S5_AT + 3;
  localparam int OUT_AT = S6_AT + 2;

  // Input register and frame position
  logic [31:0] x0;
  logic [5:0]  pos;

  always_ff @(posedge clk) begin
    x0 <= {in_re, in_im};
  end

  always_ff @(posedge clk) begin
    if (rst || in_first) begin
      pos <= 6'd0;
    end else begin
      pos <= pos + 6'd1;
    end
  end

  // Stage controls, decoded a step early and registered
  logic [5:0] s2_pos;
  logic [5:0] t1_pos;
  logic [3:0] s3_pos;
  logic [3:0] s4_pos;
  logic [3:0] t2_pos;
  logic [1:0] s5_pos;
  logic [1:0] s6_pos;
  logic [5:0] out_pos_next;

  assign s2_pos       = pos + 6'(1 - S2_AT);
  assign t1_pos       = pos + 6'(2 - T1_AT);
  assign s3_pos       = pos[3:0] + 4'(1 - S3_AT);
  assign s4_pos       = pos[3:0] + 4'(1 - S4_AT);
  assign t2_pos       = pos[3:0] + 4'(2 - T2_AT);
  assign s5_pos       = pos[1:0] + 2'(1 - S5_AT);
  assign s6_pos       = pos[1:0] + 2'(1 - S6_AT);
  assign out_pos_next = pos + 6'(1 - OUT_AT);

  logic       s2_sel;
  logic       s2_rot;
  logic       s3_sel;
  logic       s4_sel;
  logic       s4_rot;
  logic       s5_sel;
  logic       s6_sel;
  logic       s6_rot;
  logic [5:0] t1_exponent;
  logic [3:0] t2_exponent;

  always_ff @(posedge clk) begin
    s2_sel   <= s2_pos[4];
    s2_rot   <= s2_pos[5] & s2_pos[4];
    s3_sel   <= s3_pos[3];
    s4_sel   <= s4_pos[2];
    s4_rot   <= s4_pos[3] & s4_pos[2];
    s5_sel   <= s5_pos[1];
    s6_sel   <= s6_pos[0];
    s6_rot   <= s6_pos[1] & s6_pos[0];
    out_pos  <= out_pos_next;
  end

  // Twiddle exponents n3 (k1 + 2 k2)
  always_ff @(posedge clk) begin
    t1_exponent <= t1_pos[3:0] * {t1_pos[4], t1_pos[5]};
    t2_exponent <= t2_pos[1:0] * {t2_pos[2], t2_pos[3]};
  end

  // Output valid from the first frame after reset
  logic [6:0] fill_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_count <= 7'd0;
    end else if (!out_valid && (fill_count != 7'd0 || in_first)) begin
      fill_count <= fill_count + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (fill_count == 7'(OUT_AT)) begin
      out_valid <= 1'b1;
    end
  end

  // ==========================================================================
  // Stage pair of 64
  // ==========================================================================

  // BF2I, 32 words in the register file
  logic [31:0] s1_fb;
  logic [31:0] s1_dly;
  logic [31:0] s1_sum;
  logic [31:0] s1_dif;
  logic [31:0] s1_y;

  fft_bfly u_bf1 (
    .a   (s1_dly),
    .b   (x0),
    .rot (1'b0),
    .sum (s1_sum),
    .dif (s1_dif)
  );

  always_ff @(posedge clk) begin
    s1_fb <= pos[5] ? s1_dif : x0;
    s1_y  <= pos[5] ? s1_sum : s1_dly;
  end

  fft_ram u_dly32 (
    .clk     (clk),
    .rst     (rst),
    .wr_data (s1_fb),
    .rd_data (s1_dly)
  );

  // BF2II
  logic [31:0] s2_y;

  fft_sdf #(
    .DEPTH (16)
  ) u_s2 (
    .clk (clk),
    .sel (s2_sel),
    .rot (s2_rot),
    .x   (s1_y),
    .y   (s2_y)
  );

  // Twiddles of 64
  logic [31:0] t1_y;

  fft_tmul u_t1 (
    .clk   (clk),
    .angle (t1_exponent),
    .x     (s2_y),
    .y     (t1_y)
  );

  // ==========================================================================
  // Stage pair of 16
  // ==========================================================================

  logic [31:0] s3_y;
  logic [31:0] s4_y;
  logic [31:0] t2_y;

  fft_sdf #(
    .DEPTH (8)
  ) u_s3 (
    .clk (clk),
    .sel (s3_sel),
    .rot (1'b0),
    .x   (t1_y),
    .y   (s3_y)
  );

  fft_sdf #(
    .DEPTH (4)
  ) u_s4 (
    .clk (clk),
    .sel (s4_sel),
    .rot (s4_rot),
    .x   (s3_y),
    .y   (s4_y)
  );

  // The table steps by 2 pi / 64, so the exponent of W16 counts four steps
  fft_tmul u_t2 (
    .clk   (clk),
    .angle ({t2_exponent, 2'b00}),
    .x     (s4_y),
    .y     (t2_y)
  );

  // ==========================================================================
  // Stage pair of 4
  // ==========================================================================

  logic [31:0] s5_y;
  logic [31:0] s6_y;

  fft_sdf #(
    .DEPTH (2)
  ) u_s5 (
    .clk (clk),
    .sel (s5_sel),
    .rot (1'b0),
    .x   (t2_y),
    .y   (s5_y)
  );

  fft_sdf #(
    .DEPTH (1)
  ) u_s6 (
    .clk (clk),
    .sel (s6_sel),
    .rot (s6_rot),
    .x   (s5_y),
    .y   (s6_y)
  );

  assign out_re = s6_y[31:16];
  assign out_im = s6_y[15:0];

endmodule
