// Row registers of the quad being issued, with the column aligners that fill them.
// Each luma set (current, zero vector, block vector) keeps N rows in use and loading slots for the next quad
// row. A row clamped at the block edge fills two slots from one read, so the rows in use are exactly the
// rows the back end expects. Block-vector rows are shifted by the block vector as they are loaded, luma by
// 8 + mv_x bytes and chroma by 4 + (mv_x >>> 1) pairs.
module tnr_rows (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic [255:0]                  read_vector,
  input  logic [127:0]                  read_zero_even,
  input  logic [127:0]                  read_zero_odd,
  input  logic [255:0]                  read_chroma,
  input  logic [255:0]                  read_cur,
  input  logic                          even_load_valid,
  input  logic                          even_load_vector,
  input  logic [2:0]                    even_load_slots,
  input  logic                          odd_load_valid,
  input  logic                          odd_load_vector,
  input  logic [2:0]                    odd_load_slots,
  input  logic                          cur_load_valid,
  input  logic                          cur_load_chroma,
  input  logic                          cur_load_high,
  input  logic [2:0]                    cur_load_slots,
  input  logic                          chroma_load_valid,
  input  logic                          chroma_load_vector,
  input  logic [1:0]                    chroma_load_slots,
  input  logic [16:0]                   shift_luma,
  input  logic [8:0]                    shift_chroma,

  input  logic                          advance,
  input  logic                          last_row,
  input  logic                          issue_valid,

  output logic [tnr_pkg::SAD_N*128-1:0] luma_cur,
  output logic [tnr_pkg::SAD_N*128-1:0] luma_zero,
  output logic [tnr_pkg::SAD_N*128-1:0] luma_vec,
  output logic [127:0]                  chroma_cur,
  output logic [127:0]                  chroma_zero,
  output logic [287:0]                  chroma_vec
);

  localparam int N = tnr_pkg::SAD_N;
  localparam int OFF = tnr_pkg::SAD_OFFSET;
  localparam int LOADING = (N - OFF > 2) ? N - OFF : 2;

  // aligned rows
  logic [127:0] vector_row;
  logic [127:0] cur_row;
  logic [127:0] chroma_zero_row;
  logic [143:0] chroma_vector_row;

  assign cur_row = cur_load_high ? read_cur[255:128] : read_cur[127:0];
  assign chroma_zero_row = read_chroma[191:64];

  // block-vector luma: byte c = byte 8 + mv_x + c, shift one-hot
  always_comb begin
    vector_row = '0;
    for (int column = 0; column < 16; column++) begin
      for (int shift = 0; shift <= 16; shift++) begin
        vector_row[8*column +: 8] = vector_row[8*column +: 8]
                                  | ({8{shift_luma[shift]}} & read_vector[8*(shift + column) +: 8]);
      end
    end
  end

  // block-vector chroma: pair p = pair 4 + (mv_x >>> 1) + p, nine pairs
  always_comb begin
    chroma_vector_row = '0;
    for (int pair = 0; pair < 9; pair++) begin
      for (int shift = 0; shift + pair < 16 && shift <= 8; shift++) begin
        chroma_vector_row[16*pair +: 16] = chroma_vector_row[16*pair +: 16]
                                         | ({16{shift_chroma[shift]}} & read_chroma[16*(shift + pair) +: 16]);
      end
    end
  end

  // slot loads
  logic [LOADING-1:0] zero_load;
  logic [LOADING-1:0] zero_from_even;
  logic [LOADING-1:0] vector_load;
  logic [LOADING-1:0] cur_load;
  logic               chroma_cur_load;
  logic               chroma_zero_load;
  logic [1:0]         chroma_vector_load;

  for (genvar slot = 0; slot < LOADING; slot++) begin : g_load_enable
    assign zero_from_even[slot] = even_load_valid & ~even_load_vector & even_load_slots[slot];
    assign zero_load[slot] = zero_from_even[slot] | (odd_load_valid & ~odd_load_vector & odd_load_slots[slot]);
    assign vector_load[slot] = (even_load_valid & even_load_vector & even_load_slots[slot])
                             | (odd_load_valid & odd_load_vector & odd_load_slots[slot]);
    assign cur_load[slot] = cur_load_valid & ~cur_load_chroma & cur_load_slots[slot];
  end

  assign chroma_cur_load = cur_load_valid & cur_load_chroma;
  assign chroma_zero_load = chroma_load_valid & ~chroma_load_vector;
  assign chroma_vector_load = {2{chroma_load_valid & chroma_load_vector}} & chroma_load_slots;

  // luma loading slots
  logic [127:0] zero_loading [LOADING];
  logic [127:0] vector_loading [LOADING];
  logic [127:0] cur_loading [LOADING];

  for (genvar slot = 0; slot < LOADING; slot++) begin : g_loading
    logic         zero_clock;
    logic         vector_clock;
    logic         cur_clock;
    logic [127:0] zero_stored;
    logic [127:0] vector_stored;
    logic [127:0] cur_stored;

    tnr_clock_gate u_zero_gate (
      .clk         (clk),
      .enable      (zero_load[slot]),
      .test_enable (scan_en),
      .gated_clk   (zero_clock)
    );

    tnr_clock_gate u_vector_gate (
      .clk         (clk),
      .enable      (vector_load[slot]),
      .test_enable (scan_en),
      .gated_clk   (vector_clock)
    );

    tnr_clock_gate u_cur_gate (
      .clk         (clk),
      .enable      (cur_load[slot]),
      .test_enable (scan_en),
      .gated_clk   (cur_clock)
    );

    always_ff @(posedge zero_clock) begin
      zero_stored <= zero_from_even[slot] ? read_zero_even : read_zero_odd;
    end

    always_ff @(posedge vector_clock) begin
      vector_stored <= vector_row;
    end

    always_ff @(posedge cur_clock) begin
      cur_stored <= cur_row;
    end

    assign zero_loading[slot] = zero_stored;
    assign vector_loading[slot] = vector_stored;
    assign cur_loading[slot] = cur_stored;
  end

  // luma rows in use
  logic advance_clock;
  logic [127:0] zero_use [N];
  logic [127:0] vector_use [N];
  logic [127:0] cur_use [N];

  tnr_clock_gate u_advance_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (advance_clock)
  );

  // rows move up by two, or the next block's rows come in with row 0 repeated OFF times
  for (genvar row = 0; row < N; row++) begin : g_use
    localparam int BLOCK_SOURCE = (row - OFF > 0) ? row - OFF : 0;

    if (row < N - 2) begin : g_shift
      always_ff @(posedge advance_clock) begin
        zero_use[row] <= last_row ? zero_loading[BLOCK_SOURCE] : zero_use[row + 2];
        vector_use[row] <= last_row ? vector_loading[BLOCK_SOURCE] : vector_use[row + 2];
        cur_use[row] <= last_row ? cur_loading[BLOCK_SOURCE] : cur_use[row + 2];
      end
    end else begin : g_fill
      always_ff @(posedge advance_clock) begin
        zero_use[row] <= last_row ? zero_loading[BLOCK_SOURCE] : zero_loading[row + 2 - N];
        vector_use[row] <= last_row ? vector_loading[BLOCK_SOURCE] : vector_loading[row + 2 - N];
        cur_use[row] <= last_row ? cur_loading[BLOCK_SOURCE] : cur_loading[row + 2 - N];
      end
    end

    assign luma_zero[128*row +: 128] = zero_use[row];
    assign luma_vec[128*row +: 128] = vector_use[row];
    assign luma_cur[128*row +: 128] = cur_use[row];
  end

  // chroma rows
  logic chroma_cur_clock;
  logic chroma_zero_clock;
  logic [1:0] chroma_vector_clock;
  logic [127:0] chroma_cur_loading;
  logic [127:0] chroma_zero_loading;
  logic [143:0] chroma_vector_loading [2];
  logic [127:0] chroma_cur_use;
  logic [127:0] chroma_zero_use;
  logic [143:0] chroma_vector_use [2];

  tnr_clock_gate u_chroma_cur_gate (
    .clk         (clk),
    .enable      (chroma_cur_load),
    .test_enable (scan_en),
    .gated_clk   (chroma_cur_clock)
  );

  tnr_clock_gate u_chroma_zero_gate (
    .clk         (clk),
    .enable      (chroma_zero_load),
    .test_enable (scan_en),
    .gated_clk   (chroma_zero_clock)
  );

  always_ff @(posedge chroma_cur_clock) begin
    chroma_cur_loading <= cur_row;
  end

  always_ff @(posedge chroma_zero_clock) begin
    chroma_zero_loading <= chroma_zero_row;
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_chroma_vector
    logic [143:0] stored;

    tnr_clock_gate u_gate (
      .clk         (clk),
      .enable      (chroma_vector_load[slot]),
      .test_enable (scan_en),
      .gated_clk   (chroma_vector_clock[slot])
    );

    always_ff @(posedge chroma_vector_clock[slot]) begin
      stored <= chroma_vector_row;
    end

    assign chroma_vector_loading[slot] = stored;
  end

  // the block-vector chroma pair of rows slides down one row per quad row
  always_ff @(posedge advance_clock) begin
    chroma_cur_use <= chroma_cur_loading;
    chroma_zero_use <= chroma_zero_loading;
    chroma_vector_use[0] <= last_row ? chroma_vector_loading[0] : chroma_vector_use[1];
    chroma_vector_use[1] <= chroma_vector_loading[1];
  end

  assign chroma_cur = chroma_cur_use;
  assign chroma_zero = chroma_zero_use;
  assign chroma_vec = {chroma_vector_use[1], chroma_vector_use[0]};

