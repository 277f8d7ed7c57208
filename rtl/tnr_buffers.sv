// Block buffers: the four macros with their holding registers, bank state and the row read scheduler.
// Each macro holds two banks by block parity, and a port beat waits in its macro's holding register while
// the macro reads. Every advance of the row registers starts a load phase, which reads the rows of the
// following quad row (or the next block's first rows) into the loading slots of tnr_rows.
// A read takes four stages: pick, macro access, capture and slot write.
module tnr_buffers (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         ref_beat_valid,
  input  logic [5:0]   ref_beat_index,
  input  logic [255:0] ref_beat_data,
  output logic         ref_beat_accept,

  input  logic         cur_beat_valid,
  input  logic [3:0]   cur_beat_index,
  input  logic [255:0] cur_beat_data,
  input  logic [4:0]   cur_beat_mv_x,
  input  logic [4:0]   cur_beat_mv_y,
  input  logic [7:0]   cur_beat_noise_scale,
  input  logic         cur_beat_history_reset,
  input  logic         cur_beat_frame_start,
  output logic         cur_beat_accept,

  input  logic         advance,
  output logic         loads_done,
  output logic [4:0]   load_mv_x,
  output logic [4:0]   load_mv_y,
  output logic [7:0]   load_noise_scale,
  output logic         load_history_reset,
  output logic         load_frame_start,

  output logic [255:0] read_vector,
  output logic [127:0] read_zero_even,
  output logic [127:0] read_zero_odd,
  output logic [255:0] read_chroma,
  output logic [255:0] read_cur,
  output logic         even_load_valid,
  output logic         even_load_vector,
  output logic [2:0]   even_load_slots,
  output logic         odd_load_valid,
  output logic         odd_load_vector,
  output logic [2:0]   odd_load_slots,
  output logic         cur_load_valid,
  output logic         cur_load_chroma,
  output logic         cur_load_high,
  output logic [2:0]   cur_load_slots,
  output logic         chroma_load_valid,
  output logic         chroma_load_vector,
  output logic [1:0]   chroma_load_slots,
  output logic [16:0]  shift_luma,
  output logic [8:0]   shift_chroma
);

  localparam int N = tnr_pkg::SAD_N;
  localparam int OFF = tnr_pkg::SAD_OFFSET;

  // macros
  localparam int EVEN = 0;
  localparam int ODD = 1;
  localparam int CHROMA = 2;
  localparam int CUR = 3;

  // load items of a phase
  localparam int ITEM_ZERO = 0;
  localparam int ITEM_VECTOR = 3;
  localparam int ITEM_CUR = 6;
  localparam int ITEM_CUR_CHROMA = 9;
  localparam int ITEM_CHROMA_ZERO = 10;
  localparam int ITEM_CHROMA_VECTOR = 11;
  localparam int ITEMS = 13;

  // rows a phase starts per luma set
  localparam int BLOCK_ROWS = N - OFF;

  typedef struct packed {
    logic       flag;
    logic       high;
    logic [2:0] slots;
  } load_tag_t;

  // holding registers
  logic [3:0]   hold_valid;
  logic [3:0]   hold_load;
  logic [3:0]   write_now;
  logic [3:0]   written_final;

  // read stages
  logic [3:0]   read_now;
  logic [5:0]   read_address [4];
  load_tag_t    read_tag [4];
  logic [3:0]   access_valid;
  load_tag_t    access_tag [4];
  logic [3:0]   capture_valid;
  load_tag_t    capture_tag [4];
  logic [255:0] macro_data [4];
  logic [5:0]   macro_address [4];
  logic [255:0] hold_data [4];

  // banks
  logic         ref_fill_bank;
  logic         cur_fill_bank;
  logic         read_bank;
  logic [1:0]   ref_owned;
  logic [1:0]   cur_owned;
  logic [1:0]   ref_avail;
  logic [1:0]   cur_avail;
  logic [2:0]   ref_done;
  logic [2:0]   ref_done_next;
  logic         ref_complete;
  logic         cur_complete;
  logic         ref_open;
  logic         cur_open;
  logic         release_banks;
  logic         released;
  logic         next_ready;

  // descriptors per bank and of the loading block
  logic [4:0]   desc_mv_x [2];
  logic [4:0]   desc_mv_y [2];
  logic [7:0]   desc_noise_scale [2];
  logic [1:0]   desc_history_reset;
  logic [1:0]   desc_frame_start;
  logic [4:0]   block_mv_y;
  logic signed [3:0] block_iy;

  // phase
  logic [2:0]   phase_row;
  logic [2:0]   next_row;
  logic         phase_wait;
  logic         phase_block;
  logic [ITEMS-1:0] pending;
  logic [ITEMS-1:0] picked;
  logic [ITEMS-1:0] normal_items;
  logic [ITEMS-1:0] block_items;
  logic         start_block;
  logic         start_normal;

  // ref beat target
  logic [1:0]   ref_target;
  logic [3:0]   ref_row;
  logic         ref_final;
  logic         ref_room;
  logic         cur_room;

  assign ref_target = ref_beat_index[5] ? 2'(CHROMA) : {1'b0, ref_beat_index[0]};
  assign ref_row = ref_beat_index[5] ? ref_beat_index[3:0] : ref_beat_index[4:1];
  assign ref_final = (ref_beat_index == 6'd30) | (ref_beat_index == 6'd31) | (ref_beat_index == 6'd47);

  // a beat may enter a holding register that is empty or drains this cycle
  assign ref_room = ~hold_valid[ref_target] | ~read_now[ref_target];
  assign cur_room = ~hold_valid[CUR] | ~read_now[CUR];
  assign ref_beat_accept = ref_room & ((ref_beat_index != 6'd0) | (ref_owned != 2'd2));
  assign cur_beat_accept = cur_room & ((cur_beat_index != 4'd0) | (cur_owned != 2'd2));
  assign ref_open = ref_beat_valid & ref_beat_accept & (ref_beat_index == 6'd0);
  assign cur_open = cur_beat_valid & cur_beat_accept & (cur_beat_index == 4'd0);

  for (genvar macro = 0; macro < 3; macro++) begin : g_ref_load
    assign hold_load[macro] = ref_beat_valid & ref_beat_accept & (ref_target == 2'(macro));
  end
  assign hold_load[CUR] = cur_beat_valid & cur_beat_accept;

  // holding registers and macros
  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    logic         hold_clock;
    logic         valid;
    logic [255:0] data;
    logic [5:0]   address;
    logic         final_beat;

    assign write_now[macro] = valid & ~read_now[macro];
    assign written_final[macro] = write_now[macro] & final_beat;
    assign hold_valid[macro] = valid;

    tnr_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (hold_load[macro]),
      .test_enable (scan_en),
      .gated_clk   (hold_clock)
    );

    always_ff @(posedge hold_clock) begin
      if (macro == CUR) begin
        data <= cur_beat_data;
      end else begin
        data <= ref_beat_data;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        valid <= 1'b0;
        address <= 6'd0;
        final_beat <= 1'b0;
      end else if (hold_load[macro]) begin
        valid <= 1'b1;
        if (macro == CUR) begin
          address <= {1'b0, cur_fill_bank, cur_beat_index};
          final_beat <= (cur_beat_index == 4'd11);
        end else begin
          address <= {1'b0, ref_fill_bank, ref_row};
          final_beat <= ref_final;
        end
      end else if (write_now[macro]) begin
        valid <= 1'b0;
      end
    end

    assign macro_address[macro] = read_now[macro] ? read_address[macro] : address;
    assign hold_data[macro] = data;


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
        assert (!(read_now[macro] && write_now[macro]))
          else $error("macro %0d read and write in one cycle", macro);
      end
    end
`endif
  end

  // macros
  logic [3:0] macro_request;

  assign macro_request = read_now | write_now;

  tnr_sram_64x256 u_win_even (
    .clk          (clk),
    .clock_enable (macro_request[EVEN]),
    .test_enable  (scan_en),
    .enable       (macro_request[EVEN]),
    .write        (write_now[EVEN]),
    .address      (macro_address[EVEN]),
    .write_data   (hold_data[EVEN]),
    .read_data    (macro_data[EVEN])
  );

  tnr_sram_64x256 u_win_odd (
    .clk          (clk),
    .clock_enable (macro_request[ODD]),
    .test_enable  (scan_en),
    .enable       (macro_request[ODD]),
    .write        (write_now[ODD]),
    .address      (macro_address[ODD]),
    .write_data   (hold_data[ODD]),
    .read_data    (macro_data[ODD])
  );

  tnr_sram_64x256 u_win_chroma (
    .clk          (clk),
    .clock_enable (macro_request[CHROMA]),
    .test_enable  (scan_en),
    .enable       (macro_request[CHROMA]),
    .write        (write_now[CHROMA]),
    .address      (macro_address[CHROMA]),
    .write_data   (hold_data[CHROMA]),
    .read_data    (macro_data[CHROMA])
  );

  tnr_sram_64x256 u_cur (
    .clk          (clk),
    .clock_enable (macro_request[CUR]),
    .test_enable  (scan_en),
    .enable       (macro_request[CUR]),
    .write        (write_now[CUR]),
    .address      (macro_address[CUR]),
    .write_data   (hold_data[CUR]),
    .read_data    (macro_data[CUR])
  );

  // block completion and bank counts
  assign ref_done_next = ref_done | written_final[2:0];
  assign ref_complete = &ref_done_next;
  assign cur_complete = written_final[CUR];
  assign next_ready = (ref_avail != 2'd0) & (cur_avail != 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_done <= 3'd0;
      ref_fill_bank <= 1'b0;
      cur_fill_bank <= 1'b0;
      ref_owned <= 2'd0;
      cur_owned <= 2'd0;
      ref_avail <= 2'd0;
      cur_avail <= 2'd0;
    end else begin
      ref_done <= ref_complete ? 3'd0 : ref_done_next;
      if (ref_beat_valid && ref_beat_accept && ref_beat_index == 6'd47) begin
        ref_fill_bank <= ~ref_fill_bank;
      end
      if (cur_beat_valid && cur_beat_accept && cur_beat_index == 4'd11) begin
        cur_fill_bank <= ~cur_fill_bank;
      end
      ref_owned <= ref_owned + {1'b0, ref_open} - {1'b0, release_banks};
      cur_owned <= cur_owned + {1'b0, cur_open} - {1'b0, release_banks};
      ref_avail <= ref_avail + {1'b0, ref_complete} - {1'b0, start_block};
      cur_avail <= cur_avail + {1'b0, cur_complete} - {1'b0, start_block};
    end
  end

  // descriptor of each bank
  logic desc_clock;

  tnr_clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (cur_open | rst),
    .test_enable (scan_en),
    .gated_clk   (desc_clock)
  );

  always_ff @(posedge desc_clock) begin
    if (rst) begin
      desc_mv_x[0] <= 5'd0;
      desc_mv_x[1] <= 5'd0;
      desc_mv_y[0] <= 5'd0;
      desc_mv_y[1] <= 5'd0;
      desc_noise_scale[0] <= 8'd0;
      desc_noise_scale[1] <= 8'd0;
      desc_history_reset <= 2'd0;
      desc_frame_start <= 2'd0;
    end else begin
      desc_mv_x[cur_fill_bank] <= cur_beat_mv_x;
      desc_mv_y[cur_fill_bank] <= cur_beat_mv_y;
      desc_noise_scale[cur_fill_bank] <= cur_beat_noise_scale;
      desc_history_reset[cur_fill_bank] <= cur_beat_history_reset;
      desc_frame_start[cur_fill_bank] <= cur_beat_frame_start;
    end
  end

  // phase control
  assign next_row = phase_row + 3'd1;
  assign start_block = next_ready & (phase_wait | (advance & (next_row == 3'd0)));
  assign start_normal = advance & (next_row != 3'd0);
  assign phase_block = (phase_row == 3'd0);
  assign release_banks = (phase_row == 3'd7) & (pending == '0) & ~released;

  always_comb begin
    block_items = '0;
    for (int row = 0; row < BLOCK_ROWS; row++) begin
      block_items[ITEM_ZERO + row] = 1'b1;
      block_items[ITEM_VECTOR + row] = 1'b1;
      block_items[ITEM_CUR + row] = 1'b1;
    end
    block_items[ITEM_CUR_CHROMA] = 1'b1;
    block_items[ITEM_CHROMA_ZERO] = 1'b1;
    block_items[ITEM_CHROMA_VECTOR] = 1'b1;
    block_items[ITEM_CHROMA_VECTOR + 1] = 1'b1;
  end

  // the second new row of the last quad row is clamped onto the first at N = 4
  always_comb begin
    normal_items = '0;
    normal_items[ITEM_ZERO] = 1'b1;
    normal_items[ITEM_VECTOR] = 1'b1;
    normal_items[ITEM_CUR] = 1'b1;
    if (2 * int'(next_row) - OFF + N - 2 < 15) begin
      normal_items[ITEM_ZERO + 1] = 1'b1;
      normal_items[ITEM_VECTOR + 1] = 1'b1;
      normal_items[ITEM_CUR + 1] = 1'b1;
    end
    normal_items[ITEM_CUR_CHROMA] = 1'b1;
    normal_items[ITEM_CHROMA_ZERO] = 1'b1;
    normal_items[ITEM_CHROMA_VECTOR + 1] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_row <= 3'd0;
      phase_wait <= 1'b1;
      pending <= '0;
      read_bank <= 1'b1;
      released <= 1'b1;
    end else begin
      pending <= pending & ~picked;
      if (advance) begin
        phase_row <= next_row;
      end
      if (start_block) begin
        pending <= block_items;
        phase_wait <= 1'b0;
        read_bank <= ~read_bank;
      end else if (advance && next_row == 3'd0) begin
        phase_wait <= 1'b1;
      end
      if (start_normal) begin
        pending <= normal_items;
      end
      if (start_normal && next_row == 3'd7) begin
        released <= 1'b0;
      end else if (release_banks) begin
        released <= 1'b1;
      end
    end
  end

  // descriptor of the loading block
  logic load_clock;

  tnr_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (start_block | rst),
    .test_enable (scan_en),
    .gated_clk   (load_clock)
  );

  always_ff @(posedge load_clock) begin
    if (rst) begin
      load_mv_x <= 5'd0;
      load_mv_y <= 5'd0;
      load_noise_scale <= 8'd0;
      load_history_reset <= 1'b0;
      load_frame_start <= 1'b0;
      shift_luma <= 17'd1 << 8;
      shift_chroma <= 9'd1 << 4;
    end else begin
      load_mv_x <= desc_mv_x[~read_bank];
      load_mv_y <= desc_mv_y[~read_bank];
      load_noise_scale <= desc_noise_scale[~read_bank];
      load_history_reset <= desc_history_reset[~read_bank];
      load_frame_start <= desc_frame_start[~read_bank];
      shift_luma <= 17'd1 << (5'd8 + desc_mv_x[~read_bank]);
      shift_chroma <= 9'd1 << (4'd4 + desc_mv_x[~read_bank][4:1]);
    end
  end

  assign block_mv_y = load_mv_y;
  assign block_iy = signed'(block_mv_y[4:1]);

  // rows and addresses of the load items
  logic [3:0]   luma_row [3];
  logic [2:0]   luma_slots [4];
  logic [4:0]   zero_line [3];
  logic [4:0]   vector_line [3];
  logic [5:0]   luma_address [8];
  logic [5:0]   luma_odd;
  logic [2:0]   chroma_row;
  logic [3:0]   chroma_vector_line [2];
  logic [5:0]   cur_address [4];
  logic [3:0]   cur_high;
  logic [5:0]   chroma_address [4];

  always_comb begin
    int first_row;
    int second_row;
    luma_slots[3] = 3'd0;
    luma_address[6] = 6'd0;
    luma_address[7] = 6'd0;
    first_row = 2 * int'(phase_row) - OFF + N - 2;
    second_row = first_row + 1;
    if (first_row > 15) begin
      first_row = 15;
    end
    if (second_row > 15) begin
      second_row = 15;
    end
    for (int item = 0; item < 3; item++) begin
      if (phase_block) begin
        luma_row[item] = 4'(item);
        luma_slots[item] = 3'(1 << item);
      end else if (item == 0) begin
        luma_row[item] = 4'(first_row);
        luma_slots[item] = (first_row == second_row) ? 3'b011 : 3'b001;
      end else begin
        luma_row[item] = 4'(second_row);
        luma_slots[item] = 3'b010;
      end
      zero_line[item] = 5'd8 + {1'b0, luma_row[item]};
      vector_line[item] = 5'd8 + {1'b0, luma_row[item]} + block_mv_y;
      luma_address[ITEM_ZERO + item] = {1'b0, read_bank, zero_line[item][4:1]};
      luma_address[ITEM_VECTOR + item] = {1'b0, read_bank, vector_line[item][4:1]};
      luma_odd[ITEM_ZERO + item] = zero_line[item][0];
      luma_odd[ITEM_VECTOR + item] = vector_line[item][0];
      cur_address[item] = {1'b0, read_bank, 1'b0, luma_row[item][3:1]};
      cur_high[item] = luma_row[item][0];
    end
    cur_address[3] = {1'b0, read_bank, 2'b10, phase_row[2:1]};
    cur_high[3] = phase_row[0];
  end

  always_comb begin
    logic [3:0] vector_first;
    int vector_second;
    chroma_row = phase_row;
    vector_first = 4'd4 + block_iy;
    vector_second = 5 + int'(phase_row) + int'(block_iy);
    if (vector_second > 15) begin
      vector_second = 15;
    end
    chroma_vector_line[0] = vector_first;
    chroma_vector_line[1] = 4'(vector_second);
    chroma_address[0] = {1'b0, read_bank, 4'd4 + {1'b0, chroma_row}};
    chroma_address[1] = {1'b0, read_bank, chroma_vector_line[0]};
    chroma_address[2] = {1'b0, read_bank, chroma_vector_line[1]};
    chroma_address[3] = 6'd0;
  end

  // pick one item per macro, at most one block-vector luma row per cycle
  logic         even_found;
  logic         odd_found;
  logic         cur_found;
  logic         chroma_found;
  logic [3:0]   even_pick;
  logic [3:0]   odd_pick;
  logic [1:0]   cur_pick;
  logic [1:0]   chroma_pick;
  logic         even_vector;
  logic         odd_vector;
  logic [1:0]   even_slot;
  logic [1:0]   odd_slot;

  always_comb begin
    even_found = 1'b0;
    even_pick = 4'd0;
    for (int item = 5; item >= 0; item--) begin
      if (pending[item] && !luma_odd[item]) begin
        even_found = 1'b1;
        even_pick = 4'(item);
      end
    end
    even_vector = even_found & (even_pick >= 4'(ITEM_VECTOR));

    odd_found = 1'b0;
    odd_pick = 4'd0;
    for (int item = 5; item >= 0; item--) begin
      if (pending[item] && luma_odd[item] && !(even_vector && item >= ITEM_VECTOR)) begin
        odd_found = 1'b1;
        odd_pick = 4'(item);
      end
    end

    odd_vector = (odd_pick >= 4'(ITEM_VECTOR));
    even_slot = even_vector ? 2'(even_pick - 4'(ITEM_VECTOR)) : 2'(even_pick);
    odd_slot = odd_vector ? 2'(odd_pick - 4'(ITEM_VECTOR)) : 2'(odd_pick);

    cur_found = 1'b0;
    cur_pick = 2'd0;
    for (int item = 3; item >= 0; item--) begin
      if (pending[ITEM_CUR + item]) begin
        cur_found = 1'b1;
        cur_pick = 2'(item);
      end
    end

    chroma_found = 1'b0;
    chroma_pick = 2'd0;
    for (int item = 2; item >= 0; item--) begin
      if (pending[ITEM_CHROMA_ZERO + item]) begin
        chroma_found = 1'b1;
        chroma_pick = 2'(item);
      end
    end

    picked = '0;
    if (even_found) begin
      picked[even_pick] = 1'b1;
    end
    if (odd_found) begin
      picked[odd_pick] = 1'b1;
    end
    if (cur_found) begin
      picked[ITEM_CUR + int'(cur_pick)] = 1'b1;
    end
    if (chroma_found) begin
      picked[ITEM_CHROMA_ZERO + int'(chroma_pick)] = 1'b1;
    end
  end

  // read stages
  always_ff @(posedge clk) begin
    if (rst) begin
      read_now <= 4'd0;
      access_valid <= 4'd0;
      capture_valid <= 4'd0;
      for (int macro = 0; macro < 4; macro++) begin
        read_address[macro] <= 6'd0;
        read_tag[macro] <= '0;
        access_tag[macro] <= '0;
        capture_tag[macro] <= '0;
      end
    end else begin
      read_now <= {cur_found, chroma_found, odd_found, even_found};
      read_address[EVEN] <= luma_address[3'(even_pick)];
      read_tag[EVEN] <= '{flag: even_vector, high: 1'b0, slots: luma_slots[even_slot]};
      read_address[ODD] <= luma_address[3'(odd_pick)];
      read_tag[ODD] <= '{flag: odd_vector, high: 1'b0, slots: luma_slots[odd_slot]};
      read_address[CUR] <= cur_address[cur_pick];
      read_tag[CUR] <= '{flag: (cur_pick == 2'd3), high: cur_high[cur_pick],
                         slots: (cur_pick == 2'd3) ? 3'b000 : luma_slots[cur_pick]};
      read_address[CHROMA] <= chroma_address[chroma_pick];
      read_tag[CHROMA] <= '{flag: (chroma_pick != 2'd0), high: 1'b0,
                            slots: (chroma_pick == 2'd2) ? 3'b010 : 3'b001};
      access_valid <= read_now;
      capture_valid <= access_valid;
      for (int macro = 0; macro < 4; macro++) begin
        access_tag[macro] <= read_tag[macro];
        capture_tag[macro] <= access_tag[macro];
      end
    end
  end

  assign loads_done = ~phase_wait & (pending == '0) & (read_now == 4'd0) & (access_valid == 4'd0)
                    & (capture_valid == 4'd0);

  // capture registers after the macro reads
  // The one block-vector luma row of a cycle is chosen before its capture register, so the aligner
  // behind it starts from a flop.
  logic         vector_from_even;
  logic         vector_capture;
  logic [1:0]   zero_capture;
  logic         chroma_capture;
  logic         vector_clock;
  logic [1:0]   zero_clock;
  logic         chroma_clock;

  assign vector_from_even = access_valid[EVEN] & access_tag[EVEN].flag;
  assign vector_capture = vector_from_even | (access_valid[ODD] & access_tag[ODD].flag);
  assign zero_capture[0] = access_valid[EVEN] & ~access_tag[EVEN].flag;
  assign zero_capture[1] = access_valid[ODD] & ~access_tag[ODD].flag;
  assign chroma_capture = access_valid[CHROMA];

  tnr_clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (vector_capture),
    .test_enable (scan_en),
    .gated_clk   (vector_clock)
  );

  tnr_clock_gate u_zero_even_gate (
    .clk         (clk),
    .enable      (zero_capture[0]),
    .test_enable (scan_en),
    .gated_clk   (zero_clock[0])
  );

  tnr_clock_gate u_zero_odd_gate (
    .clk         (clk),
    .enable      (zero_capture[1]),
    .test_enable (scan_en),
    .gated_clk   (zero_clock[1])
  );

  tnr_clock_gate u_chroma_gate (
    .clk         (clk),
    .enable      (chroma_capture),
    .test_enable (scan_en),
    .gated_clk   (chroma_clock)
  );

  always_ff @(posedge vector_clock) begin
    read_vector <= vector_from_even ? macro_data[EVEN] : macro_data[ODD];
  end

  always_ff @(posedge zero_clock[0]) begin
    read_zero_even <= macro_data[EVEN][191:64];
  end

  always_ff @(posedge zero_clock[1]) begin
    read_zero_odd <= macro_data[ODD][191:64];
  end

  always_ff @(posedge chroma_clock) begin
    read_chroma <= macro_data[CHROMA];
  end

  // The slots take only the half of a current-block word that its tag names, so only that
  // half is captured.
  for (genvar half = 0; half < 2; half++) begin : g_cur_half
    logic         cur_clock;
    logic [127:0] cur_stored;

    tnr_clock_gate u_cur_gate (
      .clk         (clk),
      .enable      (access_valid[CUR] & (access_tag[CUR].high == 1'(half))),
      .test_enable (scan_en),
      .gated_clk   (cur_clock)
    );

    always_ff @(posedge cur_clock) begin
      cur_stored <= macro_data[CUR][128*half +: 128];
    end

    assign read_cur[128*half +: 128] = cur_stored;
  end

  assign even_load_valid = capture_valid[EVEN];
  assign even_load_vector = capture_tag[EVEN].flag;
  assign even_load_slots = capture_tag[EVEN].slots;
  assign odd_load_valid = capture_valid[ODD];
  assign odd_load_vector = capture_tag[ODD].flag;
  assign odd_load_slots = capture_tag[ODD].slots;
  assign cur_load_valid = capture_valid[CUR];
  assign cur_load_chroma = capture_tag[CUR].flag;
  assign cur_load_high = capture_tag[CUR].high;
  assign cur_load_slots = capture_tag[CUR].slots;
  assign chroma_load_valid = capture_valid[CHROMA];
  assign chroma_load_vector = capture_tag[CHROMA].flag;
  assign chroma_load_slots = capture_tag[CHROMA].slots[1:0];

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
      assert (!advance || loads_done)
        else $error("advance before the load phase is done");
      assert ((ref_done & written_final[2:0]) == 3'd0)
        else $error("reference block completed twice on one macro");
      assert (!(access_valid[EVEN] && access_valid[ODD] && access_tag[EVEN].flag && access_tag[ODD].flag))
        else $error("two block-vector luma rows in one cycle");
    end
  end
`endif

endmodule
