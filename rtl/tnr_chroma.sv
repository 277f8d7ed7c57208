// Chroma reference for the quad's CbCr pair.
// Stage 3 interpolates the block-vector pair at half-pel, round half up, while the zero-vector pair
// waits beside it. Once the luma decision is known, stage 5 takes the winning pair and luma change
// and scales the change by the per-frame gain, and stage 6 adds the correction, clips, and forms
// the difference to the current pair that the blend multiplies. The gains are a working copy that
// loads as the block's first quad moves into stage 4, whose registers feed the gain multiply.
module tnr_chroma (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               select_valid,
  input  logic               select_first,
  input  logic [4:0]         select_mv_x,
  input  logic [4:0]         select_mv_y,
  input  logic [15:0]        pair_cur,
  input  logic [15:0]        pair_zero,
  input  logic [63:0]        pair_vec,

  input  logic               sad_use_vec,
  input  logic signed [10:0] sad_change_zero,
  input  logic signed [10:0] sad_change_vec,

  input  logic [7:0]         table_gain_cb,
  input  logic [7:0]         table_gain_cr,

  output logic [15:0]        chroma_ref,
  output logic [17:0]        chroma_diff
);

  // Stage 3: bilinear at half-pel
  logic [15:0] interp_next;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [7:0] p00;
      logic [7:0] p01;
      logic [7:0] p10;
      logic [7:0] p11;
      logic [8:0] across;
      logic [8:0] down;
      logic [9:0] both;
      p00 = pair_vec[8*k +: 8];
      p01 = pair_vec[16 + 8*k +: 8];
      p10 = pair_vec[32 + 8*k +: 8];
      p11 = pair_vec[48 + 8*k +: 8];
      across = 9'(p00) + 9'(p01) + 9'd1;
      down = 9'(p00) + 9'(p10) + 9'd1;
      both = 10'(p00) + 10'(p01) + 10'(p10) + 10'(p11) + 10'd2;
      case ({select_mv_y[0], select_mv_x[0]})
        2'b00: interp_next[8*k +: 8] = p00;
        2'b01: interp_next[8*k +: 8] = across[8:1];
        2'b10: interp_next[8*k +: 8] = down[8:1];
        default: interp_next[8*k +: 8] = both[9:2];
      endcase
    end
  end

  logic        interp_valid;
  logic        interp_first;
  logic [15:0] interp_vec;
  logic [15:0] interp_zero;
  logic [15:0] interp_cur;
  logic        stage3_clk;

  tnr_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      interp_valid <= 1'b0;
    end else begin
      interp_valid <= select_valid;
    end
  end

  always_ff @(posedge stage3_clk) begin
    interp_first <= select_first;
    interp_vec <= interp_next;
    interp_zero <= pair_zero;
    interp_cur <= pair_cur;
  end

  // Stage 4: wait for the decision
  logic        wait_valid;
  logic [15:0] wait_vec;
  logic [15:0] wait_zero;
  logic [15:0] wait_cur;
  logic        stage4_clk;

  tnr_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (interp_valid),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_valid <= 1'b0;
    end else begin
      wait_valid <= interp_valid;
    end
  end

  always_ff @(posedge stage4_clk) begin
    wait_vec <= interp_vec;
    wait_zero <= interp_zero;
    wait_cur <= interp_cur;
  end

  // Gain working copy
  logic [15:0] gain;
  logic        gain_load;
  logic        gain_clk;

  assign gain_load = interp_valid & interp_first;

  tnr_clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (gain_load | rst),
    .test_enable (scan_en),
    .gated_clk   (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    if (rst) begin
      gain <= 16'd0;
    end else begin
      gain <= {table_gain_cr, table_gain_cb};
    end
  end

  // Stage 5: winning reference and gain correction
  logic signed [10:0] change;
  logic [15:0]        base_next;
  logic [21:0]        correction_next;

  always_comb begin
    if (sad_use_vec) begin
      change = sad_change_vec;
      base_next = wait_vec;
    end else begin
      change = sad_change_zero;
      base_next = wait_zero;
    end
    for (int k = 0; k < 2; k++) begin
      logic signed [18:0] scaled;
      scaled = $signed(gain[8*k +: 8]) * change + 19'sd128;
      correction_next[11*k +: 11] = scaled[18:8];
    end
  end

  logic        correct_valid;
  logic [15:0] correct_base;
  logic [21:0] correct_amount;
  logic [15:0] correct_cur;
  logic        stage5_clk;

  tnr_clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (wait_valid),
    .test_enable (scan_en),
    .gated_clk   (stage5_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      correct_valid <= 1'b0;
    end else begin
      correct_valid <= wait_valid;
    end
  end

  always_ff @(posedge stage5_clk) begin
    correct_base <= base_next;
    correct_amount <= correction_next;
    correct_cur <= wait_cur;
  end

  // Stage 6: clip and difference to the current pair
  logic [15:0] ref_next;
  logic [17:0] diff_next;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic signed [11:0] corrected;
      corrected = $signed({4'd0, correct_base[8*k +: 8]}) + $signed(correct_amount[11*k +: 11]);
      if (corrected < 0) begin
        ref_next[8*k +: 8] = 8'd0;
      end else if (corrected > 255) begin
        ref_next[8*k +: 8] = 8'd255;
      end else begin
        ref_next[8*k +: 8] = corrected[7:0];
      end
      diff_next[9*k +: 9] = {1'b0, correct_cur[8*k +: 8]} - {1'b0, ref_next[8*k +: 8]};
    end
  end

  logic stage6_clk;

  tnr_clock_gate u_stage6_gate (
    .clk         (clk),
    .enable      (correct_valid),
    .test_enable (scan_en),
    .gated_clk   (stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    chroma_ref <= ref_next;
    chroma_diff <= diff_next;
  end

endmodule