`ifndef SYNTHESIS
  // checks start once the reset has acted
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  // loaded-row tracking for the issue check
  logic [LOADING-1:0] zero_loading_valid;
  logic [LOADING-1:0] vector_loading_valid;
  logic [LOADING-1:0] cur_loading_valid;
  logic [N-1:0]       zero_use_valid;
  logic [N-1:0]       vector_use_valid;
  logic [N-1:0]       cur_use_valid;
  logic               chroma_cur_loading_valid;
  logic               chroma_zero_loading_valid;
  logic [1:0]         chroma_vector_loading_valid;
  logic               chroma_cur_use_valid;
  logic               chroma_zero_use_valid;
  logic [1:0]         chroma_vector_use_valid;

  for (genvar row = 0; row < N; row++) begin : g_use_valid
    localparam int BLOCK_SOURCE = (row - OFF > 0) ? row - OFF : 0;
    logic [2:0] next_valid;

    if (row < N - 2) begin : g_shift
      assign next_valid = {zero_use_valid[row + 2], vector_use_valid[row + 2], cur_use_valid[row + 2]};
    end else begin : g_fill
      assign next_valid = {zero_loading_valid[row + 2 - N], vector_loading_valid[row + 2 - N],
                           cur_loading_valid[row + 2 - N]};
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        zero_use_valid[row] <= 1'b0;
        vector_use_valid[row] <= 1'b0;
        cur_use_valid[row] <= 1'b0;
      end else if (advance && last_row) begin
        zero_use_valid[row] <= zero_loading_valid[BLOCK_SOURCE];
        vector_use_valid[row] <= vector_loading_valid[BLOCK_SOURCE];
        cur_use_valid[row] <= cur_loading_valid[BLOCK_SOURCE];
      end else if (advance) begin
        {zero_use_valid[row], vector_use_valid[row], cur_use_valid[row]} <= next_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      zero_loading_valid <= '0;
      vector_loading_valid <= '0;
      cur_loading_valid <= '0;
      chroma_cur_loading_valid <= 1'b0;
      chroma_zero_loading_valid <= 1'b0;
      chroma_vector_loading_valid <= 2'd0;
      chroma_cur_use_valid <= 1'b0;
      chroma_zero_use_valid <= 1'b0;
      chroma_vector_use_valid <= 2'd0;
    end else if (advance) begin
      chroma_cur_use_valid <= chroma_cur_loading_valid;
      chroma_zero_use_valid <= chroma_zero_loading_valid;
      chroma_vector_use_valid[0] <= last_row ? chroma_vector_loading_valid[0] : chroma_vector_use_valid[1];
      chroma_vector_use_valid[1] <= chroma_vector_loading_valid[1];
      zero_loading_valid <= '0;
      vector_loading_valid <= '0;
      cur_loading_valid <= '0;
      chroma_cur_loading_valid <= 1'b0;
      chroma_zero_loading_valid <= 1'b0;
      chroma_vector_loading_valid <= 2'd0;
    end else begin
      zero_loading_valid <= zero_loading_valid | zero_load;
      vector_loading_valid <= vector_loading_valid | vector_load;
      cur_loading_valid <= cur_loading_valid | cur_load;
      chroma_cur_loading_valid <= chroma_cur_loading_valid | chroma_cur_load;
      chroma_zero_loading_valid <= chroma_zero_loading_valid | chroma_zero_load;
      chroma_vector_loading_valid <= chroma_vector_loading_valid | chroma_vector_load;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && checks_on) begin
      assert (!issue_valid || (&zero_use_valid && &vector_use_valid && &cur_use_valid
                               && chroma_cur_use_valid && chroma_zero_use_valid && &chroma_vector_use_valid))
        else $error("quad issued with a row that was not loaded");
      assert (!advance || !(|zero_load || |vector_load || |cur_load || chroma_cur_load || chroma_zero_load
                            || |chroma_vector_load))
        else $error("slot load at an advance");
    end
  end
`endif

endmodule
