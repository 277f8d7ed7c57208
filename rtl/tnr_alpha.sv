// Current-frame weight for each quad.
// Stage 4 looks up the noise curve by brightness and scales it by the block's noise scale, stage 5
// multiplies by the SAD and saturates the table index, and stage 6 reads the alpha table. Stage 6
// also forms the chroma alpha from the quad's alpha and the one before it, which is the quad to its
// left because quads arrive in raster order. The curve and the alpha table are working copies that
// load when the block's first quad enters the stage that reads them.
module tnr_alpha (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         select_valid,
  input  logic         select_first,

  input  logic         sum_valid,
  input  logic [3:0]   sum_brightness,
  input  logic [7:0]   sum_noise_scale,

  input  logic         sad_valid,
  input  logic         sad_first,
  input  logic [2:0]   sad_col,
  input  logic         sad_history_reset,
  input  logic [11:0]  sad_value,

  input  logic [127:0] table_curve,
  input  logic [111:0] table_alpha,

  output logic [6:0]   alpha_luma,
  output logic [6:0]   alpha_chroma
);

  // Curve working copy
  logic [127:0] curve;
  logic         curve_load;
  logic         curve_clk;

  assign curve_load = select_valid & select_first;

  tnr_clock_gate u_curve_gate (
    .clk         (clk),
    .enable      (curve_load | rst),
    .test_enable (scan_en),
    .gated_clk   (curve_clk)
  );

  always_ff @(posedge curve_clk) begin
    if (rst) begin
      curve <= {16{8'd16}};
    end else begin
      curve <= table_curve;
    end
  end

  // Stage 4: curve entry times noise scale
  logic [15:0] scale;
  logic        scale_clk;

  tnr_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    scale <= curve[8*sum_brightness +: 8] * sum_noise_scale;
  end

  // Stage 5: SAD times scale, index saturated at 15
  logic [27:0] product;
  logic [3:0]  index_next;

  always_comb begin
    product = sad_value * scale;
    if (|product[27:16]) begin
      index_next = 4'd15;
    end else begin
      index_next = product[15:12];
    end
  end

  logic       index_valid;
  logic [3:0] index;
  logic [2:0] index_col;
  logic       index_history_reset;
  logic       index_clk;

  tnr_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (sad_valid),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      index_valid <= 1'b0;
    end else begin
      index_valid <= sad_valid;
    end
  end

  always_ff @(posedge index_clk) begin
    index <= index_next;
    index_col <= sad_col;
    index_history_reset <= sad_history_reset;
  end

  // Alpha table working copy
  logic [111:0] alpha_table;
  logic         table_load;
  logic         table_clk;

  assign table_load = sad_valid & sad_first;

  tnr_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_load | rst),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (rst) begin
      alpha_table <= {16{7'd64}};
    end else begin
      alpha_table <= table_alpha;
    end
  end

  // Stage 6: table, history reset, chroma alpha
  logic [6:0] entry;
  logic [6:0] alpha_next;
  logic [6:0] chroma_next;

  always_comb begin
    entry = alpha_table[7*index +: 7];
    if (index_history_reset || entry > 7'd64) begin
      alpha_next = 7'd64;
    end else begin
      alpha_next = entry;
    end
    if (index_col != 3'd0 && alpha_luma > alpha_next) begin
      chroma_next = alpha_luma;
    end else begin
      chroma_next = alpha_next;
    end
  end

  logic alpha_clk;

  tnr_clock_gate u_alpha_gate (
    .clk         (clk),
    .enable      (index_valid),
    .test_enable (scan_en),
    .gated_clk   (alpha_clk)
  );

  // alpha_luma holds the previous quad's alpha until the next valid quad, which the chroma alpha reads
  always_ff @(posedge alpha_clk) begin
    alpha_luma <= alpha_next;
    alpha_chroma <= chroma_next;
  end

endmodule
