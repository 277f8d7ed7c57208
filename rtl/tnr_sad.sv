// Motion decision for one quad per cycle.
// The first stage forms the absolute differences of the current patch against both references and
// adds them up by patch row, together with the four-pixel sums of the quad itself. The second stage
// finishes both SADs, picks the block vector only when its SAD is strictly lower, and forms the luma
// change (current quad sum minus reference quad sum) for both candidates so chroma can choose later.
module tnr_sad (
  input  logic                                         clk,
  input  logic                                         rst,
  input  logic                                         scan_en,

  input  logic                                         select_valid,
  input  logic                                         select_first,
  input  logic [2:0]                                   select_row,
  input  logic [2:0]                                   select_col,
  input  logic [7:0]                                   select_noise_scale,
  input  logic                                         select_history_reset,
  input  logic [tnr_pkg::SAD_N*tnr_pkg::SAD_N*8-1:0]   patch_cur,
  input  logic [tnr_pkg::SAD_N*tnr_pkg::SAD_N*8-1:0]   patch_zero,
  input  logic [tnr_pkg::SAD_N*tnr_pkg::SAD_N*8-1:0]   patch_vec,

  output logic                                         sum_valid,
  output logic [3:0]                                   sum_brightness,
  output logic [7:0]                                   sum_noise_scale,

  output logic                                         sad_valid,
  output logic                                         sad_first,
  output logic [2:0]                                   sad_row,
  output logic [2:0]                                   sad_col,
  output logic                                         sad_history_reset,
  output logic [11:0]                                  sad_value,
  output logic                                         sad_use_vec,
  output logic signed [10:0]                           sad_change_zero,
  output logic signed [10:0]                           sad_change_vec,
  output logic [31:0]                                  sad_quad_cur,
  output logic [31:0]                                  sad_quad_zero,
  output logic [31:0]                                  sad_quad_vec
);

  localparam int N = tnr_pkg::SAD_N;
  localparam int OFF = tnr_pkg::SAD_OFFSET;

  function automatic logic [7:0] abs_difference(input logic [7:0] a, input logic [7:0] b);
    logic [8:0] difference;
    difference = {1'b0, a} - {1'b0, b};
    if (difference[8]) begin
      return b - a;
    end
    return difference[7:0];
  endfunction

  // Absolute differences and row sums
  logic [9:0] zero_row_next [N];
  logic [9:0] vec_row_next [N];

  always_comb begin
    for (int i = 0; i < N; i++) begin
      zero_row_next[i] = 10'd0;
      vec_row_next[i] = 10'd0;
      for (int j = 0; j < N; j++) begin
        zero_row_next[i] += 10'(abs_difference(patch_cur[8*(N*i+j) +: 8], patch_zero[8*(N*i+j) +: 8]));
        vec_row_next[i] += 10'(abs_difference(patch_cur[8*(N*i+j) +: 8], patch_vec[8*(N*i+j) +: 8]));
      end
    end
  end

  // Quad pixels and their sums
  logic [31:0] quad_cur_next;
  logic [31:0] quad_zero_next;
  logic [31:0] quad_vec_next;
  logic [9:0]  sum_cur_next;
  logic [9:0]  sum_zero_next;
  logic [9:0]  sum_vec_next;

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      for (int b = 0; b < 2; b++) begin
        quad_cur_next[8*(2*a+b) +: 8] = patch_cur[8*(N*(OFF+a)+OFF+b) +: 8];
        quad_zero_next[8*(2*a+b) +: 8] = patch_zero[8*(N*(OFF+a)+OFF+b) +: 8];
        quad_vec_next[8*(2*a+b) +: 8] = patch_vec[8*(N*(OFF+a)+OFF+b) +: 8];
      end
    end
    sum_cur_next = 10'(quad_cur_next[7:0]) + 10'(quad_cur_next[15:8]) + 10'(quad_cur_next[23:16]) + 10'(quad_cur_next[31:24]);
    sum_zero_next = 10'(quad_zero_next[7:0]) + 10'(quad_zero_next[15:8]) + 10'(quad_zero_next[23:16]) + 10'(quad_zero_next[31:24]);
    sum_vec_next = 10'(quad_vec_next[7:0]) + 10'(quad_vec_next[15:8]) + 10'(quad_vec_next[23:16]) + 10'(quad_vec_next[31:24]);
  end

  // Stage 3 registers
  logic        sum_first;
  logic [2:0]  sum_row;
  logic [2:0]  sum_col;
  logic        sum_history_reset;
  logic [9:0]  zero_row_sum [N];
  logic [9:0]  vec_row_sum [N];
  logic [9:0]  sum_cur;
  logic [9:0]  sum_zero;
  logic [9:0]  sum_vec;
  logic [31:0] quad_cur;
  logic [31:0] quad_zero;
  logic [31:0] quad_vec;
  logic        stage3_clk;

  tnr_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= select_valid;
    end
  end

  always_ff @(posedge stage3_clk) begin
    sum_first <= select_first;
    sum_row <= select_row;
    sum_col <= select_col;
    sum_noise_scale <= select_noise_scale;
    sum_history_reset <= select_history_reset;
    zero_row_sum <= zero_row_next;
    vec_row_sum <= vec_row_next;
    sum_cur <= sum_cur_next;
    sum_zero <= sum_zero_next;
    sum_vec <= sum_vec_next;
    quad_cur <= quad_cur_next;
    quad_zero <= quad_zero_next;
    quad_vec <= quad_vec_next;
  end

  assign sum_brightness = sum_cur[9:6];

  // Totals and decision
  logic [11:0] sad_zero_next;
  logic [11:0] sad_vec_next;
  logic        use_vec_next;

  always_comb begin
    sad_zero_next = 12'd0;
    sad_vec_next = 12'd0;
    for (int i = 0; i < N; i++) begin
      sad_zero_next += 12'(zero_row_sum[i]);
      sad_vec_next += 12'(vec_row_sum[i]);
    end
    use_vec_next = sad_vec_next < sad_zero_next;
  end

  // Stage 4 registers
  logic stage4_clk;

  tnr_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      sad_valid <= 1'b0;
    end else begin
      sad_valid <= sum_valid;
    end
  end

  always_ff @(posedge stage4_clk) begin
    sad_first <= sum_first;
    sad_row <= sum_row;
    sad_col <= sum_col;
    sad_history_reset <= sum_history_reset;
    sad_use_vec <= use_vec_next;
    if (use_vec_next) begin
      sad_value <= sad_vec_next;
    end else begin
      sad_value <= sad_zero_next;
    end
    sad_change_zero <= $signed({1'b0, sum_cur}) - $signed({1'b0, sum_zero});
    sad_change_vec <= $signed({1'b0, sum_cur}) - $signed({1'b0, sum_vec});
    sad_quad_cur <= quad_cur;
    sad_quad_zero <= quad_zero;
    sad_quad_vec <= quad_vec;
  end

endmodule
