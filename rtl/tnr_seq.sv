// Quad sequencer: issues one quad per cycle in raster order and advances the row registers.
// A quad row starts only with an output credit, and the row registers advance once its eighth quad has
// issued and the rows of the next quad row are loaded. At a block's first issue the staged tables are
// taken when a commit is pending, so every block runs on one table set.
module tnr_seq #(
  parameter int PACK_ROW_CREDITS = 3
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         loads_done,
  input  logic [4:0]   load_mv_x,
  input  logic [4:0]   load_mv_y,
  input  logic [7:0]   load_noise_scale,
  input  logic         load_history_reset,
  input  logic         load_frame_start,
  output logic         advance,
  output logic         last_row,

  output logic         issue_valid,
  output logic [2:0]   issue_row,
  output logic [2:0]   issue_col,
  output logic         issue_first,
  output logic         issue_last,
  output logic [4:0]   issue_mv_x,
  output logic [4:0]   issue_mv_y,
  output logic [7:0]   issue_noise_scale,
  output logic         issue_history_reset,

  input  logic         pack_credit_return,

  input  logic [127:0] stage_curve,
  input  logic [111:0] stage_alpha,
  input  logic [7:0]   stage_gain_cb,
  input  logic [7:0]   stage_gain_cr,
  input  logic         commit_pending,
  input  logic         commit_frame_sync,
  output logic         commit_toggle,
  output logic [127:0] table_curve,
  output logic [111:0] table_alpha,
  output logic [7:0]   table_gain_cb,
  output logic [7:0]   table_gain_cr
);

  localparam int CREDIT_BITS = $clog2(PACK_ROW_CREDITS + 1);

  logic [2:0]             quad_row;
  logic [2:0]             quad_col;
  logic                   row_open;
  logic [CREDIT_BITS-1:0] credits;
  logic                   credit_take;
  logic                   rows_free;
  logic                   frame_start;
  logic                   take_tables;
  logic                   table_clock;

  // issue
  assign issue_valid = row_open & ((quad_col != 3'd0) | (credits != '0));
  assign issue_row = quad_row;
  assign issue_col = quad_col;
  assign issue_first = (quad_row == 3'd0) & (quad_col == 3'd0);
  assign issue_last = last_row & (quad_col == 3'd7);
  assign credit_take = issue_valid & (quad_col == 3'd0);

  // advance once the row has issued and the next rows are in
  assign rows_free = ~row_open | (issue_valid & (quad_col == 3'd7));
  assign advance = rows_free & loads_done;

  // quad position
  // last_row is a flop of its own because it steers the inputs of every row register.
  always_ff @(posedge clk) begin
    if (rst) begin
      quad_row <= 3'd7;
      last_row <= 1'b1;
      quad_col <= 3'd0;
      row_open <= 1'b0;
    end else if (advance) begin
      quad_row <= quad_row + 3'd1;
      last_row <= (quad_row == 3'd6);
      quad_col <= 3'd0;
      row_open <= 1'b1;
    end else if (issue_valid) begin
      quad_col <= quad_col + 3'd1;
      if (quad_col == 3'd7) begin
        row_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDIT_BITS'(PACK_ROW_CREDITS);
    end else begin
      credits <= credits - CREDIT_BITS'(credit_take) + CREDIT_BITS'(pack_credit_return);
    end
  end

  // descriptor of the issuing block
  logic descriptor_clock;

  tnr_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      ((advance & last_row) | rst),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clock)
  );

  always_ff @(posedge descriptor_clock) begin
    if (rst) begin
      issue_mv_x <= 5'd0;
      issue_mv_y <= 5'd0;
      issue_noise_scale <= 8'd0;
      issue_history_reset <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      issue_mv_x <= load_mv_x;
      issue_mv_y <= load_mv_y;
      issue_noise_scale <= load_noise_scale;
      issue_history_reset <= load_history_reset;
      frame_start <= load_frame_start;
    end
  end

  // table take at the block's first issue
  assign take_tables = issue_valid & issue_first & commit_pending & (~commit_frame_sync | frame_start);

  tnr_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (take_tables | rst),
    .test_enable (scan_en),
    .gated_clk   (table_clock)
  );

  always_ff @(posedge table_clock) begin
    if (rst) begin
      table_curve <= {16{8'd16}};
      table_alpha <= {16{7'd64}};
      table_gain_cb <= 8'd0;
      table_gain_cr <= 8'd0;
    end else begin
      table_curve <= stage_curve;
      table_alpha <= stage_alpha;
      table_gain_cb <= stage_gain_cb;
      table_gain_cr <= stage_gain_cr;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_toggle <= 1'b0;
    end else if (take_tables) begin
      commit_toggle <= ~commit_toggle;
    end
  end

`ifndef SYNTHESIS
  // checks start once the reset has acted
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && checks_on) begin
      assert (!(advance && row_open && !issue_valid))
        else $error("advance inside a quad row");
      assert (!(pack_credit_return && !credit_take && credits == CREDIT_BITS'(PACK_ROW_CREDITS)))
        else $error("credit returned beyond the initial count");
    end
  end
`endif

endmodule
