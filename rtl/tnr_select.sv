// Patch select for one quad per cycle.
// The row buses already hold the patch rows of the current block, the zero-vector reference and the
// shifted block-vector reference, so only the column choice by quad position and the clamp at the
// block edge are left. We split that 8:1 choice over two registered stages (by the low two column
// bits, then by the high bit) so each stage gets a full cycle for half the distance from the rows.
module tnr_select (
  input  logic                                         clk,
  input  logic                                         rst,
  input  logic                                         scan_en,

  input  logic                                         issue_valid,
  input  logic                                         issue_first,
  input  logic [2:0]                                   issue_row,
  input  logic [2:0]                                   issue_col,
  input  logic [4:0]                                   issue_mv_x,
  input  logic [4:0]                                   issue_mv_y,
  input  logic [7:0]                                   issue_noise_scale,
  input  logic                                         issue_history_reset,
  input  logic [tnr_pkg::SAD_N*128-1:0]                luma_cur,
  input  logic [tnr_pkg::SAD_N*128-1:0]                luma_zero,
  input  logic [tnr_pkg::SAD_N*128-1:0]                luma_vec,
  input  logic [127:0]                                 chroma_cur,
  input  logic [127:0]                                 chroma_zero,
  input  logic [287:0]                                 chroma_vec,

  output logic                                         select_valid,
  output logic                                         select_first,
  output logic [2:0]                                   select_row,
  output logic [2:0]                                   select_col,
  output logic [4:0]                                   select_mv_x,
  output logic [4:0]                                   select_mv_y,
  output logic [7:0]                                   select_noise_scale,
  output logic                                         select_history_reset,
  output logic [tnr_pkg::SAD_N*tnr_pkg::SAD_N*8-1:0]   patch_cur,
  output logic [tnr_pkg::SAD_N*tnr_pkg::SAD_N*8-1:0]   patch_zero,
  output logic [tnr_pkg::SAD_N*tnr_pkg::SAD_N*8-1:0]   patch_vec,
  output logic [15:0]                                  pair_cur,
  output logic [15:0]                                  pair_zero,
  output logic [63:0]                                  pair_vec
);

  localparam int N = tnr_pkg::SAD_N;
  localparam int OFF = tnr_pkg::SAD_OFFSET;
  localparam int PATCH_BITS = N * N * 8;

  // Column of patch column j for quad column q, clamped to the block
  function automatic int patch_column(input int q, input int j);
    int c;
    c = 2 * q - OFF + j;
    if (c < 0) begin
      c = 0;
    end
    if (c > 15) begin
      c = 15;
    end
    return c;
  endfunction

  // Stage 1 candidates, half h holds the choice for col[2] = h
  // The half that the quad leaves unused is driven to zero, so its multiplexers and register
  // inputs stay still while that half's register holds.
  logic [2*PATCH_BITS-1:0] cur_next;
  logic [2*PATCH_BITS-1:0] zero_next;
  logic [2*PATCH_BITS-1:0] vec_next;
  logic [31:0]             pair_cur_next;
  logic [31:0]             pair_zero_next;
  logic [127:0]            pair_vec_next;

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar i = 0; i < N; i++) begin : g_row
      for (genvar j = 0; j < N; j++) begin : g_col
        localparam int BASE = 8 * ((h * N + i) * N + j);
        localparam int ROW = 128 * i;
        localparam int C0 = 8 * patch_column(4 * h + 0, j);
        localparam int C1 = 8 * patch_column(4 * h + 1, j);
        localparam int C2 = 8 * patch_column(4 * h + 2, j);
        localparam int C3 = 8 * patch_column(4 * h + 3, j);

        always_comb begin
          case (issue_col[1:0])
            2'd0: begin
              cur_next[BASE +: 8] = luma_cur[ROW + C0 +: 8];
              zero_next[BASE +: 8] = luma_zero[ROW + C0 +: 8];
              vec_next[BASE +: 8] = luma_vec[ROW + C0 +: 8];
            end
            2'd1: begin
              cur_next[BASE +: 8] = luma_cur[ROW + C1 +: 8];
              zero_next[BASE +: 8] = luma_zero[ROW + C1 +: 8];
              vec_next[BASE +: 8] = luma_vec[ROW + C1 +: 8];
            end
            2'd2: begin
              cur_next[BASE +: 8] = luma_cur[ROW + C2 +: 8];
              zero_next[BASE +: 8] = luma_zero[ROW + C2 +: 8];
              vec_next[BASE +: 8] = luma_vec[ROW + C2 +: 8];
            end
            default: begin
              cur_next[BASE +: 8] = luma_cur[ROW + C3 +: 8];
              zero_next[BASE +: 8] = luma_zero[ROW + C3 +: 8];
              vec_next[BASE +: 8] = luma_vec[ROW + C3 +: 8];
            end
          endcase
          if (issue_col[2] != 1'(h)) begin
            cur_next[BASE +: 8] = 8'd0;
            zero_next[BASE +: 8] = 8'd0;
            vec_next[BASE +: 8] = 8'd0;
          end
        end
      end
    end
  end

  // Chroma pairs: current and zero-vector pair qc, block-vector pairs qc and qc+1 of both rows
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      int first_pair;
      first_pair = 4 * h + int'(issue_col[1:0]);
      pair_cur_next[16*h +: 16] = chroma_cur[16*first_pair +: 16];
      pair_zero_next[16*h +: 16] = chroma_zero[16*first_pair +: 16];
      for (int k = 0; k < 2; k++) begin
        for (int m = 0; m < 2; m++) begin
          pair_vec_next[64*h + 32*k + 16*m +: 16] = chroma_vec[144*k + 16*(first_pair + m) +: 16];
        end
      end
      if (issue_col[2] != 1'(h)) begin
        pair_cur_next[16*h +: 16] = 16'd0;
        pair_zero_next[16*h +: 16] = 16'd0;
        pair_vec_next[64*h +: 64] = 64'd0;
      end
    end
  end

  // Stage 1 registers
  logic                    stage1_valid;
  logic                    stage1_first;
  logic [2:0]              stage1_row;
  logic [2:0]              stage1_col;
  logic [4:0]              stage1_mv_x;
  logic [4:0]              stage1_mv_y;
  logic [7:0]              stage1_noise_scale;
  logic                    stage1_history_reset;
  logic [2*PATCH_BITS-1:0] stage1_cur;
  logic [2*PATCH_BITS-1:0] stage1_zero;
  logic [2*PATCH_BITS-1:0] stage1_vec;
  logic [31:0]             stage1_pair_cur;
  logic [31:0]             stage1_pair_zero;
  logic [127:0]            stage1_pair_vec;
  logic                    stage1_clk;

  tnr_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= issue_valid;
    end
  end

  always_ff @(posedge stage1_clk) begin
    stage1_first <= issue_first;
    stage1_row <= issue_row;
    stage1_col <= issue_col;
    stage1_mv_x <= issue_mv_x;
    stage1_mv_y <= issue_mv_y;
    stage1_noise_scale <= issue_noise_scale;
    stage1_history_reset <= issue_history_reset;
  end

  // Stage 1 halves
  // Each half loads only for quads of its own column half, since stage 2 reads only the half
  // that col[2] picks.
  for (genvar h = 0; h < 2; h++) begin : g_stage1_half
    logic                  half_clk;
    logic [PATCH_BITS-1:0] cur;
    logic [PATCH_BITS-1:0] zero;
    logic [PATCH_BITS-1:0] vec;
    logic [15:0]           cur_pair;
    logic [15:0]           zero_pair;
    logic [63:0]           vec_pairs;

    tnr_clock_gate u_half_gate (
      .clk         (clk),
      .enable      (issue_valid & (issue_col[2] == 1'(h))),
      .test_enable (scan_en),
      .gated_clk   (half_clk)
    );

    always_ff @(posedge half_clk) begin
      cur <= cur_next[PATCH_BITS*h +: PATCH_BITS];
      zero <= zero_next[PATCH_BITS*h +: PATCH_BITS];
      vec <= vec_next[PATCH_BITS*h +: PATCH_BITS];
      cur_pair <= pair_cur_next[16*h +: 16];
      zero_pair <= pair_zero_next[16*h +: 16];
      vec_pairs <= pair_vec_next[64*h +: 64];
    end

    assign stage1_cur[PATCH_BITS*h +: PATCH_BITS] = cur;
    assign stage1_zero[PATCH_BITS*h +: PATCH_BITS] = zero;
    assign stage1_vec[PATCH_BITS*h +: PATCH_BITS] = vec;
    assign stage1_pair_cur[16*h +: 16] = cur_pair;
    assign stage1_pair_zero[16*h +: 16] = zero_pair;
    assign stage1_pair_vec[64*h +: 64] = vec_pairs;
  end

  // Stage 2 registers
  logic stage2_clk;

  tnr_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= stage1_valid;
    end
  end

  always_ff @(posedge stage2_clk) begin
    select_first <= stage1_first;
    select_row <= stage1_row;
    select_col <= stage1_col;
    select_mv_x <= stage1_mv_x;
    select_mv_y <= stage1_mv_y;
    select_noise_scale <= stage1_noise_scale;
    select_history_reset <= stage1_history_reset;
    if (stage1_col[2]) begin
      patch_cur <= stage1_cur[PATCH_BITS +: PATCH_BITS];
      patch_zero <= stage1_zero[PATCH_BITS +: PATCH_BITS];
      patch_vec <= stage1_vec[PATCH_BITS +: PATCH_BITS];
      pair_cur <= stage1_pair_cur[31:16];
      pair_zero <= stage1_pair_zero[31:16];
      pair_vec <= stage1_pair_vec[127:64];
    end else begin
      patch_cur <= stage1_cur[PATCH_BITS-1:0];
      patch_zero <= stage1_zero[PATCH_BITS-1:0];
      patch_vec <= stage1_vec[PATCH_BITS-1:0];
      pair_cur <= stage1_pair_cur[15:0];
      pair_zero <= stage1_pair_zero[15:0];
      pair_vec <= stage1_pair_vec[63:0];
    end
  end

endmodule
