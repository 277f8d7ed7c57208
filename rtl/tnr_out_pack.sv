// Output word packing, port register and credit return.
// Each blended quad is written into one of three luma word slots and into a ring of five chroma
// words, and a luma word is sent as soon as its quad row is complete. The four chroma words of a
// block follow its eighth luma word. A credit goes back to the sequencer when a luma word leaves for
// the port, except that the credit of a block's last luma word waits until the block's first chroma
// word has left: with three credits this keeps the next block's third quad row out of the ring slot
// that still holds that chroma word. The port register drives the pins directly, and a one-word skid
// in front of it leaves out_ready with only the port register, the skid flag and the counters to drive.
module tnr_out_pack (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_block,
  input  logic         scan_en,

  input  logic         blend_valid,
  input  logic [2:0]   blend_row,
  input  logic [2:0]   blend_col,
  input  logic [31:0]  blend_luma,
  input  logic [15:0]  blend_chroma,

  output logic [255:0] out_data,
  output logic         out_valid,
  output logic         out_last,
  input  logic         out_ready,

  output logic         pack_credit_return,
  output logic [1:0]   ev_blocks,
  output logic [1:0]   ev_out_stall
);

  localparam int LUMA_SLOTS = 3;
  localparam int CHROMA_WORDS = 5;

  // Write pointers
  logic       row_done;
  logic       block_done;
  logic [1:0] luma_write_slot;
  logic [2:0] chroma_write_base;
  logic [2:0] chroma_write_sum;
  logic [2:0] chroma_write_word;

  assign row_done = blend_valid && blend_col == 3'd7;
  assign block_done = row_done && blend_row == 3'd7;
  assign chroma_write_sum = chroma_write_base + {1'b0, blend_row[2:1]};

  always_comb begin
    if (chroma_write_sum >= 3'(CHROMA_WORDS)) begin
      chroma_write_word = chroma_write_sum - 3'(CHROMA_WORDS);
    end else begin
      chroma_write_word = chroma_write_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      luma_write_slot <= 2'd0;
      chroma_write_base <= 3'd0;
    end else begin
      if (row_done) begin
        if (luma_write_slot == 2'(LUMA_SLOTS - 1)) begin
          luma_write_slot <= 2'd0;
        end else begin
          luma_write_slot <= luma_write_slot + 2'd1;
        end
      end
      // the next block starts four words on, which is one word back around the ring of five
      if (block_done) begin
        if (chroma_write_base == 3'd0) begin
          chroma_write_base <= 3'(CHROMA_WORDS - 1);
        end else begin
          chroma_write_base <= chroma_write_base - 3'd1;
        end
      end
    end
  end

  // Luma word slots, one gated group per quad column
  // A slot's inputs see the blended quads only while that slot is written, so the inputs of
  // the other slots' registers stay still.
  logic [255:0] luma_word [LUMA_SLOTS];

  for (genvar s = 0; s < LUMA_SLOTS; s++) begin : g_luma_slot
    logic [31:0] slot_luma;

    assign slot_luma = (luma_write_slot == 2'(s)) ? blend_luma : 32'd0;

    for (genvar g = 0; g < 8; g++) begin : g_group
      logic [15:0] upper;
      logic [15:0] lower;
      logic        group_clk;

      tnr_clock_gate u_gate (
        .clk         (clk),
        .enable      (blend_valid && luma_write_slot == 2'(s) && blend_col == 3'(g)),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
      );

      always_ff @(posedge group_clk) begin
        upper <= slot_luma[15:0];
        lower <= slot_luma[31:16];
      end

      assign luma_word[s][16*g +: 16] = upper;
      assign luma_word[s][128 + 16*g +: 16] = lower;
    end
  end

  // Chroma ring, one gated group per pair, with the inputs held still outside the word written
  logic [255:0] chroma_word [CHROMA_WORDS];

  for (genvar w = 0; w < CHROMA_WORDS; w++) begin : g_chroma_word
    logic [15:0] word_chroma;

    assign word_chroma = (chroma_write_word == 3'(w)) ? blend_chroma : 16'd0;

    for (genvar g = 0; g < 16; g++) begin : g_group
      logic [15:0] pair;
      logic        group_clk;

      tnr_clock_gate u_gate (
        .clk         (clk),
        .enable      (blend_valid && chroma_write_word == 3'(w) && {blend_row[0], blend_col} == 4'(g)),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
      );

      always_ff @(posedge group_clk) begin
        pair <= word_chroma;
      end

      assign chroma_word[w][16*g +: 16] = pair;
    end
  end

  // Send order: luma words 0 to 7, then chroma words 0 to 3
  logic [3:0]   send_word;
  logic [1:0]   luma_read_slot;
  logic [2:0]   chroma_read_word;
  logic [1:0]   luma_ready;
  logic         send_luma;
  logic         send;
  logic         skid_valid;
  logic [255:0] source_data;
  logic         source_last;

  assign send_luma = !send_word[3];
  assign send = !skid_valid && (!send_luma || luma_ready != 2'd0);
  assign source_last = send_word == 4'd11;

  always_comb begin
    source_data = chroma_word[0];
    if (send_luma) begin
      case (luma_read_slot)
        2'd1: source_data = luma_word[1];
        2'd2: source_data = luma_word[2];
        default: source_data = luma_word[0];
      endcase
    end else begin
      case (chroma_read_word)
        3'd1: source_data = chroma_word[1];
        3'd2: source_data = chroma_word[2];
        3'd3: source_data = chroma_word[3];
        3'd4: source_data = chroma_word[4];
        default: source_data = chroma_word[0];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      send_word <= 4'd0;
      luma_read_slot <= 2'd0;
      chroma_read_word <= 3'd0;
      luma_ready <= 2'd0;
      pack_credit_return <= 1'b0;
    end else begin
      if (send) begin
        if (source_last) begin
          send_word <= 4'd0;
        end else begin
          send_word <= send_word + 4'd1;
        end
      end
      if (send && send_luma) begin
        if (luma_read_slot == 2'(LUMA_SLOTS - 1)) begin
          luma_read_slot <= 2'd0;
        end else begin
          luma_read_slot <= luma_read_slot + 2'd1;
        end
      end
      if (send && !send_luma) begin
        if (chroma_read_word == 3'(CHROMA_WORDS - 1)) begin
          chroma_read_word <= 3'd0;
        end else begin
          chroma_read_word <= chroma_read_word + 3'd1;
        end
      end
      if (row_done && !(send && send_luma)) begin
        luma_ready <= luma_ready + 2'd1;
      end else if (!row_done && send && send_luma) begin
        luma_ready <= luma_ready - 2'd1;
      end
      pack_credit_return <= send && send_word != 4'd7 && send_word <= 4'd8;
    end
  end

  // Port register and skid
  logic         port_valid;
  logic         accepted;
  logic         port_free;
  logic         port_load;
  logic [255:0] skid_data;
  logic         skid_last;
  logic         skid_clk;
  logic         port_clk;

  assign out_valid = port_valid && !port_block;
  assign accepted = out_valid && out_ready;
  assign port_free = !port_valid || accepted;
  assign port_load = port_free && (skid_valid || send);

  tnr_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= source_data;
    skid_last <= source_last;
  end

  tnr_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (skid_valid) begin
      out_data <= skid_data;
    end else begin
      out_data <= source_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      if (port_free) begin
        port_valid <= skid_valid || send;
      end
      if (port_load) begin
        out_last <= skid_valid ? skid_last : source_last;
      end
      if (skid_valid) begin
        skid_valid <= !port_free;
      end else begin
        skid_valid <= send && !port_free;
      end
    end
  end

  // Event counts
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_blocks <= 2'd0;
      ev_out_stall <= 2'd0;
    end else begin
      if (accepted && out_last) begin
        ev_blocks <= ev_blocks + 2'd1;
      end
      if (out_valid && !out_ready) begin
        ev_out_stall <= ev_out_stall + 2'd1;
      end
    end
  end

endmodule
