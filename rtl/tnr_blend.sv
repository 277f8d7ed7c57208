// Luma and chroma blend, out = ref + ((alpha * (cur - ref) + 32) >>> 6).
// The luma reference and difference are formed at stage 5 and wait one stage for alpha. Stage 7
// multiplies for the four luma pixels and the CbCr pair, and stage 8 rounds and adds the reference.
// The result always lies in 0 to 255, so no clip is needed.
module tnr_blend (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         sad_valid,
  input  logic [2:0]   sad_row,
  input  logic [2:0]   sad_col,
  input  logic         sad_use_vec,
  input  logic [31:0]  sad_quad_cur,
  input  logic [31:0]  sad_quad_zero,
  input  logic [31:0]  sad_quad_vec,

  input  logic [6:0]   alpha_luma,
  input  logic [6:0]   alpha_chroma,
  input  logic [15:0]  chroma_ref,
  input  logic [17:0]  chroma_diff,

  output logic         blend_valid,
  output logic [2:0]   blend_row,
  output logic [2:0]   blend_col,
  output logic [31:0]  blend_luma,
  output logic [15:0]  blend_chroma
);

  // Stage 5: winning reference and difference
  logic [31:0] ref_next;
  logic [35:0] diff_next;

  always_comb begin
    if (sad_use_vec) begin
      ref_next = sad_quad_vec;
    end else begin
      ref_next = sad_quad_zero;
    end
    for (int p = 0; p < 4; p++) begin
      diff_next[9*p +: 9] = {1'b0, sad_quad_cur[8*p +: 8]} - {1'b0, ref_next[8*p +: 8]};
    end
  end

  logic        pick_valid;
  logic [2:0]  pick_row;
  logic [2:0]  pick_col;
  logic [31:0] pick_ref;
  logic [35:0] pick_diff;
  logic        stage5_clk;

  tnr_clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (sad_valid),
    .test_enable (scan_en),
    .gated_clk   (stage5_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= sad_valid;
    end
  end

  always_ff @(posedge stage5_clk) begin
    pick_row <= sad_row;
    pick_col <= sad_col;
    pick_ref <= ref_next;
    pick_diff <= diff_next;
  end

  // Stage 6: wait for alpha
  logic        wait_valid;
  logic [2:0]  wait_row;
  logic [2:0]  wait_col;
  logic [31:0] wait_ref;
  logic [35:0] wait_diff;
  logic        stage6_clk;

  tnr_clock_gate u_stage6_gate (
    .clk         (clk),
    .enable      (pick_valid),
    .test_enable (scan_en),
    .gated_clk   (stage6_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_valid <= 1'b0;
    end else begin
      wait_valid <= pick_valid;
    end
  end

  always_ff @(posedge stage6_clk) begin
    wait_row <= pick_row;
    wait_col <= pick_col;
    wait_ref <= pick_ref;
    wait_diff <= pick_diff;
  end

  // Stage 7: weight times difference, four luma pixels then Cb and Cr
  logic [95:0] product_next;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      product_next[16*p +: 16] = 16'($signed({1'b0, alpha_luma}) * $signed(wait_diff[9*p +: 9]));
    end
    for (int k = 0; k < 2; k++) begin
      product_next[64 + 16*k +: 16] = 16'($signed({1'b0, alpha_chroma}) * $signed(chroma_diff[9*k +: 9]));
    end
  end

  logic        weigh_valid;
  logic [2:0]  weigh_row;
  logic [2:0]  weigh_col;
  logic [47:0] weigh_ref;
  logic [95:0] weigh_product;
  logic        stage7_clk;

  tnr_clock_gate u_stage7_gate (
    .clk         (clk),
    .enable      (wait_valid),
    .test_enable (scan_en),
    .gated_clk   (stage7_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      weigh_valid <= 1'b0;
    end else begin
      weigh_valid <= wait_valid;
    end
  end

  always_ff @(posedge stage7_clk) begin
    weigh_row <= wait_row;
    weigh_col <= wait_col;
    weigh_ref <= {chroma_ref, wait_ref};
    weigh_product <= product_next;
  end

  // Stage 8: round and add the reference
  logic [47:0] out_next;

  always_comb begin
    for (int p = 0; p < 6; p++) begin
      logic signed [16:0] rounded;
      logic signed [11:0] sum;
      rounded = $signed(weigh_product[16*p +: 16]) + 17'sd32;
      sum = $signed({4'd0, weigh_ref[8*p +: 8]}) + 12'(rounded >>> 6);
      out_next[8*p +: 8] = sum[7:0];
    end
  end

  logic stage8_clk;

  tnr_clock_gate u_stage8_gate (
    .clk         (clk),
    .enable      (weigh_valid),
    .test_enable (scan_en),
    .gated_clk   (stage8_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      blend_valid <= 1'b0;
    end else begin
      blend_valid <= weigh_valid;
    end
  end

  always_ff @(posedge stage8_clk) begin
    blend_row <= weigh_row;
    blend_col <= weigh_col;
    blend_luma <= out_next[31:0];
    blend_chroma <= out_next[47:32];
  end

endmodule
