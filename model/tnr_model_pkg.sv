// Bit-exact reference model of the noise reducer, one block at a time
package tnr_model_pkg;

  // By default Verilator inlines every function and unrolls short loops, which turns this package
  // into hundreds of megabytes of C++. The larger functions and the loops therefore carry its
  // no_inline_task and unroll_disable pragmas. Small helpers stay inlined, because version 5.046
  // miscompiled an accumulation loop that called a non-inlined helper.

  // Block formats
  localparam int REF_BEATS = 48;
  localparam int CUR_BEATS = 12;

  typedef logic [255:0] beat_t;
  typedef logic [REF_BEATS-1:0][255:0] ref_block_t;
  typedef logic [CUR_BEATS-1:0][255:0] cur_block_t;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_CTRL = 12'h008;
  localparam logic [11:0] ADDR_CNT_BLOCKS = 12'h010;
  localparam logic [11:0] ADDR_CNT_REF_ERR = 12'h014;
  localparam logic [11:0] ADDR_CNT_CUR_ERR = 12'h018;
  localparam logic [11:0] ADDR_CNT_MV_CLAMP = 12'h01C;
  localparam logic [11:0] ADDR_CNT_OUT_STALL = 12'h020;
  localparam logic [11:0] ADDR_CURVE0 = 12'h040;
  localparam logic [11:0] ADDR_ALPHA0 = 12'h050;
  localparam logic [11:0] ADDR_GAIN = 12'h060;

  // Register map revision 2 (ECO 1)
  localparam logic [31:0] ID_VALUE = 32'h544E5202;

  localparam int STATUS_REF_FRAME = 0;
  localparam int STATUS_CUR_FRAME = 1;
  localparam int STATUS_MV_CLAMP = 2;
  localparam int STATUS_CORE_RESET = 3;
  localparam int STATUS_TABLE_BUSY = 4;
  localparam int STATUS_OUT_STALL = 5;
  localparam int STATUS_BITS = 6;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // One table set as the core uses it
  typedef struct packed {
    logic [15:0][7:0] curve;
    logic [15:0][6:0] alpha;
    logic [7:0] gain_cb;
    logic [7:0] gain_cr;
  } tables_t;

  // Decoded descriptor
  typedef struct packed {
    logic signed [4:0] mv_x;
    logic signed [4:0] mv_y;
    logic [7:0] noise_scale;
    logic history_reset;
    logic frame_start;
    logic clamped;
  } desc_t;

  function automatic tables_t reset_tables();
    /* verilator no_inline_task */
    tables_t t;
    /* verilator unroll_disable */
    for (int i = 0; i < 16; i++) begin
      t.curve[i] = 8'd16;
      t.alpha[i] = 7'd64;
    end
    t.gain_cb = 8'd0;
    t.gain_cr = 8'd0;
    return t;
  endfunction

  function automatic int clamp_int(int value, int low, int high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  function automatic int max_int(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int abs_int(int value);
    return (value < 0) ? -value : value;
  endfunction

  // Descriptor fields with the vector clamped to -8..+8
  function automatic desc_t decode_desc(logic [31:0] word);
    /* verilator no_inline_task */
    desc_t d;
    int raw_x;
    int raw_y;
    raw_x = int'($signed(word[4:0]));
    raw_y = int'($signed(word[9:5]));
    d.mv_x = 5'(clamp_int(raw_x, -8, 8));
    d.mv_y = 5'(clamp_int(raw_y, -8, 8));
    d.noise_scale = word[17:10];
    d.history_reset = word[18];
    d.frame_start = word[19];
    d.clamped = (raw_x < -8) || (raw_x > 8) || (raw_y < -8) || (raw_y > 8);
    return d;
  endfunction

  function automatic logic [31:0] make_desc(int mv_x, int mv_y, int noise_scale, bit history_reset,
                                            bit frame_start);
    /* verilator no_inline_task */
    logic [31:0] word;
    word = '0;
    word[4:0] = 5'(mv_x);
    word[9:5] = 5'(mv_y);
    word[17:10] = 8'(noise_scale);
    word[18] = history_reset;
    word[19] = frame_start;
    return word;
  endfunction

  // Pixel access
  function automatic int ref_luma(ref_block_t window, int row, int column);
    return int'(window[row][8*column +: 8]);
  endfunction

  // component 0 is Cb, 1 is Cr
  function automatic int ref_chroma(ref_block_t window, int row, int pair, int component);
    return int'(window[32 + row][16*pair + 8*component +: 8]);
  endfunction

  function automatic int cur_luma(cur_block_t block, int row, int column);
    return int'(block[row / 2][128*(row % 2) + 8*column +: 8]);
  endfunction

  function automatic int cur_chroma(cur_block_t block, int row, int pair, int component);
    return int'(block[8 + row / 2][128*(row % 2) + 16*pair + 8*component +: 8]);
  endfunction

  function automatic void set_ref_luma(inout ref_block_t window, input int row, input int column,
                                       input int value);
    window[row][8*column +: 8] = 8'(value);
  endfunction

  function automatic void set_ref_chroma(inout ref_block_t window, input int row, input int pair,
                                         input int component, input int value);
    window[32 + row][16*pair + 8*component +: 8] = 8'(value);
  endfunction

  function automatic void set_cur_luma(inout cur_block_t block, input int row, input int column,
                                       input int value);
    block[row / 2][128*(row % 2) + 8*column +: 8] = 8'(value);
  endfunction

  function automatic void set_cur_chroma(inout cur_block_t block, input int row, input int pair,
                                         input int component, input int value);
    block[8 + row / 2][128*(row % 2) + 16*pair + 8*component +: 8] = 8'(value);
  endfunction

  // Blend, shared by luma and chroma
  function automatic int blend(int alpha, int current, int reference);
    return reference + ((alpha * (current - reference) + 32) >>> 6);
  endfunction

  // Alpha of one quad and its decision; use_vector is the block-vector choice
  function automatic int quad_alpha(ref_block_t window, cur_block_t block, desc_t desc, tables_t tables,
                                    int sad_n, int quad_row, int quad_column, output bit use_vector);
    /* verilator no_inline_task */
    int offset;
    int sad_zero;
    int sad_vector;
    int sad;
    int brightness;
    longint product;
    int index;
    int alpha;
    int row;
    int column;
    int current;
    int vector_x;
    int vector_y;
    int zero_pixel;
    int vector_pixel;
    offset = (sad_n > 2) ? 1 : 0;
    vector_x = int'($signed(desc.mv_x));
    vector_y = int'($signed(desc.mv_y));
    sad_zero = 0;
    sad_vector = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < sad_n; i++) begin
      row = clamp_int(2*quad_row - offset + i, 0, 15);
      /* verilator unroll_disable */
      for (int j = 0; j < sad_n; j++) begin
        column = clamp_int(2*quad_column - offset + j, 0, 15);
        current = cur_luma(block, row, column);
        zero_pixel = ref_luma(window, 8 + row, 8 + column);
        vector_pixel = ref_luma(window, 8 + vector_y + row, 8 + vector_x + column);
        sad_zero = sad_zero + abs_int(current - zero_pixel);
        sad_vector = sad_vector + abs_int(current - vector_pixel);
      end
    end
    use_vector = (sad_vector < sad_zero);
    sad = use_vector ? sad_vector : sad_zero;

    brightness = cur_luma(block, 2*quad_row, 2*quad_column);
    brightness += cur_luma(block, 2*quad_row, 2*quad_column + 1);
    brightness += cur_luma(block, 2*quad_row + 1, 2*quad_column);
    brightness += cur_luma(block, 2*quad_row + 1, 2*quad_column + 1);
    brightness = brightness >> 6;

    product = longint'(sad) * longint'(tables.curve[brightness]) * longint'(desc.noise_scale);
    index = int'((product >> 12) > 15 ? 15 : (product >> 12));
    alpha = (int'(tables.alpha[index]) > 64) ? 64 : int'(tables.alpha[index]);
    if (desc.history_reset) begin
      alpha = 64;
    end
    return alpha;
  endfunction

  // Filter one block (SAD_N passed in, 2 to 4)
  function automatic cur_block_t filter_block(ref_block_t window, cur_block_t block, logic [31:0] desc_word,
                                              tables_t tables, int sad_n);
    /* verilator no_inline_task */
    cur_block_t result;
    desc_t desc;
    int alpha [8][8];
    bit use_vector [8][8];
    int vector_x;
    int vector_y;
    int int_x;
    int int_y;
    int frac_x;
    int frac_y;
    int row;
    int column;
    int sum_current;
    int sum_reference;
    int difference;
    int reference;
    int gain;
    int p00;
    int p01;
    int p10;
    int p11;
    int interp;
    int correction;
    int chroma_ref;
    int chroma_alpha;
    int shift_x;
    int shift_y;
    int block_x;
    int block_y;

    desc = decode_desc(desc_word);
    block_x = int'($signed(desc.mv_x));
    block_y = int'($signed(desc.mv_y));
    result = '0;

    // Luma
    /* verilator unroll_disable */
    for (int qr = 0; qr < 8; qr++) begin
      /* verilator unroll_disable */
      for (int qc = 0; qc < 8; qc++) begin
        alpha[qr][qc] = quad_alpha(window, block, desc, tables, sad_n, qr, qc, use_vector[qr][qc]);
        shift_x = use_vector[qr][qc] ? block_x : 0;
        shift_y = use_vector[qr][qc] ? block_y : 0;
        /* verilator unroll_disable */
        for (int i = 0; i < 2; i++) begin
          /* verilator unroll_disable */
          for (int j = 0; j < 2; j++) begin
            row = 2*qr + i;
            column = 2*qc + j;
            reference = ref_luma(window, 8 + shift_y + row, 8 + shift_x + column);
            set_cur_luma(result, row, column, blend(alpha[qr][qc], cur_luma(block, row, column), reference));
          end
        end
      end
    end

    // Chroma
    /* verilator unroll_disable */
    for (int qr = 0; qr < 8; qr++) begin
      /* verilator unroll_disable */
      for (int qc = 0; qc < 8; qc++) begin
        vector_x = use_vector[qr][qc] ? block_x : 0;
        vector_y = use_vector[qr][qc] ? block_y : 0;
        int_x = vector_x >>> 1;
        int_y = vector_y >>> 1;
        frac_x = vector_x & 1;
        frac_y = vector_y & 1;

        sum_current = 0;
        sum_reference = 0;
        /* verilator unroll_disable */
        for (int i = 0; i < 2; i++) begin
          /* verilator unroll_disable */
          for (int j = 0; j < 2; j++) begin
            row = 2*qr + i;
            column = 2*qc + j;
            sum_current += cur_luma(block, row, column);
            sum_reference += ref_luma(window, 8 + vector_y + row, 8 + vector_x + column);
          end
        end
        difference = sum_current - sum_reference;

        chroma_alpha = (qc == 0) ? alpha[qr][0] : max_int(alpha[qr][qc], alpha[qr][qc - 1]);

        /* verilator unroll_disable */
        for (int k = 0; k < 2; k++) begin
          p00 = ref_chroma(window, 4 + qr + int_y, 4 + qc + int_x, k);
          if (frac_x == 1) begin
            p01 = ref_chroma(window, 4 + qr + int_y, 4 + qc + int_x + 1, k);
          end else begin
            p01 = p00;
          end
          if (frac_y == 1) begin
            p10 = ref_chroma(window, 4 + qr + int_y + 1, 4 + qc + int_x, k);
          end else begin
            p10 = p00;
          end
          if (frac_x == 1 && frac_y == 1) begin
            p11 = ref_chroma(window, 4 + qr + int_y + 1, 4 + qc + int_x + 1, k);
          end else begin
            p11 = p00;
          end

          if (frac_x == 0 && frac_y == 0) begin
            interp = p00;
          end else if (frac_y == 0) begin
            interp = (p00 + p01 + 1) >> 1;
          end else if (frac_x == 0) begin
            interp = (p00 + p10 + 1) >> 1;
          end else begin
            interp = (p00 + p01 + p10 + p11 + 2) >> 2;
          end

          gain = (k == 0) ? int'($signed(tables.gain_cb)) : int'($signed(tables.gain_cr));
          correction = (gain * difference + 128) >>> 8;
          chroma_ref = clamp_int(interp + correction, 0, 255);
          set_cur_chroma(result, qr, qc, k, blend(chroma_alpha, cur_chroma(block, qr, qc, k), chroma_ref));
        end
      end
    end

    return result;
  endfunction

  // Framing of one block from a raw beat sequence. The block ends at the first beat with its last
  // flag (or at the end of the sequence). Missing beats are zero and beats past the count are
  // dropped. Returns the number of beats consumed.
  function automatic int frame_block(input beat_t beats[$], input bit lasts[$], input int count,
                                     output beat_t framed[$], output bit error);
    /* verilator no_inline_task */
    int taken;
    framed.delete();
    /* verilator unroll_disable */
    for (int i = 0; i < count; i++) begin
      framed.push_back('0);
    end
    taken = 0;
    error = 1'b0;
    /* verilator unroll_disable */
    for (int i = 0; i < beats.size(); i++) begin
      if (i < count) begin
        framed[i] = beats[i];
      end
      taken = i + 1;
      if (lasts[i]) begin
        break;
      end
    end
    if (taken != count || (taken > 0 && !lasts[taken - 1])) begin
      error = 1'b1;
    end
    return taken;
  endfunction

  function automatic int frame_ref(input beat_t beats[$], input bit lasts[$], output ref_block_t window,
                                   output bit error);
    /* verilator no_inline_task */
    beat_t framed[$];
    int taken;
    taken = frame_block(beats, lasts, REF_BEATS, framed, error);
    /* verilator unroll_disable */
    for (int i = 0; i < REF_BEATS; i++) begin
      window[i] = framed[i];
    end
    return taken;
  endfunction

  function automatic int frame_cur(input beat_t beats[$], input bit lasts[$], output cur_block_t block,
                                   output bit error);
    /* verilator no_inline_task */
    beat_t framed[$];
    int taken;
    taken = frame_block(beats, lasts, CUR_BEATS, framed, error);
    /* verilator unroll_disable */
    for (int i = 0; i < CUR_BEATS; i++) begin
      block[i] = framed[i];
    end
    return taken;
  endfunction

  // STATUS after a performed write, with no event in the same cycle
  function automatic logic [STATUS_BITS-1:0] status_write(logic [STATUS_BITS-1:0] status, logic [31:0] data,
                                                          logic [3:0] strobe);
    return strobe[0] ? (status & ~data[STATUS_BITS-1:0]) : status;
  endfunction

  // Register words of a table set
  function automatic logic [31:0] curve_word(tables_t tables, int word);
    /* verilator no_inline_task */
    logic [31:0] value;
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++) begin
      value[8*i +: 8] = tables.curve[4*word + i];
    end
    return value;
  endfunction

  function automatic logic [31:0] alpha_word(tables_t tables, int word);
    /* verilator no_inline_task */
    logic [31:0] value;
    value = '0;
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++) begin
      value[8*i +: 7] = tables.alpha[4*word + i];
    end
    return value;
  endfunction

  function automatic logic [31:0] gain_word(tables_t tables);
    /* verilator no_inline_task */
    return {16'h0000, tables.gain_cr, tables.gain_cb};
  endfunction

  function automatic bit is_table_addr(logic [11:0] addr);
    /* verilator no_inline_task */
    return (addr >= ADDR_CURVE0 && addr <= ADDR_GAIN && addr[1:0] == 2'b00);
  endfunction

  // Read value of a table register
  function automatic logic [31:0] table_read(tables_t tables, logic [11:0] addr);
    /* verilator no_inline_task */
    if (addr >= ADDR_CURVE0 && addr < ADDR_ALPHA0) begin
      return curve_word(tables, int'(addr - ADDR_CURVE0) / 4);
    end
    if (addr >= ADDR_ALPHA0 && addr < ADDR_GAIN) begin
      return alpha_word(tables, int'(addr - ADDR_ALPHA0) / 4);
    end
    return gain_word(tables);
  endfunction

  // A performed write of a table register, byte strobes honoured
  function automatic tables_t table_write(tables_t tables, logic [11:0] addr, logic [31:0] data,
                                          logic [3:0] strobe);
    /* verilator no_inline_task */
    tables_t result;
    int word;
    result = tables;
    if (addr >= ADDR_CURVE0 && addr < ADDR_ALPHA0) begin
      word = int'(addr - ADDR_CURVE0) / 4;
      /* verilator unroll_disable */
      for (int i = 0; i < 4; i++) begin
        if (strobe[i]) begin
          result.curve[4*word + i] = data[8*i +: 8];
        end
      end
    end else if (addr >= ADDR_ALPHA0 && addr < ADDR_GAIN) begin
      word = int'(addr - ADDR_ALPHA0) / 4;
      /* verilator unroll_disable */
      for (int i = 0; i < 4; i++) begin
        if (strobe[i]) begin
          result.alpha[4*word + i] = data[8*i +: 7];
        end
      end
    end else if (addr == ADDR_GAIN) begin
      if (strobe[0]) begin
        result.gain_cb = data[7:0];
      end
      if (strobe[1]) begin
        result.gain_cr = data[15:8];
      end
    end
    return result;
  endfunction

  // Commit rule at a block's first issue
  function automatic tables_t take_tables(tables_t working, tables_t staged, bit commit_pending,
                                          bit frame_sync, bit frame_start, output bit taken);
    /* verilator no_inline_task */
    taken = commit_pending && (!frame_sync || frame_start);
    return taken ? staged : working;
  endfunction

  // Reset outcomes at the clock crossings
  // Arguments are core_clk edge numbers. cfg_clk rises on the core_clk edges whose number has the
  // parity cfg_parity. A3, R3 and R4 are the reset edges of *Daffodil-TNR interface*, section Resets.

  // First rising edge of cfg_clk after a core_clk edge
  function automatic longint next_cfg_edge(longint core_edge, int cfg_parity);
    longint next;
    next = core_edge + 1;
    if (int'(next % 2) != cfg_parity) begin
      next++;
    end
    return next;
  endfunction

  // A core event is lost when the core's A3 comes before the cfg edge that would count it
  function automatic bit core_reset_keeps_event(longint event_edge, longint core_a3, int cfg_parity);
    return event_edge > core_a3 || next_cfg_edge(event_edge, cfg_parity) <= core_a3;
  endfunction

  // A cfg reset counts only the events from its R4 on
  function automatic bit cfg_reset_keeps_event(longint event_edge, longint cfg_r4);
    return event_edge >= cfg_r4;
  endfunction

  // A cfg reset withdraws a pending commit at its A4, so a take at that edge still happens
  function automatic bit cfg_reset_keeps_take(longint take_edge, longint cfg_a4);
    return take_edge <= cfg_a4;
  endfunction

  // After a cfg reset, STATUS.CORE_RESET and CTRL.COMMIT are set again only by a core reset that
  // the cfg domain still sees at its R4 or later
  function automatic bit core_reset_seen_after(longint core_r3, longint cfg_r4);
    return core_r3 >= cfg_r4;
  endfunction

endpackage
