// Hand-worked cases for the reference model
module model_check;

  import tnr_model_pkg::*;

  int failures = 0;

  function automatic int expect_equal(int actual, int expected, string what);
    if (actual != expected) begin
      $display("MISMATCH %s: got %0d, expected %0d", what, actual, expected);
      return 1;
    end
    return 0;
  endfunction

  function automatic ref_block_t flat_window(int luma, int cb, int cr);
    /* verilator no_inline_task */
    ref_block_t window;
    /* verilator unroll_disable */
    for (int y = 0; y < 32; y++) begin
      /* verilator unroll_disable */
      for (int x = 0; x < 32; x++) begin
        set_ref_luma(window, y, x, luma);
      end
    end
    /* verilator unroll_disable */
    for (int y = 0; y < 16; y++) begin
      /* verilator unroll_disable */
      for (int p = 0; p < 16; p++) begin
        set_ref_chroma(window, y, p, 0, cb);
        set_ref_chroma(window, y, p, 1, cr);
      end
    end
    return window;
  endfunction

  function automatic cur_block_t flat_block(int luma, int cb, int cr);
    /* verilator no_inline_task */
    cur_block_t block;
    /* verilator unroll_disable */
    for (int r = 0; r < 16; r++) begin
      /* verilator unroll_disable */
      for (int c = 0; c < 16; c++) begin
        set_cur_luma(block, r, c, luma);
      end
    end
    /* verilator unroll_disable */
    for (int r = 0; r < 8; r++) begin
      /* verilator unroll_disable */
      for (int p = 0; p < 8; p++) begin
        set_cur_chroma(block, r, p, 0, cb);
        set_cur_chroma(block, r, p, 1, cr);
      end
    end
    return block;
  endfunction

  function automatic tables_t alpha_tables(int alpha);
    /* verilator no_inline_task */
    tables_t tables;
    tables = reset_tables();
    /* verilator unroll_disable */
    for (int i = 0; i < 16; i++) begin
      tables.alpha[i] = 7'(alpha);
    end
    return tables;
  endfunction

  function automatic int check_block(cur_block_t actual, cur_block_t expected, string what);
    /* verilator no_inline_task */
    int errors = 0;
    /* verilator unroll_disable */
    for (int r = 0; r < 16; r++) begin
      /* verilator unroll_disable */
      for (int c = 0; c < 16; c++) begin
        errors += expect_equal(cur_luma(actual, r, c), cur_luma(expected, r, c),
                               $sformatf("%s luma (%0d,%0d)", what, r, c));
      end
    end
    /* verilator unroll_disable */
    for (int r = 0; r < 8; r++) begin
      /* verilator unroll_disable */
      for (int p = 0; p < 8; p++) begin
        /* verilator unroll_disable */
        for (int k = 0; k < 2; k++) begin
          errors += expect_equal(cur_chroma(actual, r, p, k), cur_chroma(expected, r, p, k),
                       $sformatf("%s chroma (%0d,%0d,%0d)", what, r, p, k));
        end
      end
    end
    return errors;
  endfunction

  // Flat blocks: alpha 64 gives the current block, alpha 0 the reference
  function automatic int flat_cases(int sad_n);
    /* verilator no_inline_task */
    int errors = 0;
    ref_block_t window;
    cur_block_t block;
    cur_block_t result;
    string tag;
    tag = $sformatf("N=%0d", sad_n);
    window = flat_window(100, 50, 200);
    block = flat_block(120, 60, 190);

    result = filter_block(window, block, make_desc(0, 0, 16, 0, 0), alpha_tables(64), sad_n);
    errors += check_block(result, block, {tag, " alpha 64"});

    result = filter_block(window, block, make_desc(3, -2, 16, 0, 0), alpha_tables(0), sad_n);
    errors += check_block(result, flat_block(100, 50, 200), {tag, " alpha 0"});

    result = filter_block(window, block, make_desc(0, 0, 16, 1, 0), alpha_tables(0), sad_n);
    errors += check_block(result, block, {tag, " history reset"});

    result = filter_block(window, block, make_desc(0, 0, 16, 0, 0), alpha_tables(127), sad_n);
    errors += check_block(result, block, {tag, " alpha entry above 64"});
    return errors;
  endfunction

  // Half-pel chroma. The luma window is a ramp that the block vector matches exactly, and the chroma
  // window is a*pair + b*row (Cb) and 250 minus that (Cr). Offsets and rounding worked by hand.
  function automatic int half_pel_case(int sad_n, int mv_x, int mv_y, int a, int b, int cb_add, int cr_add);
    /* verilator no_inline_task */
    int errors = 0;
    ref_block_t window;
    cur_block_t block;
    cur_block_t result;
    cur_block_t expected;
    int base;
    string tag;
    tag = $sformatf("N=%0d half-pel mv (%0d,%0d)", sad_n, mv_x, mv_y);
    window = flat_window(0, 0, 0);
    /* verilator unroll_disable */
    for (int y = 0; y < 32; y++) begin
      /* verilator unroll_disable */
      for (int x = 0; x < 32; x++) begin
        set_ref_luma(window, y, x, 60 + (x - 8 - mv_x) + 2*(y - 8 - mv_y));
      end
    end
    /* verilator unroll_disable */
    for (int y = 0; y < 16; y++) begin
      /* verilator unroll_disable */
      for (int p = 0; p < 16; p++) begin
        set_ref_chroma(window, y, p, 0, a*p + b*y);
        set_ref_chroma(window, y, p, 1, 250 - a*p - b*y);
      end
    end
    block = flat_block(0, 0, 0);
    /* verilator unroll_disable */
    for (int r = 0; r < 16; r++) begin
      /* verilator unroll_disable */
      for (int c = 0; c < 16; c++) begin
        set_cur_luma(block, r, c, 60 + c + 2*r);
      end
    end
    expected = block;
    /* verilator unroll_disable */
    for (int r = 0; r < 8; r++) begin
      /* verilator unroll_disable */
      for (int p = 0; p < 8; p++) begin
        base = a*(4 + p + (mv_x >>> 1)) + b*(4 + r + (mv_y >>> 1));
        set_cur_chroma(expected, r, p, 0, base + cb_add);
        set_cur_chroma(expected, r, p, 1, 250 - base + cr_add);
      end
    end
    result = filter_block(window, block, make_desc(mv_x, mv_y, 16, 0, 0), alpha_tables(0), sad_n);
    errors += check_block(result, expected, tag);
    return errors;
  endfunction

  // Chroma gain: d = 4*200 - 4*100 = 400 on every quad
  function automatic int gain_cases(int sad_n);
    /* verilator no_inline_task */
    int errors = 0;
    ref_block_t window;
    cur_block_t block;
    cur_block_t result;
    tables_t tables;
    string tag;
    tag = $sformatf("N=%0d gain", sad_n);
    window = flat_window(100, 100, 150);
    block = flat_block(200, 60, 77);

    // (127*400 + 128) >>> 8 = 198 clips Cb at 255, (-128*400 + 128) >>> 8 = -200 clips Cr at 0
    tables = alpha_tables(0);
    tables.gain_cb = 8'sd127;
    tables.gain_cr = -8'sd128;
    result = filter_block(window, block, make_desc(0, 0, 16, 0, 0), tables, sad_n);
    errors += check_block(result, flat_block(100, 255, 0), {tag, " clip"});

    // alpha 32: luma 100 + (3232 >>> 6) = 150, Cb 255 + (-6208 >>> 6) = 158, Cr 0 + (2496 >>> 6) = 39
    tables = alpha_tables(32);
    tables.gain_cb = 8'sd127;
    tables.gain_cr = -8'sd128;
    result = filter_block(window, block, make_desc(0, 0, 16, 0, 0), tables, sad_n);
    errors += check_block(result, flat_block(150, 158, 39), {tag, " clip alpha 32"});

    // (-3*400 + 128) >>> 8 = -5 (floor), (1*400 + 128) >>> 8 = 2
    tables = alpha_tables(0);
    tables.gain_cb = -8'sd3;
    tables.gain_cr = 8'sd1;
    result = filter_block(window, flat_block(200, 0, 0), make_desc(0, 0, 16, 0, 0), tables, sad_n);
    errors += check_block(result, flat_block(100, 95, 152), {tag, " small"});
    return errors;
  endfunction

  // Vector clamp: (-16, +15) acts as (-8, +8), where the block vector matches exactly
  function automatic int clamp_cases(int sad_n);
    /* verilator no_inline_task */
    int errors = 0;
    ref_block_t window;
    cur_block_t block;
    cur_block_t expected;
    cur_block_t result;
    desc_t desc;
    string tag;
    tag = $sformatf("N=%0d clamp", sad_n);
    window = flat_window(0, 0, 0);
    /* verilator unroll_disable */
    for (int y = 0; y < 32; y++) begin
      /* verilator unroll_disable */
      for (int x = 0; x < 32; x++) begin
        set_ref_luma(window, y, x, ((y - 16)*16 + x) & 255);
      end
    end
    /* verilator unroll_disable */
    for (int y = 0; y < 16; y++) begin
      /* verilator unroll_disable */
      for (int p = 0; p < 16; p++) begin
        set_ref_chroma(window, y, p, 0, y*16 + p);
        set_ref_chroma(window, y, p, 1, 255 - (y*16 + p));
      end
    end
    block = flat_block(0, 0, 0);
    /* verilator unroll_disable */
    for (int r = 0; r < 16; r++) begin
      /* verilator unroll_disable */
      for (int c = 0; c < 16; c++) begin
        set_cur_luma(block, r, c, r*16 + c);
      end
    end
    expected = block;
    /* verilator unroll_disable */
    for (int r = 0; r < 8; r++) begin
      /* verilator unroll_disable */
      for (int p = 0; p < 8; p++) begin
        set_cur_chroma(expected, r, p, 0, (8 + r)*16 + p);
        set_cur_chroma(expected, r, p, 1, 255 - ((8 + r)*16 + p));
      end
    end

    desc = decode_desc(make_desc(-16, 15, 16, 0, 0));
    errors += expect_equal(int'($signed(desc.mv_x)), -8, {tag, " mv_x"});
    errors += expect_equal(int'($signed(desc.mv_y)), 8, {tag, " mv_y"});
    errors += expect_equal(int'(desc.clamped), 1, {tag, " flag"});
    result = filter_block(window, block, make_desc(-16, 15, 16, 0, 0), alpha_tables(0), sad_n);
    errors += check_block(result, expected, {tag, " (-16,15)"});

    desc = decode_desc(make_desc(-8, 8, 16, 0, 0));
    errors += expect_equal(int'(desc.clamped), 0, {tag, " no flag at (-8,8)"});
    result = filter_block(window, block, make_desc(-8, 8, 16, 0, 0), alpha_tables(0), sad_n);
    errors += check_block(result, expected, {tag, " (-8,8)"});

    desc = decode_desc(make_desc(9, -9, 16, 0, 0));
    errors += expect_equal(int'($signed(desc.mv_x)), 8, {tag, " mv_x 9"});
    errors += expect_equal(int'($signed(desc.mv_y)), -8, {tag, " mv_y -9"});
    errors += expect_equal(int'(desc.clamped), 1, {tag, " flag at (9,-9)"});
    return errors;
  endfunction

  // Equal SADs: rows alternate 90 and 110 in pairs, so mv (0,2) and the zero vector both miss by 10
  function automatic int tie_case(int sad_n);
    /* verilator no_inline_task */
    int errors = 0;
    ref_block_t window;
    cur_block_t block;
    cur_block_t expected;
    cur_block_t result;
    string tag;
    tag = $sformatf("N=%0d tie", sad_n);
    window = flat_window(0, 0, 0);
    /* verilator unroll_disable */
    for (int y = 0; y < 32; y++) begin
      /* verilator unroll_disable */
      for (int x = 0; x < 32; x++) begin
        set_ref_luma(window, y, x, ((y / 2) % 2 == 0) ? 90 : 110);
      end
    end
    /* verilator unroll_disable */
    for (int y = 0; y < 16; y++) begin
      /* verilator unroll_disable */
      for (int p = 0; p < 16; p++) begin
        set_ref_chroma(window, y, p, 0, y);
        set_ref_chroma(window, y, p, 1, 200 + y);
      end
    end
    block = flat_block(100, 0, 0);
    expected = block;
    /* verilator unroll_disable */
    for (int r = 0; r < 16; r++) begin
      /* verilator unroll_disable */
      for (int c = 0; c < 16; c++) begin
        set_cur_luma(expected, r, c, (((8 + r) / 2) % 2 == 0) ? 90 : 110);
      end
    end
    /* verilator unroll_disable */
    for (int r = 0; r < 8; r++) begin
      /* verilator unroll_disable */
      for (int p = 0; p < 8; p++) begin
        set_cur_chroma(expected, r, p, 0, 4 + r);
        set_cur_chroma(expected, r, p, 1, 204 + r);
      end
    end
    result = filter_block(window, block, make_desc(0, 2, 16, 0, 0), alpha_tables(0), sad_n);
    errors += check_block(result, expected, tag);
    return errors;
  endfunction

  // Patch size and edge clamp, with alpha table entry i = 4i and chroma 64 above the reference
  function automatic int patch_cases(int sad_n);
    /* verilator no_inline_task */
    int errors = 0;
    ref_block_t window;
    cur_block_t block;
    cur_block_t expected;
    cur_block_t result;
    tables_t tables;
    int alpha;
    string tag;
    tag = $sformatf("N=%0d patch", sad_n);
    window = flat_window(100, 80, 160);
    tables = reset_tables();
    /* verilator unroll_disable */
    for (int i = 0; i < 16; i++) begin
      tables.alpha[i] = 7'(4*i);
    end

    // One pixel 16 high at the block corner: the clamped patch counts it once (N=2) or four times.
    // SAD 16 gives index 1, SAD 64 index 4.
    block = flat_block(100, 144, 224);
    set_cur_luma(block, 0, 0, 116);
    alpha = (sad_n == 2) ? 4 : 16;
    expected = flat_block(100, 80, 160);
    set_cur_luma(expected, 0, 0, (sad_n == 2) ? 101 : 104);
    /* verilator unroll_disable */
    for (int p = 0; p < 2; p++) begin
      set_cur_chroma(expected, 0, p, 0, 80 + alpha);
      set_cur_chroma(expected, 0, p, 1, 160 + alpha);
    end
    result = filter_block(window, block, make_desc(0, 0, 16, 0, 0), tables, sad_n);
    errors += check_block(result, expected, {tag, " corner"});

    // One pixel 32 high at (4,4): SAD 32, index 2, alpha 8 for quad (2,2), and at N=4 also
    // for quads (1,1), (1,2) and (2,1). Chroma takes the larger alpha of itself and its left.
    block = flat_block(100, 144, 224);
    set_cur_luma(block, 4, 4, 132);
    expected = flat_block(100, 80, 160);
    set_cur_luma(expected, 4, 4, 104);
    /* verilator unroll_disable */
    for (int r = 1; r < 3; r++) begin
      /* verilator unroll_disable */
      for (int p = 1; p < 4; p++) begin
        if (sad_n == 4 || (r == 2 && p >= 2)) begin
          set_cur_chroma(expected, r, p, 0, 88);
          set_cur_chroma(expected, r, p, 1, 168);
        end
      end
    end
    result = filter_block(window, block, make_desc(0, 0, 16, 0, 0), tables, sad_n);
    errors += check_block(result, expected, {tag, " interior"});

    // Flat difference 64, curve 1, noise scale 64: index = N*N (15 at most)
    /* verilator unroll_disable */
    for (int i = 0; i < 16; i++) begin
      tables.curve[i] = 8'd1;
    end
    alpha = (sad_n == 2) ? 16 : (sad_n == 3) ? 36 : 60;
    result = filter_block(window, flat_block(164, 144, 224), make_desc(0, 0, 64, 0, 0), tables, sad_n);
    errors += check_block(result, flat_block(100 + alpha, 80 + alpha, 160 + alpha), {tag, " noise scale"});
    return errors;
  endfunction

  // Framing
  function automatic int framing_cases();
    /* verilator no_inline_task */
    int errors = 0;
    beat_t beats[$];
    bit lasts[$];
    ref_block_t window;
    cur_block_t block;
    bit error;
    int taken;

    /* verilator unroll_disable */
    for (int i = 0; i < 48; i++) begin
      beats.push_back({8{32'(i + 1)}});
      lasts.push_back(i == 47);
    end
    taken = frame_ref(beats, lasts, window, error);
    errors += expect_equal(taken, 48, "ref exact taken");
    errors += expect_equal(int'(error), 0, "ref exact error");
    errors += expect_equal(int'(window[47][31:0]), 48, "ref exact beat 47");

    beats.delete();
    lasts.delete();
    /* verilator unroll_disable */
    for (int i = 0; i < 30; i++) begin
      beats.push_back({8{32'(i + 1)}});
      lasts.push_back(i == 29);
    end
    beats.push_back({8{32'hAAAA}});
    lasts.push_back(1'b1);
    taken = frame_ref(beats, lasts, window, error);
    errors += expect_equal(taken, 30, "ref short taken");
    errors += expect_equal(int'(error), 1, "ref short error");
    errors += expect_equal(int'(window[29][31:0]), 30, "ref short beat 29");
    errors += expect_equal(int'(window[30] == '0 && window[47] == '0), 1, "ref short padding");

    beats.delete();
    lasts.delete();
    /* verilator unroll_disable */
    for (int i = 0; i < 49; i++) begin
      beats.push_back({8{32'(i + 1)}});
      lasts.push_back(i == 48);
    end
    taken = frame_ref(beats, lasts, window, error);
    errors += expect_equal(taken, 49, "ref long taken");
    errors += expect_equal(int'(error), 1, "ref long error");
    errors += expect_equal(int'(window[47][31:0]), 48, "ref long beat 47");

    beats.delete();
    lasts.delete();
    /* verilator unroll_disable */
    for (int i = 0; i < 23; i++) begin
      beats.push_back({8{32'(i + 1)}});
      lasts.push_back(i == 10 || i == 22);
    end
    taken = frame_cur(beats, lasts, block, error);
    errors += expect_equal(taken, 11, "cur short taken");
    errors += expect_equal(int'(error), 1, "cur short error");
    errors += expect_equal(int'(block[11] == '0), 1, "cur short padding");
    beats = beats[11:$];
    lasts = lasts[11:$];
    taken = frame_cur(beats, lasts, block, error);
    errors += expect_equal(taken, 12, "cur next taken");
    errors += expect_equal(int'(error), 0, "cur next error");
    errors += expect_equal(int'(block[0][31:0]), 12, "cur next beat 0");
    return errors;
  endfunction

  // Register words and the commit rule
  function automatic int register_cases();
    /* verilator no_inline_task */
    int errors = 0;
    tables_t tables;
    tables_t staged;
    bit taken;
    tables = reset_tables();
    errors += expect_equal(int'(curve_word(tables, 2)), 32'h10101010, "curve reset word");
    errors += expect_equal(int'(alpha_word(tables, 3)), 32'h40404040, "alpha reset word");
    errors += expect_equal(int'(gain_word(tables)), 0, "gain reset word");

    tables = table_write(tables, ADDR_ALPHA0 + 12'h4, 32'hFFFF_FFFF, 4'b0101);
    errors += expect_equal(int'(table_read(tables, ADDR_ALPHA0 + 12'h4)), 32'h407F407F, "alpha strobe");
    errors += expect_equal(int'(tables.alpha[4]), 127, "alpha entry 4");
    errors += expect_equal(int'(tables.alpha[5]), 64, "alpha entry 5");
    tables = table_write(tables, ADDR_CURVE0 + 12'hC, 32'h12345678, 4'b1000);
    errors += expect_equal(int'(tables.curve[15]), 8'h12, "curve entry 15");
    errors += expect_equal(int'(tables.curve[12]), 16, "curve entry 12");
    tables = table_write(tables, ADDR_GAIN, 32'hFFFF_80C3, 4'b1111);
    errors += expect_equal(int'(table_read(tables, ADDR_GAIN)), 32'h000080C3, "gain word");

    staged = alpha_tables(0);
    errors += expect_equal(int'(take_tables(tables, staged, 1'b0, 1'b0, 1'b1, taken) == tables), 1, "no commit");
    errors += expect_equal(int'(taken), 0, "no commit taken");
    errors += expect_equal(int'(take_tables(tables, staged, 1'b1, 1'b0, 1'b0, taken) == staged), 1, "commit");
    errors += expect_equal(int'(take_tables(tables, staged, 1'b1, 1'b1, 1'b0, taken) == tables), 1, "frame sync waits");
    errors += expect_equal(int'(take_tables(tables, staged, 1'b1, 1'b1, 1'b1, taken) == staged), 1, "frame sync start");
    return errors;
  endfunction

  initial begin
    /* verilator unroll_disable */
    for (int sad_n = 2; sad_n <= 4; sad_n++) begin
      failures += flat_cases(sad_n);
      failures += half_pel_case(sad_n, 1, 0, 3, 5, 2, -1);
      failures += half_pel_case(sad_n, 0, 1, 3, 5, 3, -2);
      failures += half_pel_case(sad_n, 1, 1, 3, 4, 4, -3);
      failures += half_pel_case(sad_n, -1, -1, 3, 4, 4, -3);
      failures += half_pel_case(sad_n, -3, 2, 3, 5, 2, -1);
      failures += half_pel_case(sad_n, 2, -4, 3, 5, 0, 0);
      failures += gain_cases(sad_n);
      failures += clamp_cases(sad_n);
      failures += tie_case(sad_n);
      failures += patch_cases(sad_n);
    end
    failures += framing_cases();
    failures += register_cases();

    if (failures == 0) begin
      $display("MODEL PASS");
    end else begin
      $display("%0d mismatches", failures);
      $error("MODEL FAIL");
    end
    $finish;
  end

endmodule
