// Register file on cfg_clk: identification, sticky status, commit control, event counters
// and the staged table set that the core reads at a block start. The core's event counts,
// commit toggle and reset are sampled into flops every cfg cycle, and the step of each count
// since the previous sample is added to its counter, so the counters survive a core reset.
// The tables sit behind clock gates that open only for a performed write or for reset.
module tnr_regs (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         reg_write,
  input  logic [11:2]  reg_write_addr,
  input  logic [31:0]  reg_write_data,
  input  logic [3:0]   reg_write_strb,
  output logic         reg_write_error,
  input  logic         reg_read,
  input  logic [11:2]  reg_read_addr,
  output logic [31:0]  reg_read_data,
  output logic         reg_read_error,

  output logic [127:0] stage_curve,
  output logic [111:0] stage_alpha,
  output logic [7:0]   stage_gain_cb,
  output logic [7:0]   stage_gain_cr,
  output logic         commit_pending,
  output logic         commit_frame_sync,

  input  logic         commit_toggle,
  input  logic         core_in_reset,
  input  logic [1:0]   ev_blocks,
  input  logic [1:0]   ev_ref_err,
  input  logic [1:0]   ev_cur_err,
  input  logic [1:0]   ev_mv_clamp,
  input  logic [1:0]   ev_out_stall
);

  localparam logic [31:0] ID_VALUE = 32'h544E_5202;
  localparam logic [7:0] CURVE_RESET = 8'd16;
  localparam logic [6:0] ALPHA_RESET = 7'd64;

  // Word addresses
  localparam logic [11:2] ADDR_ID = 10'h000;
  localparam logic [11:2] ADDR_STATUS = 10'h001;
  localparam logic [11:2] ADDR_CTRL = 10'h002;
  localparam logic [11:2] ADDR_CNT_BLOCKS = 10'h004;
  localparam logic [11:2] ADDR_CNT_REF_ERR = 10'h005;
  localparam logic [11:2] ADDR_CNT_CUR_ERR = 10'h006;
  localparam logic [11:2] ADDR_CNT_MV_CLAMP = 10'h007;
  localparam logic [11:2] ADDR_CNT_OUT_STALL = 10'h008;
  localparam logic [11:2] ADDR_CURVE0 = 10'h010;
  localparam logic [11:2] ADDR_CURVE1 = 10'h011;
  localparam logic [11:2] ADDR_CURVE2 = 10'h012;
  localparam logic [11:2] ADDR_CURVE3 = 10'h013;
  localparam logic [11:2] ADDR_ALPHA0 = 10'h014;
  localparam logic [11:2] ADDR_ALPHA1 = 10'h015;
  localparam logic [11:2] ADDR_ALPHA2 = 10'h016;
  localparam logic [11:2] ADDR_ALPHA3 = 10'h017;
  localparam logic [11:2] ADDR_GAIN = 10'h018;

  // Counter and status order
  localparam int BLOCKS = 0;
  localparam int REF_ERR = 1;
  localparam int CUR_ERR = 2;
  localparam int MV_CLAMP = 3;
  localparam int OUT_STALL = 4;
  localparam int COUNTERS = 5;

  localparam int ST_REF_FRAME = 0;
  localparam int ST_CUR_FRAME = 1;
  localparam int ST_MV_CLAMP = 2;
  localparam int ST_CORE_RESET = 3;
  localparam int ST_TABLE_BUSY = 4;
  localparam int ST_OUT_STALL = 5;

  // Register state
  logic [5:0]                       status_q;
  logic                             commit_q;
  logic                             frame_sync_q;
  logic [COUNTERS-1:0][31:0]        count_q;
  logic [3:0][3:0][7:0]             curve_q;
  logic [3:0][3:0][6:0]             alpha_q;
  logic [1:0][7:0]                  gain_q;

  // Write decode
  logic                             write_id;
  logic                             write_status;
  logic                             write_ctrl;
  logic [COUNTERS-1:0]              write_count;
  logic [3:0]                       write_curve;
  logic [3:0]                       write_alpha;
  logic                             write_gain;
  logic                             write_defined;
  logic                             write_table;
  logic                             table_refused;
  logic                             strobe_any;

  always_comb begin
    write_id = 1'b0;
    write_status = 1'b0;
    write_ctrl = 1'b0;
    write_count = '0;
    write_curve = '0;
    write_alpha = '0;
    write_gain = 1'b0;
    case (reg_write_addr)
      ADDR_ID: write_id = 1'b1;
      ADDR_STATUS: write_status = 1'b1;
      ADDR_CTRL: write_ctrl = 1'b1;
      ADDR_CNT_BLOCKS: write_count[BLOCKS] = 1'b1;
      ADDR_CNT_REF_ERR: write_count[REF_ERR] = 1'b1;
      ADDR_CNT_CUR_ERR: write_count[CUR_ERR] = 1'b1;
      ADDR_CNT_MV_CLAMP: write_count[MV_CLAMP] = 1'b1;
      ADDR_CNT_OUT_STALL: write_count[OUT_STALL] = 1'b1;
      ADDR_CURVE0: write_curve[0] = 1'b1;
      ADDR_CURVE1: write_curve[1] = 1'b1;
      ADDR_CURVE2: write_curve[2] = 1'b1;
      ADDR_CURVE3: write_curve[3] = 1'b1;
      ADDR_ALPHA0: write_alpha[0] = 1'b1;
      ADDR_ALPHA1: write_alpha[1] = 1'b1;
      ADDR_ALPHA2: write_alpha[2] = 1'b1;
      ADDR_ALPHA3: write_alpha[3] = 1'b1;
      ADDR_GAIN: write_gain = 1'b1;
      default: ;
    endcase
  end

  assign write_table = (|write_curve) | (|write_alpha) | write_gain;
  assign write_defined = write_id | write_status | write_ctrl | (|write_count) | write_table;
  assign strobe_any = |reg_write_strb;

  // The staged set must not change while the core may be copying it
  assign table_refused = reg_write & write_table & commit_q;
  assign reg_write_error = reg_write & (~write_defined | table_refused);

  // Core signal samples
  // The core signals are taken into flops first, so every crossing path ends at a plain
  // flop. A sample only becomes a baseline one cycle later, so that after a cfg reset
  // the core's running counts are adopted without being counted.
  logic [COUNTERS-1:0][1:0]         event_sample_q;
  logic [COUNTERS-1:0][1:0]         event_seen_q;
  logic                             toggle_sample_q;
  logic                             toggle_seen_q;
  logic                             core_reset_q;
  logic                             sampling_q;
  logic                             tracking_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_sample_q <= '0;
      toggle_sample_q <= 1'b0;
      core_reset_q <= 1'b0;
      sampling_q <= 1'b0;
      tracking_q <= 1'b0;
    end else begin
      event_sample_q[BLOCKS] <= ev_blocks;
      event_sample_q[REF_ERR] <= ev_ref_err;
      event_sample_q[CUR_ERR] <= ev_cur_err;
      event_sample_q[MV_CLAMP] <= ev_mv_clamp;
      event_sample_q[OUT_STALL] <= ev_out_stall;
      toggle_sample_q <= commit_toggle;
      core_reset_q <= core_in_reset;
      sampling_q <= 1'b1;
      tracking_q <= sampling_q;
    end
  end

  // Baselines
  // While the core is seen in reset its counts and toggle are zero or about to be, so the
  // baselines are forced to zero and nothing is counted in those cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      event_seen_q <= '0;
      toggle_seen_q <= 1'b0;
    end else if (core_reset_q) begin
      event_seen_q <= '0;
      toggle_seen_q <= 1'b0;
    end else begin
      event_seen_q <= event_sample_q;
      toggle_seen_q <= toggle_sample_q;
    end
  end

  // Event deltas
  logic                             counting;
  logic [COUNTERS-1:0][1:0]         event_delta;
  logic                             commit_taken;

  assign counting = tracking_q & ~core_reset_q;
  assign commit_taken = counting & (toggle_sample_q != toggle_seen_q);

  always_comb begin
    for (int k = 0; k < COUNTERS; k++) begin
      event_delta[k] = counting ? event_sample_q[k] - event_seen_q[k] : 2'd0;
    end
  end

  // Counters
  // A clear and the events of the same cycle give the event count, not zero. A counter is
  // clocked only for reset, a clear or a step, since it would otherwise add zero.
  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic        clear;
    logic        counter_clk;
    logic [31:0] counter_q;

    assign clear = reg_write & write_count[k] & strobe_any;

    tnr_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (rst | clear | (event_delta[k] != 2'd0)),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst) begin
        counter_q <= '0;
      end else if (clear) begin
        counter_q <= 32'(event_delta[k]);
      end else begin
        counter_q <= counter_q + 32'(event_delta[k]);
      end
    end

    assign count_q[k] = counter_q;
  end

  // Status
  logic [5:0] status_set;
  logic [5:0] status_clear;

  assign status_set[ST_REF_FRAME] = |event_delta[REF_ERR];
  assign status_set[ST_CUR_FRAME] = |event_delta[CUR_ERR];
  assign status_set[ST_MV_CLAMP] = |event_delta[MV_CLAMP];
  assign status_set[ST_CORE_RESET] = core_reset_q;
  assign status_set[ST_TABLE_BUSY] = table_refused;
  assign status_set[ST_OUT_STALL] = |event_delta[OUT_STALL];

  assign status_clear = (reg_write & write_status & reg_write_strb[0]) ? reg_write_data[5:0] : 6'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_q <= '0;
    end else begin
      status_q <= (status_q & ~status_clear) | status_set;
    end
  end

  // Control
  // The core's own events win over a write in the same cycle: a core reset requests a
  // commit, and a taken set ends the request even if software writes COMMIT again.
  logic write_ctrl_byte0;

  assign write_ctrl_byte0 = reg_write & write_ctrl & reg_write_strb[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_q <= 1'b0;
    end else if (core_reset_q) begin
      commit_q <= 1'b1;
    end else if (commit_taken) begin
      commit_q <= 1'b0;
    end else if (write_ctrl_byte0) begin
      commit_q <= reg_write_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_sync_q <= 1'b0;
    end else if (write_ctrl_byte0) begin
      frame_sync_q <= reg_write_data[1];
    end
  end

  assign commit_pending = commit_q;
  assign commit_frame_sync = frame_sync_q;

  // Table clock gates
  logic [3:0] curve_clk;
  logic [3:0] alpha_clk;
  logic       gain_clk;
  logic       table_write;

  assign table_write = reg_write & ~commit_q;

  for (genvar w = 0; w < 4; w++) begin : g_table_word
    tnr_clock_gate u_curve_gate (
      .clk         (clk),
      .enable      (rst | (table_write & write_curve[w])),
      .test_enable (scan_en),
      .gated_clk   (curve_clk[w])
    );

    tnr_clock_gate u_alpha_gate (
      .clk         (clk),
      .enable      (rst | (table_write & write_alpha[w])),
      .test_enable (scan_en),
      .gated_clk   (alpha_clk[w])
    );

    // Curve word
    logic [3:0][7:0] curve_word_q;

    always_ff @(posedge curve_clk[w]) begin
      for (int i = 0; i < 4; i++) begin
        if (rst) begin
          curve_word_q[i] <= CURVE_RESET;
        end else if (reg_write_strb[i]) begin
          curve_word_q[i] <= reg_write_data[8*i +: 8];
        end
      end
    end

    assign curve_q[w] = curve_word_q;

    // Alpha word
    logic [3:0][6:0] alpha_word_q;

    always_ff @(posedge alpha_clk[w]) begin
      for (int i = 0; i < 4; i++) begin
        if (rst) begin
          alpha_word_q[i] <= ALPHA_RESET;
        end else if (reg_write_strb[i]) begin
          alpha_word_q[i] <= reg_write_data[8*i +: 7];
        end
      end
    end

    assign alpha_q[w] = alpha_word_q;
  end

  tnr_clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (rst | (table_write & write_gain)),
    .test_enable (scan_en),
    .gated_clk   (gain_clk)
  );

  // Gains
  always_ff @(posedge gain_clk) begin
    for (int i = 0; i < 2; i++) begin
      if (rst) begin
        gain_q[i] <= '0;
      end else if (reg_write_strb[i]) begin
        gain_q[i] <= reg_write_data[8*i +: 8];
      end
    end
  end

  assign stage_curve = curve_q;
  assign stage_alpha = alpha_q;
  assign stage_gain_cb = gain_q[0];
  assign stage_gain_cr = gain_q[1];

  // Read mux
  logic [31:0] read_data;
  logic        read_defined;

  always_comb begin
    read_data = '0;
    read_defined = 1'b1;
    case (reg_read_addr)
      ADDR_ID: read_data = ID_VALUE;
      ADDR_STATUS: read_data = {26'd0, status_q};
      ADDR_CTRL: read_data = {30'd0, frame_sync_q, commit_q};
      ADDR_CNT_BLOCKS: read_data = count_q[BLOCKS];
      ADDR_CNT_REF_ERR: read_data = count_q[REF_ERR];
      ADDR_CNT_CUR_ERR: read_data = count_q[CUR_ERR];
      ADDR_CNT_MV_CLAMP: read_data = count_q[MV_CLAMP];
      ADDR_CNT_OUT_STALL: read_data = count_q[OUT_STALL];
      ADDR_CURVE0, ADDR_CURVE1, ADDR_CURVE2, ADDR_CURVE3: read_data = curve_q[reg_read_addr[3:2]];
      ADDR_ALPHA0, ADDR_ALPHA1, ADDR_ALPHA2, ADDR_ALPHA3: begin
        for (int i = 0; i < 4; i++) begin
          read_data[8*i +: 8] = {1'b0, alpha_q[reg_read_addr[3:2]][i]};
        end
      end
      ADDR_GAIN: read_data = {16'd0, gain_q};
      default: read_defined = 1'b0;
    endcase
  end

  assign reg_read_data = read_data;
  assign reg_read_error = reg_read & ~read_defined;

endmodule
