`timescale 1ns/1ps

// Self-checking top-level testbench of the noise reducer
module tnr_tb;

  import tnr_model_pkg::*;

  localparam int SAD_N = tnr_pkg::SAD_N;
  localparam int HANG_CYCLES = 4000;
  localparam int RUN_CYCLES = 200000;

  // 48 ref beats and about five holding stalls, with a little room
  localparam int REF_FILL_CYCLES = 56;

  // Run selection
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  int reported = 0;
  bit monitors_on = 1'b0;

  // Clocks from one process, rising edges aligned
  real period_ns = 0.941;
  real half_high = 0.470;
  real half_low = 0.471;
  real drive_delay = 0.094;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  longint core_cycle = 0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("core_clk period %0.3f ns", period_ns);
    end
    half_high = $floor(period_ns * 500.0) / 1000.0;
    half_low = period_ns - half_high;
    drive_delay = 0.1 * period_ns;
    #(half_low);
    forever begin
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(half_high);
      core_clk = 1'b0;
      #(half_low);
    end
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // Ports
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [255:0] ref_data = '0;
  logic ref_valid = 1'b0;
  logic ref_last = 1'b0;
  logic ref_ready;
  logic [255:0] cur_data = '0;
  logic [31:0] cur_desc = '0;
  logic cur_valid = 1'b0;
  logic cur_last = 1'b0;
  logic cur_ready;
  logic [255:0] out_data;
  logic out_valid;
  logic out_last;
  logic out_ready = 1'b1;
  logic [11:0] axi_awaddr = '0;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [11:0] axi_araddr = '0;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  tnr dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .ref_data(ref_data),
    .ref_valid(ref_valid),
    .ref_ready(ref_ready),
    .ref_last(ref_last),
    .cur_data(cur_data),
    .cur_valid(cur_valid),
    .cur_ready(cur_ready),
    .cur_last(cur_last),
    .cur_desc(cur_desc),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_last(out_last),
    .axi_awaddr(axi_awaddr),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Inputs change a tenth of a cycle after the rising edge, and outputs are read from copies taken at
  // the falling edge. Verilator orders processes woken by one edge freely, so nothing is driven or
  // read at the edge itself.
  logic ref_ready_sampled = 1'b0;
  logic cur_ready_sampled = 1'b0;
  logic [255:0] out_data_sampled = '0;
  logic out_valid_sampled = 1'b0;
  logic out_last_sampled = 1'b0;
  logic axi_awready_sampled = 1'b0;
  logic axi_wready_sampled = 1'b0;
  logic [1:0] axi_bresp_sampled = '0;
  logic axi_bvalid_sampled = 1'b0;
  logic axi_arready_sampled = 1'b0;
  logic [31:0] axi_rdata_sampled = '0;
  logic [1:0] axi_rresp_sampled = '0;
  logic axi_rvalid_sampled = 1'b0;

  always @(negedge core_clk) begin
    ref_ready_sampled = ref_ready;
    cur_ready_sampled = cur_ready;
    out_data_sampled = out_data;
    out_valid_sampled = out_valid;
    out_last_sampled = out_last;
    axi_awready_sampled = axi_awready;
    axi_wready_sampled = axi_wready;
    axi_bresp_sampled = axi_bresp;
    axi_bvalid_sampled = axi_bvalid;
    axi_arready_sampled = axi_arready;
    axi_rdata_sampled = axi_rdata;
    axi_rresp_sampled = axi_rresp;
    axi_rvalid_sampled = axi_rvalid;
  end

  task automatic fail(string message);
    errors++;
    if (reported < 40) begin
      $display("ERROR at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    end
    reported++;
  endtask

  // Reset windows
  // The ports are blocked from the second edge that sees a reset until the third edge after it ends,
  // and the domain's logic is in reset from the third edge on.
  logic [2:0] core_sync = 3'b000;
  logic [2:0] cfg_sync = 3'b000;
  wire core_port_block = core_sync[1] | core_sync[2];
  wire core_logic_reset = core_sync[2];
  wire cfg_port_block = cfg_sync[1] | cfg_sync[2];

  always @(posedge core_clk) begin
    core_sync <= {core_sync[1:0], ~core_rst_n};
    if (core_port_block &&
        (ref_ready_sampled === 1'b1 || cur_ready_sampled === 1'b1 || out_valid_sampled === 1'b1)) begin
      fail($sformatf("core port not blocked in reset: ref_ready %b cur_ready %b out_valid %b",
                     ref_ready_sampled, cur_ready_sampled, out_valid_sampled));
    end
  end

  always @(posedge cfg_clk) begin
    cfg_sync <= {cfg_sync[1:0], ~cfg_rst_n};
    if (cfg_port_block &&
        (axi_awready_sampled === 1'b1 || axi_wready_sampled === 1'b1 || axi_arready_sampled === 1'b1 ||
         axi_bvalid_sampled === 1'b1 || axi_rvalid_sampled === 1'b1)) begin
      fail("AXI port not blocked in reset");
    end
  end

  // Edges of the core events and of the reset steps since the crossing logs were cleared, numbered
  // by core_cycle as the processes of each edge see it
  bit log_events = 1'b0;
  longint block_edges[$];
  longint stall_edges[$];
  longint core_a3_edges[$];
  longint core_r3_edges[$];
  longint cfg_a4_edge = -1;
  longint cfg_r4_edge = -1;
  int cfg_parity = 0;

  always @(posedge core_clk) begin
    if (log_events && core_sync[1] && !core_sync[2]) begin
      core_a3_edges.push_back(core_cycle);
    end
    if (log_events && !core_sync[1] && core_sync[2]) begin
      core_r3_edges.push_back(core_cycle);
    end
  end

  always @(posedge cfg_clk) begin
    cfg_parity = int'(core_cycle % 2);
    if (log_events && cfg_sync[1] && !cfg_sync[2]) begin
      cfg_a4_edge = core_cycle + 2;
    end
    if (log_events && !cfg_sync[1] && cfg_sync[2]) begin
      cfg_r4_edge = core_cycle + 2;
    end
  end

  // Expected events since the counters were last cleared
  int count_blocks = 0;
  int count_ref_errors = 0;
  int count_cur_errors = 0;
  int count_clamps = 0;
  int count_stalls = 0;
  longint last_stall_edge = -1;
  logic [STATUS_BITS-1:0] expected_status = '0;
  longint last_progress = 0;

  // Table sets the core may be using: every committed set in order, from set_low on
  tables_t table_sets[$];
  int set_low = 0;
  tables_t staged;
  bit frame_sync = 1'b0;
  bit commit_maybe_pending = 1'b0;
  bit commit_surely_pending = 1'b0;
  int required_set[int];

  // DMA model
  typedef struct {
    logic [255:0] data;
    logic last;
    logic [31:0] desc;
    int block;
  } beat_item_t;

  beat_item_t ref_queue[$];
  beat_item_t cur_queue[$];
  int ref_gap_percent = 0;
  int ref_block_pause = 0;
  int ref_pause_left = 0;
  longint ref_offer_cycle = -1;
  int ref_fill_cycles[$];
  int cur_gap_percent = 0;
  bit dma_restart = 1'b0;
  int next_block = 0;
  int last_ref_block = -1;
  int last_cur_block = -1;

  // Input monitor: framing and pairing as the design does it
  typedef struct {
    ref_block_t window;
    cur_block_t block;
    logic [31:0] desc;
    int block_number;
  } job_t;

  beat_t ref_beats[$];
  bit ref_lasts[$];
  beat_t cur_beats[$];
  bit cur_lasts[$];
  logic [31:0] cur_block_desc = '0;
  int cur_block_number = 0;
  ref_block_t ref_done[$];
  cur_block_t cur_done[$];
  logic [31:0] desc_done[$];
  int number_done[$];
  job_t jobs[$];
  int ref_beat_index = 0;

  always @(posedge core_clk) begin
    ref_block_t window;
    cur_block_t block;
    bit framing_error;
    desc_t desc;
    int restart_block;
    job_t job;

    // ref beat taken
    if (ref_valid === 1'b1 && ref_ready_sampled === 1'b1) begin
      last_progress = core_cycle;
      if (ref_queue.size() == 0 || ref_queue[0].data !== ref_data) begin
        fail("ref beat taken that the DMA model did not offer");
      end else begin
        last_ref_block = ref_queue[0].block;
        void'(ref_queue.pop_front());
      end
      ref_beats.push_back(ref_data);
      ref_lasts.push_back(ref_last);
      ref_beat_index = ref_beats.size();
      if (ref_last) begin
        ref_fill_cycles.push_back(int'(core_cycle - ref_offer_cycle));
        ref_offer_cycle = -1;
        ref_pause_left = ref_block_pause;
        void'(frame_ref(ref_beats, ref_lasts, window, framing_error));
        ref_done.push_back(window);
        if (framing_error) begin
          count_ref_errors++;
          expected_status[STATUS_REF_FRAME] = 1'b1;
        end
        ref_beats.delete();
        ref_lasts.delete();
        ref_beat_index = 0;
      end
    end

    // cur beat taken
    if (cur_valid === 1'b1 && cur_ready_sampled === 1'b1) begin
      last_progress = core_cycle;
      if (cur_queue.size() == 0 || cur_queue[0].data !== cur_data) begin
        fail("cur beat taken that the DMA model did not offer");
      end else begin
        last_cur_block = cur_queue[0].block;
        if (cur_beats.size() == 0) begin
          cur_block_number = cur_queue[0].block;
        end
        void'(cur_queue.pop_front());
      end
      if (cur_beats.size() == 0) begin
        cur_block_desc = cur_desc;
      end
      cur_beats.push_back(cur_data);
      cur_lasts.push_back(cur_last);
      if (cur_last) begin
        void'(frame_cur(cur_beats, cur_lasts, block, framing_error));
        cur_done.push_back(block);
        desc_done.push_back(cur_block_desc);
        number_done.push_back(cur_block_number);
        desc = decode_desc(cur_block_desc);
        if (framing_error) begin
          count_cur_errors++;
          expected_status[STATUS_CUR_FRAME] = 1'b1;
        end
        if (desc.clamped) begin
          count_clamps++;
          expected_status[STATUS_MV_CLAMP] = 1'b1;
        end
        cur_beats.delete();
        cur_lasts.delete();
      end
    end

    // pair ref and cur blocks in order
    if (ref_done.size() > 0 && cur_done.size() > 0) begin
      job.window = ref_done.pop_front();
      job.block = cur_done.pop_front();
      job.desc = desc_done.pop_front();
      job.block_number = number_done.pop_front();
      jobs.push_back(job);
    end

    // everything taken before the logic reset is lost
    if (core_logic_reset) begin
      ref_beats.delete();
      ref_lasts.delete();
      cur_beats.delete();
      cur_lasts.delete();
      ref_done.delete();
      cur_done.delete();
      desc_done.delete();
      number_done.delete();
      ref_beat_index = 0;
      ref_offer_cycle = -1;
      ref_pause_left = 0;
    end

    // restart both streams at a common block boundary
    if (dma_restart) begin
      dma_restart = 1'b0;
      restart_block = (last_ref_block > last_cur_block) ? last_ref_block + 1 : last_cur_block + 1;
      while (ref_queue.size() > 0 && ref_queue[0].block < restart_block) begin
        void'(ref_queue.pop_front());
      end
      while (cur_queue.size() > 0 && cur_queue[0].block < restart_block) begin
        void'(cur_queue.pop_front());
      end
      ref_valid <= #(drive_delay) 1'b0;
      cur_valid <= #(drive_delay) 1'b0;
    end else begin
      // offer the next beats; a beat once offered stays until it is taken
      if (!(ref_valid === 1'b1 && ref_ready_sampled !== 1'b1)) begin
        if (ref_pause_left > 0) begin
          ref_pause_left--;
          ref_valid <= #(drive_delay) 1'b0;
        end else if (ref_queue.size() > 0 && $urandom_range(99) >= ref_gap_percent) begin
          if (ref_offer_cycle < 0) begin
            ref_offer_cycle = core_cycle;
          end
          ref_valid <= #(drive_delay) 1'b1;
          ref_data <= #(drive_delay) ref_queue[0].data;
          ref_last <= #(drive_delay) ref_queue[0].last;
        end else begin
          ref_valid <= #(drive_delay) 1'b0;
          ref_data <= #(drive_delay) {8{$urandom}};
          ref_last <= #(drive_delay) 1'($urandom);
        end
      end
      if (!(cur_valid === 1'b1 && cur_ready_sampled !== 1'b1)) begin
        if (cur_queue.size() > 0 && $urandom_range(99) >= cur_gap_percent) begin
          cur_valid <= #(drive_delay) 1'b1;
          cur_data <= #(drive_delay) cur_queue[0].data;
          cur_last <= #(drive_delay) cur_queue[0].last;
          cur_desc <= #(drive_delay) cur_queue[0].desc;
        end else begin
          cur_valid <= #(drive_delay) 1'b0;
          cur_data <= #(drive_delay) {8{$urandom}};
          cur_last <= #(drive_delay) 1'($urandom);
          cur_desc <= #(drive_delay) $urandom;
        end
      end
    end
  end

  // Output side: ready pattern, monitor and scoreboard
  int ready_mode = 0;
  int ready_low_percent = 0;
  int hold_block = 2;
  int hold_word = 6;
  int hold_cycles = 600;
  int hold_refusals = 0;
  cur_block_t out_block;
  int out_index = 0;
  int out_blocks_seen = 0;
  longint out_beats_total = 0;
  longint done_cycles[$];
  logic [255:0] held_data = '0;
  logic held_last = 1'b0;
  bit held = 1'b0;
  int trigger_block = -1;
  int ready_delay = 0;
  int ready_low_left = 0;
  bit ready_armed = 1'b0;
  bit core_reset_seen = 1'b0;
  longint last_beat_edge = 0;

  function automatic int sweep_delay(int block);
    return block % 16;
  endfunction

  function automatic int sweep_length(int block);
    return 1 + (block / 16) % 16;
  endfunction

  task automatic compare_block(cur_block_t actual);
    job_t job;
    cur_block_t expected;
    int matched;
    int beat;
    if (jobs.size() == 0) begin
      fail("output block without a complete input block");
      return;
    end
    job = jobs.pop_front();
    matched = -1;
    if (required_set.exists(job.block_number)) begin
      expected = filter_block(job.window, job.block, job.desc, table_sets[required_set[job.block_number]], SAD_N);
      if (expected == actual) begin
        matched = required_set[job.block_number];
      end
    end
    /* verilator unroll_disable */
    for (int s = set_low; s < table_sets.size() && matched < 0; s++) begin
      expected = filter_block(job.window, job.block, job.desc, table_sets[s], SAD_N);
      if (expected == actual) begin
        matched = s;
        break;
      end
    end
    if (matched < 0) begin
      expected = filter_block(job.window, job.block, job.desc, table_sets[set_low], SAD_N);
      beat = 0;
      while (beat < 11 && expected[beat] == actual[beat]) begin
        beat++;
      end
      fail($sformatf("block %0d (desc %08h) matches no table set from %0d to %0d",
                     job.block_number, job.desc, set_low, table_sets.size() - 1));
      $display("  beat %0d is   %064h", beat, actual[beat]);
      $display("  set %0d gives %064h", set_low, expected[beat]);
      return;
    end
    if (required_set.exists(job.block_number) && required_set[job.block_number] != matched) begin
      fail($sformatf("block %0d used table set %0d, expected set %0d", job.block_number, matched,
                     required_set[job.block_number]));
    end
    if (matched < set_low && table_sets[matched] != table_sets[set_low]) begin
      fail($sformatf("block %0d went back to table set %0d from set %0d", job.block_number, matched, set_low));
    end
    if (matched > set_low) begin
      set_low = matched;
    end
  endtask

  always @(posedge core_clk) begin
    // outputs hold while stalled
    if (monitors_on && held && !core_port_block) begin
      if (out_valid_sampled !== 1'b1 || out_data_sampled !== held_data || out_last_sampled !== held_last) begin
        fail("out_valid, out_data or out_last changed while out_ready was low");
      end
    end
    held = (out_valid_sampled === 1'b1 && out_ready === 1'b0);
    held_data = out_data_sampled;
    held_last = out_last_sampled;
    if (monitors_on && out_valid_sampled === 1'b1 && out_ready === 1'b0) begin
      count_stalls++;
      expected_status[STATUS_OUT_STALL] = 1'b1;
      last_stall_edge = core_cycle;
      if (log_events) begin
        stall_edges.push_back(core_cycle);
      end
    end

    if (monitors_on && out_valid_sampled === 1'b1 && out_ready === 1'b1) begin
      last_progress = core_cycle;
      out_beats_total++;
      out_block[out_index] = out_data_sampled;
      if (out_last_sampled !== (out_index == 11)) begin
        fail($sformatf("out_last is %b on beat %0d", out_last_sampled, out_index));
      end
      if (out_index == 11) begin
        compare_block(out_block);
        out_index = 0;
        out_blocks_seen++;
        count_blocks++;
        if (log_events) begin
          block_edges.push_back(core_cycle);
        end
        done_cycles.push_back(core_cycle);
      end else begin
        out_index++;
      end
    end

    // core reset: blocks in flight are lost, and the first block after it takes the staged set
    if (core_logic_reset) begin
      jobs.delete();
      out_index = 0;
      held = 1'b0;
      if (!core_reset_seen) begin
        core_reset_seen = 1'b1;
        expected_status[STATUS_CORE_RESET] = 1'b1;
        commit_maybe_pending = 1'b1;
        if (frame_sync) begin
          table_sets.push_back(reset_tables());
          set_low = table_sets.size() - 1;
          table_sets.push_back(staged);
        end else begin
          table_sets.push_back(staged);
          set_low = table_sets.size() - 1;
        end
      end
    end else begin
      core_reset_seen = 1'b0;
    end

    // out_ready pattern
    if (ready_mode == 0) begin
      out_ready <= #(drive_delay) 1'b1;
    end else if (ready_mode == 3) begin
      out_ready <= #(drive_delay) ($urandom_range(99) >= ready_low_percent);
    end else if (ready_mode == 4) begin
      out_ready <= #(drive_delay) (out_index != 11 || core_cycle + 1 >= last_beat_edge);
    end else if (ready_mode == 5) begin
      out_ready <= #(drive_delay) (out_index != 11 || held);
    end else begin
      if (out_valid_sampled === 1'b1 && out_index == ((ready_mode == 1) ? 6 : hold_word) &&
          trigger_block != out_blocks_seen) begin
        trigger_block = out_blocks_seen;
        if (ready_mode == 1) begin
          ready_delay = sweep_delay(out_blocks_seen);
          ready_low_left = sweep_length(out_blocks_seen);
          ready_armed = 1'b1;
        end else if (out_blocks_seen == hold_block) begin
          ready_delay = 0;
          ready_low_left = hold_cycles;
          ready_armed = 1'b1;
        end
      end
      if (ready_armed && ready_delay > 0) begin
        ready_delay--;
        out_ready <= #(drive_delay) 1'b1;
      end else if (ready_armed && ready_low_left > 0) begin
        ready_low_left--;
        out_ready <= #(drive_delay) 1'b0;
        if (ref_valid === 1'b1 && ref_ready_sampled !== 1'b1) begin
          hold_refusals++;
        end
      end else begin
        ready_armed = 1'b0;
        out_ready <= #(drive_delay) 1'b1;
      end
    end
  end

  // Watchdogs
  initial begin
    repeat (RUN_CYCLES) @(posedge core_clk);
    fail("run did not finish in time");
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  always @(posedge core_clk) begin
    if ((jobs.size() > 0 || ref_queue.size() > 0 || cur_queue.size() > 0) && core_rst_n &&
        core_cycle - last_progress > HANG_CYCLES) begin
      fail("no transfer for too long with blocks outstanding");
      $display("BENCH FAIL");
      $error("hang");
      $finish;
    end
  end

  // AXI master
  longint write_accept_cycle = 0;
  longint read_accept_cycle = 0;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    bit address_done;
    bit data_done;
    @(posedge cfg_clk);
    axi_awaddr <= #(drive_delay) address;
    axi_awvalid <= #(drive_delay) 1'b1;
    axi_wdata <= #(drive_delay) data;
    axi_wstrb <= #(drive_delay) strobe;
    axi_wvalid <= #(drive_delay) 1'b1;
    axi_bready <= #(drive_delay) 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    forever begin
      @(posedge cfg_clk);
      if (axi_bvalid_sampled === 1'b1 && axi_bready) begin
        if (!(address_done && data_done)) begin
          fail("write response before address and data");
        end
        response = axi_bresp_sampled;
        break;
      end
      if (axi_awvalid && axi_awready_sampled === 1'b1) begin
        address_done = 1'b1;
        axi_awvalid <= #(drive_delay) 1'b0;
      end
      if (axi_wvalid && axi_wready_sampled === 1'b1) begin
        data_done = 1'b1;
        axi_wvalid <= #(drive_delay) 1'b0;
        write_accept_cycle = core_cycle;
      end
    end
    axi_bready <= #(drive_delay) 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_done;
    @(posedge cfg_clk);
    axi_araddr <= #(drive_delay) address;
    axi_arvalid <= #(drive_delay) 1'b1;
    axi_rready <= #(drive_delay) 1'b1;
    address_done = 1'b0;
    forever begin
      @(posedge cfg_clk);
      if (axi_rvalid_sampled === 1'b1 && axi_rready) begin
        if (!address_done && !(axi_arvalid && axi_arready_sampled === 1'b1)) begin
          fail("read data before the address");
        end
        if (!address_done) begin
          read_accept_cycle = core_cycle;
        end
        data = axi_rdata_sampled;
        response = axi_rresp_sampled;
        break;
      end
      if (axi_arvalid && axi_arready_sampled === 1'b1) begin
        address_done = 1'b1;
        axi_arvalid <= #(drive_delay) 1'b0;
        read_accept_cycle = core_cycle;
      end
    end
    axi_arvalid <= #(drive_delay) 1'b0;
    axi_rready <= #(drive_delay) 1'b0;
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== RESP_OKAY || data !== expected) begin
      fail($sformatf("%s: read %03h gave %08h resp %0d, expected %08h", what, address, data, response, expected));
    end
  endtask

  task automatic write_okay(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response !== RESP_OKAY) begin
      fail($sformatf("write %03h gave resp %0d", address, response));
    end
  endtask

  // Table writes, with the refusal rule while a commit is pending
  task automatic table_reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response === RESP_OKAY) begin
      if (commit_surely_pending) begin
        fail($sformatf("table write %03h accepted while COMMIT was pending", address));
      end
      staged = table_write(staged, address, data, strobe);
    end else if (response === RESP_SLVERR) begin
      if (!commit_maybe_pending) begin
        fail($sformatf("table write %03h refused with no commit pending", address));
      end
      expected_status[STATUS_TABLE_BUSY] = 1'b1;
    end else begin
      fail($sformatf("table write %03h gave resp %0d", address, response));
    end
  endtask

  task automatic write_tables(input tables_t tables);
    /* verilator unroll_disable */
    for (int w = 0; w < 4; w++) begin
      table_reg_write(ADDR_CURVE0 + 12'(4 * w), curve_word(tables, w), 4'hF);
    end
    /* verilator unroll_disable */
    for (int w = 0; w < 4; w++) begin
      table_reg_write(ADDR_ALPHA0 + 12'(4 * w), alpha_word(tables, w), 4'hF);
    end
    table_reg_write(ADDR_GAIN, gain_word(tables), 4'hF);
  endtask

  // Commit the staged set; idle means no block can start before the core takes it
  task automatic commit(input bit idle);
    write_okay(ADDR_CTRL, {30'd0, frame_sync, 1'b1}, 4'h1);
    table_sets.push_back(staged);
    commit_maybe_pending = 1'b1;
    commit_surely_pending = idle;
  endtask

  task automatic wait_commit_taken();
    logic [31:0] data;
    logic [1:0] response;
    int tries;
    tries = 0;
    forever begin
      axi_read(ADDR_CTRL, data, response);
      if (response !== RESP_OKAY) begin
        fail("CTRL read while waiting for the commit");
      end
      if (data[0] === 1'b0) begin
        break;
      end
      tries++;
      if (tries % 16 == 0 && ref_queue.size() == 0) begin
        queue_any();
      end
      if (tries > 200) begin
        fail("COMMIT never cleared");
        break;
      end
    end
    commit_maybe_pending = 1'b0;
    commit_surely_pending = 1'b0;
  endtask

  task automatic program_tables(input tables_t tables, input bit idle);
    write_tables(tables);
    commit(idle);
  endtask

  // Block contents
  function automatic int clip(int value);
    return (value < 0) ? 0 : (value > 255) ? 255 : value;
  endfunction

  function automatic int noise(int amplitude);
    return int'($urandom_range(2 * amplitude)) - amplitude;
  endfunction

  // Style 0: the current block is the window at the vector plus noise; 1: unrelated blocks;
  // 2: smooth window with the vector match; 3: strong luma change for the chroma gain.
  function automatic void random_block(input int mv_x, input int mv_y, input int style, input int amplitude,
                                       output ref_block_t window, output cur_block_t block);
    int base;
    int spread;
    int offset;
    int value;
    base = int'($urandom_range(200));
    spread = int'($urandom_range(255 - base));
    offset = (style == 3) ? int'($urandom_range(160)) - 80 : 0;
    /* verilator unroll_disable */
    for (int i = 0; i < 1024; i++) begin
      if (style == 2) begin
        value = base + ((i % 32) + (i / 32)) * spread / 64 + noise(2);
      end else begin
        value = base + int'($urandom_range(spread));
      end
      set_ref_luma(window, i / 32, i % 32, clip(value));
    end
    /* verilator unroll_disable */
    for (int i = 0; i < 512; i++) begin
      set_ref_chroma(window, (i / 2) / 16, (i / 2) % 16, i % 2, int'($urandom_range(255)));
    end
    /* verilator unroll_disable */
    for (int i = 0; i < 256; i++) begin
      if (style == 1) begin
        value = int'($urandom_range(255));
      end else begin
        value = ref_luma(window, 8 + mv_y + i / 16, 8 + mv_x + i % 16) + offset + noise(amplitude);
      end
      set_cur_luma(block, i / 16, i % 16, clip(value));
    end
    /* verilator unroll_disable */
    for (int i = 0; i < 128; i++) begin
      if (style == 1) begin
        value = int'($urandom_range(255));
      end else begin
        value = ref_chroma(window, 4 + (mv_y >>> 1) + (i / 2) / 8, 4 + (mv_x >>> 1) + (i / 2) % 8, i % 2) +
                noise(amplitude);
      end
      set_cur_chroma(block, (i / 2) / 8, (i / 2) % 8, i % 2, clip(value));
    end
  endfunction

  function automatic tables_t random_tables();
    
    tables_t tables;
    int curve_max;
    curve_max = ($urandom_range(3) == 0) ? 255 : 48;
    /* verilator unroll_disable */
    for (int i = 0; i < 16; i++) begin
      tables.curve[i] = 8'($urandom_range(curve_max));
      tables.alpha[i] = ($urandom_range(7) == 0) ? 7'($urandom_range(127)) : 7'($urandom_range(64));
    end
    tables.gain_cb = 8'($urandom);
    tables.gain_cr = 8'($urandom);
    return tables;
  endfunction

  function automatic int random_component();
    return int'($urandom_range(16)) - 8;
  endfunction

  // Queue one block on both streams. ref_count and cur_count are the beats sent, with the last
  // flag on the final one; extra beats of a long block carry random data.
  task automatic queue_block(input ref_block_t window, input cur_block_t block, input logic [31:0] desc,
                             input int ref_count, input int cur_count);
    beat_item_t item;
    item.block = next_block;
    item.desc = desc;
    /* verilator unroll_disable */
    for (int i = 0; i < ref_count; i++) begin
      item.data = (i < REF_BEATS) ? window[i] : {8{$urandom}};
      item.last = (i == ref_count - 1);
      ref_queue.push_back(item);
    end
    /* verilator unroll_disable */
    for (int i = 0; i < cur_count; i++) begin
      item.data = (i < CUR_BEATS) ? block[i] : {8{$urandom}};
      item.last = (i == cur_count - 1);
      item.desc = (i == 0) ? desc : $urandom;
      cur_queue.push_back(item);
    end
    next_block++;
  endtask

  // Descriptor with random reserved bits; raw components may lie outside -8..+8
  function automatic logic [31:0] descriptor(int mv_x, int mv_y, int noise_scale, bit history_reset,
                                             bit frame_start);
    logic [31:0] word;
    word = make_desc(mv_x, mv_y, noise_scale, history_reset, frame_start);
    word[31:20] = 12'($urandom);
    return word;
  endfunction

  task automatic queue_random(input int mv_x, input int mv_y, input int style, input bit history_reset,
                              input bit frame_start);
    ref_block_t window;
    cur_block_t block;
    desc_t decoded;
    logic [31:0] desc;
    int noise_scale;
    noise_scale = ($urandom_range(3) == 0) ? int'($urandom_range(255)) : int'($urandom_range(8, 40));
    desc = descriptor(mv_x, mv_y, noise_scale, history_reset, frame_start);
    decoded = decode_desc(desc);
    random_block(int'($signed(decoded.mv_x)), int'($signed(decoded.mv_y)), style, int'($urandom_range(1, 24)),
                 window, block);
    queue_block(window, block, desc, REF_BEATS, CUR_BEATS);
  endtask

  task automatic queue_any();
    queue_random(random_component(), random_component(), int'($urandom_range(3)), $urandom_range(15) == 0,
                 1'($urandom));
  endtask

  // Waiting
  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic drain();
    last_progress = core_cycle;
    while (ref_queue.size() > 0 || cur_queue.size() > 0 || jobs.size() > 0 || ref_done.size() > 0 ||
           cur_done.size() > 0 || ref_beats.size() > 0 || cur_beats.size() > 0 || out_index != 0) begin
      @(posedge core_clk);
      if (core_cycle - last_progress > HANG_CYCLES) begin
        fail($sformatf("drain stuck: %0d ref beats, %0d cur beats queued, %0d blocks awaiting output",
                       ref_queue.size(), cur_queue.size(), jobs.size()));
        break;
      end
    end
    wait_cycles(24);
  endtask

  task automatic wait_first_output();
    longint seen;
    seen = out_beats_total;
    while (out_beats_total == seen) begin
      @(posedge core_clk);
    end
  endtask

  // Counters and status
  task automatic clear_counters();
    write_okay(ADDR_CNT_BLOCKS, 32'h0, 4'hF);
    write_okay(ADDR_CNT_REF_ERR, 32'h0, 4'h1);
    write_okay(ADDR_CNT_CUR_ERR, 32'h0, 4'h2);
    write_okay(ADDR_CNT_MV_CLAMP, 32'h0, 4'h4);
    write_okay(ADDR_CNT_OUT_STALL, 32'h0, 4'h8);
    write_okay(ADDR_STATUS, 32'h3F, 4'h1);
    count_blocks = 0;
    count_ref_errors = 0;
    count_cur_errors = 0;
    count_clamps = 0;
    count_stalls = 0;
    expected_status = '0;
  endtask

  task automatic check_counters(input string where);
    wait_cycles(16);
    read_expect(ADDR_CNT_BLOCKS, count_blocks, {where, " CNT_BLOCKS"});
    read_expect(ADDR_CNT_REF_ERR, count_ref_errors, {where, " CNT_REF_ERR"});
    read_expect(ADDR_CNT_CUR_ERR, count_cur_errors, {where, " CNT_CUR_ERR"});
    read_expect(ADDR_CNT_MV_CLAMP, count_clamps, {where, " CNT_MV_CLAMP"});
    read_expect(ADDR_CNT_OUT_STALL, count_stalls, {where, " CNT_OUT_STALL"});
    read_expect(ADDR_STATUS, 32'(expected_status), {where, " STATUS"});
  endtask

  // Resets, asserted at a given offset into a core cycle
  task automatic core_reset(input int cycles, input real offset_ns);
    @(posedge core_clk);
    #(offset_ns);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(offset_ns);
    core_rst_n = 1'b1;
    dma_restart = 1'b1;
  endtask

  // Minimum core reset at idle, where both input ports must be ready except from A2 to R3
  task automatic check_input_ready(input logic expected, input string edge_name);
    if (ref_ready !== expected || cur_ready !== expected) begin
      fail($sformatf("after %s of the core reset: ref_ready %b cur_ready %b, expected %b", edge_name, ref_ready,
                     cur_ready, expected));
    end
  endtask

  task automatic idle_core_reset(input real offset_ns);
    @(posedge core_clk);
    #(offset_ns);
    check_input_ready(1'b1, "no edge");
    core_rst_n = 1'b0;
    @(posedge core_clk);
    #(0.3 * period_ns);
    check_input_ready(1'b1, "A1");
    @(posedge core_clk);
    #(0.3 * period_ns);
    check_input_ready(1'b0, "A2");
    repeat (2) @(posedge core_clk);
    #(offset_ns);
    core_rst_n = 1'b1;
    dma_restart = 1'b1;
    repeat (2) @(posedge core_clk);
    #(0.3 * period_ns);
    check_input_ready(1'b0, "R2");
    @(posedge core_clk);
    #(0.3 * period_ns);
    check_input_ready(1'b1, "R3");
  endtask

  task automatic cfg_reset(input int cycles, input real offset_ns);
    @(posedge cfg_clk);
    #(offset_ns);
    cfg_rst_n = 1'b0;
    cfg_was_reset();
    repeat (cycles) @(posedge cfg_clk);
    #(offset_ns);
    cfg_rst_n = 1'b1;
  endtask

  // The register file is back at its reset values
  task automatic cfg_was_reset();
    staged = reset_tables();
    expected_status = '0;
    count_blocks = 0;
    count_ref_errors = 0;
    count_cur_errors = 0;
    count_clamps = 0;
    count_stalls = 0;
    frame_sync = 1'b0;
    commit_maybe_pending = 1'b0;
    commit_surely_pending = 1'b0;
  endtask

  task automatic wait_ports_free();
    while (core_port_block || cfg_port_block) begin
      @(posedge core_clk);
    end
    wait_cycles(2);
  endtask

  // Runs
  task automatic run_workload();
    int first;
    int last;
    real cycles_per_block;
    program_tables(random_tables(), 1'b1);
    /* verilator unroll_disable */
    for (int i = 0; i < 40; i++) begin
      queue_random(random_component(), random_component(), i % 3, 1'b0, 1'b0);
    end
    drain();
    first = 8;
    last = done_cycles.size() - 1;
    cycles_per_block = real'(done_cycles[last] - done_cycles[first]) / real'(last - first);
    $display("FIGURE cycles_per_block %0.2f", cycles_per_block);
    if (cycles_per_block > 64.0) begin
      fail($sformatf("throughput %0.2f cycles per block is above 64", cycles_per_block));
    end
    check_counters("workload");
  endtask

  task automatic vector_segment(input int count, input int pattern);
    int mv_x;
    int mv_y;
    /* verilator unroll_disable */
    for (int i = 0; i < count; i++) begin
      case (pattern)
        0: begin
          mv_x = 0;
          mv_y = 3;
        end
        1: begin
          mv_x = int'($urandom_range(16)) - 8;
          mv_y = (i % 2 == 0) ? 4 : 7;
        end
        2: begin
          mv_x = int'($urandom_range(16)) - 8;
          mv_y = (i % 2 == 0) ? 7 : -8;
        end
        3: begin
          mv_x = (i % 3 == 0) ? 3 : (i % 3 == 1) ? 0 : 2;
          mv_y = (i % 3 == 0) ? -5 : (i % 3 == 1) ? 0 : -4;
        end
        default: begin
          mv_x = (i % 2 == 0) ? 8 : -8;
          mv_y = (i % 4 < 2) ? 8 : -8;
          if (i % 4 == 3) begin
            mv_x = (i % 8 == 3) ? -16 : 9;
            mv_y = (i % 8 == 3) ? 15 : -9;
          end
        end
      endcase
      queue_random(mv_x, mv_y, (i % 4 == 3) ? 2 : 0, 1'b0, 1'b0);
    end
  endtask

  task automatic run_vectors();
    string names[5];
    int count;
    int first;
    int last;
    real cycles_per_block;
    names = '{"mv (0,+3)", "mv_y +4/+7", "mv_y +7/-8", "mix (+3,-5) (0,0) (+2,-4)", "+-8 both axes"};
    count = 12;
    program_tables(random_tables(), 1'b1);
    /* verilator unroll_disable */
    for (int p = 0; p < 5; p++) begin
      vector_segment(count, p);
    end
    drain();
    /* verilator unroll_disable */
    for (int p = 0; p < 5; p++) begin
      first = p * count + 2;
      last = p * count + count - 1;
      cycles_per_block = real'(done_cycles[last] - done_cycles[first]) / real'(last - first);
      $display("vectors %s: %0.2f cycles per block", names[p], cycles_per_block);
      if (cycles_per_block > 64.0) begin
        fail($sformatf("vectors %s: %0.2f cycles per block", names[p], cycles_per_block));
      end
    end
    check_counters("vectors");
  endtask

  task automatic run_backpressure();
    program_tables(random_tables(), 1'b1);
    ready_mode = 1;
    /* verilator unroll_disable */
    for (int i = 0; i < 256; i++) begin
      queue_any();
    end
    drain();
    ref_gap_percent = 20;
    cur_gap_percent = 30;
    /* verilator unroll_disable */
    for (int i = 0; i < 24; i++) begin
      queue_any();
    end
    drain();

    // ref blocks at full rate with a pause after each, so a bank is free when a block starts and
    // its fill time shows only the holding stalls
    ref_gap_percent = 0;
    cur_gap_percent = 0;
    ready_mode = 0;
    ref_block_pause = 16;
    ref_fill_cycles.delete();
    /* verilator unroll_disable */
    for (int i = 0; i < 16; i++) begin
      queue_any();
    end
    drain();
    ref_block_pause = 0;
    if (ref_fill_cycles.size() != 16) begin
      fail($sformatf("%0d ref blocks timed, expected 16", ref_fill_cycles.size()));
    end

    // the first block has no reads beside it
    /* verilator unroll_disable */
    for (int i = 1; i < ref_fill_cycles.size(); i++) begin
      if (ref_fill_cycles[i] > REF_FILL_CYCLES) begin
        fail($sformatf("ref block %0d took %0d cycles at full rate with a free bank, limit %0d", i,
                       ref_fill_cycles[i], REF_FILL_CYCLES));
      end
    end
    check_counters("backpressure");
  endtask

  task automatic run_commit();
    tables_t tables;
    int block_a;
    logic [31:0] data;
    logic [1:0] response;

    // alpha 0 for block A, all 64 from block B on, committed while A runs
    tables = random_tables();
    for (int i = 0; i < 16; i++) begin
      tables.alpha[i] = 7'd0;
    end
    program_tables(tables, 1'b1);
    queue_any();
    required_set[next_block - 1] = table_sets.size() - 1;
    drain();
    wait_commit_taken();
    for (int i = 0; i < 16; i++) begin
      tables.alpha[i] = 7'd64;
    end
    write_tables(tables);
    block_a = next_block;
    /* verilator unroll_disable */
    for (int i = 0; i < 3; i++) begin
      queue_any();
    end
    wait_first_output();
    commit(1'b0);
    required_set[block_a] = table_sets.size() - 2;
    required_set[block_a + 1] = table_sets.size() - 1;
    required_set[block_a + 2] = table_sets.size() - 1;
    drain();
    wait_commit_taken();

    // random table writes across block starts, with and without commit
    /* verilator unroll_disable */
    for (int i = 0; i < 30; i++) begin
      queue_any();
      queue_any();
      wait_cycles(int'($urandom_range(140)));
      tables = random_tables();
      table_reg_write(ADDR_CURVE0 + 12'(4 * $urandom_range(8)), curve_word(tables, i % 4), 4'($urandom));
      if ($urandom_range(1) == 1) begin
        table_reg_write(ADDR_GAIN, gain_word(tables), 4'hF);
      end
      if ($urandom_range(2) != 0) begin
        commit(1'b0);
      end
      if (i % 5 == 4) begin
        drain();
        wait_commit_taken();
      end
    end
    drain();
    wait_commit_taken();

    // refusal while COMMIT reads 1, with FRAME_SYNC holding the commit back
    frame_sync = 1'b1;
    write_tables(random_tables());
    commit(1'b1);
    queue_random(2, -3, 0, 1'b0, 1'b0);
    required_set[next_block - 1] = table_sets.size() - 2;
    queue_random(-5, 1, 0, 1'b0, 1'b0);
    required_set[next_block - 1] = table_sets.size() - 2;
    drain();
    read_expect(ADDR_CTRL, 32'h3, "COMMIT held by FRAME_SYNC");
    table_reg_write(ADDR_ALPHA0, 32'h01010101, 4'hF);
    read_expect(ADDR_ALPHA0, alpha_word(staged, 0), "refused table write");
    queue_random(1, 1, 0, 1'b0, 1'b1);
    required_set[next_block - 1] = table_sets.size() - 1;
    queue_random(0, 0, 0, 1'b0, 1'b0);
    required_set[next_block - 1] = table_sets.size() - 1;
    drain();
    read_expect(ADDR_CTRL, 32'h2, "COMMIT taken at frame start");
    commit_maybe_pending = 1'b0;
    commit_surely_pending = 1'b0;
    frame_sync = 1'b0;
    write_okay(ADDR_CTRL, 32'h0, 4'h1);

    // a withdrawn commit is never taken
    write_tables(random_tables());
    commit(1'b1);
    write_okay(ADDR_CTRL, 32'h0, 4'h1);
    void'(table_sets.pop_back());
    commit_maybe_pending = 1'b0;
    commit_surely_pending = 1'b0;
    read_expect(ADDR_CTRL, 32'h0, "COMMIT withdrawn");
    queue_any();
    required_set[next_block - 1] = table_sets.size() - 1;
    drain();
    axi_read(ADDR_STATUS, data, response);
    if (response !== RESP_OKAY || data[STATUS_TABLE_BUSY] !== 1'b1) begin
      fail("STATUS.TABLE_BUSY not set by a refused write");
    end
    check_counters("commit");
  endtask

  task automatic run_framing();
    ref_block_t window;
    cur_block_t block;
    int ref_counts[8];
    int cur_counts[8];
    int expected_ref;
    int expected_cur;
    ref_counts = '{48, 48, 49, 48, 20, 48, 1, 60};
    cur_counts = '{12, 11, 12, 14, 12, 1, 12, 5};
    program_tables(random_tables(), 1'b1);
    queue_any();
    drain();
    clear_counters();
    expected_ref = 0;
    expected_cur = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++) begin
      random_block(1, -2, 0, 6, window, block);
      queue_block(window, block, descriptor(1, -2, 20, 1'b0, 1'b0), ref_counts[i], cur_counts[i]);
      queue_any();
      drain();
      expected_ref += (ref_counts[i] != REF_BEATS) ? 1 : 0;
      expected_cur += (cur_counts[i] != CUR_BEATS) ? 1 : 0;
      read_expect(ADDR_CNT_REF_ERR, expected_ref, $sformatf("framing case %0d CNT_REF_ERR", i));
      read_expect(ADDR_CNT_CUR_ERR, expected_cur, $sformatf("framing case %0d CNT_CUR_ERR", i));
    end
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++) begin
      queue_any();
    end
    drain();
    check_counters("framing");
    write_okay(ADDR_STATUS, 32'h3, 4'h1);
    expected_status[STATUS_REF_FRAME] = 1'b0;
    expected_status[STATUS_CUR_FRAME] = 1'b0;
    read_expect(ADDR_STATUS, 32'(expected_status), "framing STATUS cleared");
  endtask

  task automatic run_reset_core();
    logic [31:0] earlier [5];
    logic [31:0] data;
    logic [1:0] response;
    tables_t tables;
    tables = random_tables();
    program_tables(tables, 1'b1);
    /* verilator unroll_disable */
    for (int i = 0; i < 6; i++) begin
      queue_any();
    end
    wait_cycles(200);
    /* verilator unroll_disable */
    for (int c = 0; c < 5; c++) begin
      axi_read(ADDR_CNT_BLOCKS + 12'(4 * c), earlier[c], response);
    end

    // long reset at ref beat 23, with counter reads and a STATUS clear inside it and right after
    while (!(ref_beat_index == 23 && ref_valid === 1'b1 && ref_ready_sampled === 1'b1)) begin
      @(posedge core_clk);
    end
    #(0.3 * period_ns);
    core_rst_n = 1'b0;
    $display("core reset asserted after ref beat %0d, ref_valid %b ref_ready %b", ref_beat_index, ref_valid,
             ref_ready_sampled);
    /* verilator unroll_disable */
    for (int c = 0; c < 5; c++) begin
      axi_read(ADDR_CNT_BLOCKS + 12'(4 * c), data, response);
      if (response !== RESP_OKAY || data < earlier[c]) begin
        fail($sformatf("counter %0d read %08h resp %0d in core reset, was %08h", c, data, response, earlier[c]));
      end
    end
    write_okay(ADDR_STATUS, 32'h8, 4'h1);
    read_expect(ADDR_STATUS, 32'(expected_status) | 32'h8, "STATUS.CORE_RESET during the reset");
    @(posedge core_clk);
    #(0.3 * period_ns);
    core_rst_n = 1'b1;
    dma_restart = 1'b1;
    /* verilator unroll_disable */
    for (int c = 0; c < 5; c++) begin
      axi_read(ADDR_CNT_BLOCKS + 12'(4 * c), data, response);
      if (response !== RESP_OKAY) begin
        fail("counter read right after the core reset");
      end
    end
    write_okay(ADDR_STATUS, 32'h8, 4'h1);
    wait_cycles(40);
    read_expect(ADDR_STATUS, 32'(expected_status & 6'b110111), "STATUS.CORE_RESET cleared");
    expected_status[STATUS_CORE_RESET] = 1'b0;
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++) begin
      queue_any();
    end
    required_set[next_block - 4] = table_sets.size() - 1;
    drain();

    // minimum length resets at random points, asserted mid-cycle
    /* verilator unroll_disable */
    for (int r = 0; r < 4; r++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 4; i++) begin
        queue_any();
      end
      wait_cycles(int'($urandom_range(20, 200)));
      core_reset(4, period_ns * (0.1 + 0.2 * r));
      wait_ports_free();
      drain();
    end

    // reset while an output beat waits for out_ready: out_valid and the beat hold until A2
    ready_mode = 2;
    hold_block = out_blocks_seen;
    hold_word = 3;
    hold_cycles = 400;
    /* verilator unroll_disable */
    for (int i = 0; i < 3; i++) begin
      queue_any();
    end
    while (!(out_ready === 1'b0 && out_valid_sampled === 1'b1)) begin
      @(posedge core_clk);
    end
    wait_cycles(5);
    core_reset(4, period_ns * 0.3);
    ready_mode = 0;
    ready_armed = 1'b0;
    wait_ports_free();
    drain();
    idle_core_reset(period_ns * 0.4);
    wait_ports_free();
    read_expect(ADDR_CTRL, 32'h1, "COMMIT set by the core reset");
    if (expected_status[STATUS_OUT_STALL] !== 1'b1) begin
      fail("no stall before the core reset");
    end
    read_expect(ADDR_STATUS, 32'(expected_status), "STATUS.OUT_STALL kept over the core resets");

    // tables still in force without reprogramming
    queue_any();
    required_set[next_block - 1] = table_sets.size() - 1;
    drain();
    if (table_sets[table_sets.size() - 1] != tables) begin
      fail("bench lost track of the programmed tables");
    end
    wait_commit_taken();
    lone_stall_resets();
    clear_counters();
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++) begin
      queue_any();
    end
    drain();
    check_counters("reset_core");
  endtask

  // A lone stall at A2 of a core reset is counted, and sets STATUS.OUT_STALL, only when A3 is a
  // rising edge of cfg_clk. A stall one cycle earlier is always counted.
  task automatic lone_stall_resets();
    longint place;
    longint access_edge;
    longint anchor;
    longint core_starts[$];
    bit outcome;
    bit kept;
    bit seen_kept;
    bit seen_lost;
    string where;
    string outcomes;
    seen_kept = 1'b0;
    seen_lost = 1'b0;
    outcomes = "";
    /* verilator unroll_disable */
    for (int phase = 0; phase < 2; phase++) begin
      write_okay(ADDR_STATUS, 32'h3F, 4'h1);
      stall_case(0, phase, -1, place, access_edge, outcome);
      /* verilator unroll_disable */
      for (int offset = 0; offset < 2; offset++) begin
        where = $sformatf("lone stall phase %0d, A2 %0d cycles after it", phase, offset);
        start_crossing_case();
        write_okay(ADDR_CNT_OUT_STALL, 32'h0, 4'h1);
        ready_mode = 5;
        align_phase(phase);
        queue_any();
        do begin
          @(posedge core_clk);
        end while (!(ref_valid === 1'b1 && ref_ready_sampled === 1'b1));
        anchor = core_cycle;
        core_starts.delete();
        core_starts.push_back(anchor + place + offset - 2);
        drive_reset_pins(core_starts, -1);
        wait_ports_free();
        ready_mode = 0;
        if (stall_edges.size() != 1) begin
          fail($sformatf("%s: %0d stalled cycles, expected one", where, stall_edges.size()));
        end
        kept = crossing_count(stall_edges, 0) > 0;
        seen_kept |= kept;
        seen_lost |= !kept;
        outcomes = {outcomes, kept ? "1" : "0"};
        read_expect(ADDR_CNT_OUT_STALL, {31'd0, kept}, {where, " CNT_OUT_STALL"});
        read_expect(ADDR_STATUS, 32'h8 | {26'd0, kept, 5'd0}, {where, " STATUS"});
        drain();
      end
    end
    log_events = 1'b0;
    $display("lone stalls at A2 of a core reset, phases 0 and 1, A2 at the stall and one after: %s", outcomes);
    if (!(seen_kept && seen_lost)) begin
      fail("lone stalls at the core reset did not cross the count");
    end
    queue_any();
    drain();
    wait_commit_taken();
  endtask

  task automatic run_reset_cfg();
    logic [31:0] data;
    logic [1:0] response;
    int working;
    program_tables(random_tables(), 1'b1);
    queue_any();
    drain();
    wait_commit_taken();
    working = table_sets.size() - 1;
    /* verilator unroll_disable */
    for (int i = 0; i < 14; i++) begin
      queue_any();
      required_set[next_block - 1] = working;
    end
    wait_cycles(150);
    cfg_reset(8, 0.3 * period_ns);
    axi_read(ADDR_CURVE0, data, response);
    if (response !== RESP_OKAY || data !== 32'h10101010) begin
      fail($sformatf("first access after the cfg reset: CURVE0 %08h resp %0d", data, response));
    end
    read_expect(ADDR_CTRL, 32'h0, "CTRL after the cfg reset");
    wait_cycles(100);
    cfg_reset(4, 0.7 * period_ns);
    read_expect(ADDR_ID, ID_VALUE, "first access after the minimum cfg reset");
    drain();

    // the core still runs on the old set, and takes a new one on commit
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++) begin
      queue_any();
      required_set[next_block - 1] = working;
    end
    drain();

    // a stall sets STATUS.OUT_STALL, which the next cfg reset clears
    ready_mode = 2;
    hold_block = out_blocks_seen;
    hold_word = 5;
    hold_cycles = 12;
    queue_any();
    required_set[next_block - 1] = working;
    drain();
    ready_mode = 0;
    read_expect(ADDR_STATUS, 32'h20, "STATUS.OUT_STALL before the cfg reset");

    // a read response waiting for rready stays valid until A2, and is then lost
    @(posedge cfg_clk);
    axi_araddr <= #(drive_delay) ADDR_ID;
    axi_arvalid <= #(drive_delay) 1'b1;
    axi_rready <= #(drive_delay) 1'b0;
    do begin
      @(posedge cfg_clk);
    end while (axi_arready_sampled !== 1'b1);
    axi_arvalid <= #(drive_delay) 1'b0;
    while (axi_rvalid_sampled !== 1'b1) begin
      @(posedge cfg_clk);
    end
    #(0.3 * period_ns);
    cfg_rst_n = 1'b0;
    cfg_was_reset();
    @(posedge cfg_clk);
    #(0.3 * period_ns);
    if (axi_rvalid !== 1'b1) begin
      fail("axi_rvalid dropped at A1 of the cfg reset");
    end
    @(posedge cfg_clk);
    #(0.3 * period_ns);
    if (axi_rvalid !== 1'b0) begin
      fail("axi_rvalid still high after A2 of the cfg reset");
    end
    repeat (2) @(posedge cfg_clk);
    #(0.3 * period_ns);
    cfg_rst_n = 1'b1;
    read_expect(ADDR_ID, ID_VALUE, "first access after a cfg reset with a response waiting");
    read_expect(ADDR_STATUS, 32'h0, "STATUS after the cfg reset");
    clear_counters();
    program_tables(random_tables(), 1'b1);
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++) begin
      queue_any();
      required_set[next_block - 1] = table_sets.size() - 1;
    end
    drain();
    check_counters("reset_cfg");
  endtask

  // The AXI master is idle around these resets, so every AXI ready is high except from A2 to R3
  task automatic check_axi_ready(input logic expected, input string edge_name);
    if (axi_awready !== expected || axi_wready !== expected || axi_arready !== expected) begin
      fail($sformatf("after %s of the cfg reset: awready %b wready %b arready %b, expected %b", edge_name,
                     axi_awready, axi_wready, axi_arready, expected));
    end
  endtask

  task automatic run_reset_both();
    int phase;
    real offset;
    /* verilator unroll_disable */
    for (int r = 0; r < 8; r++) begin
      program_tables(random_tables(), 1'b1);
      /* verilator unroll_disable */
      for (int i = 0; i < 4; i++) begin
        queue_any();
      end
      wait_cycles(int'($urandom_range(10, 220)));

      // assert on a core edge where cfg_clk rises (phase 0) or falls (phase 1)
      phase = r % 2;
      while (cfg_clk !== ((phase == 0) ? 1'b1 : 1'b0)) begin
        @(posedge core_clk);
      end
      offset = period_ns * (0.05 + 0.1 * real'(r));
      #(offset);
      core_rst_n = 1'b0;
      cfg_rst_n = 1'b0;
      cfg_was_reset();
      fork
        begin
          repeat (4) @(posedge core_clk);
          #(offset);
          core_rst_n = 1'b1;
          dma_restart = 1'b1;
        end
        begin
          @(posedge cfg_clk);
          #(0.3 * period_ns);
          check_axi_ready(1'b1, "A1");
          @(posedge cfg_clk);
          #(0.3 * period_ns);
          check_axi_ready(1'b0, "A2");
          repeat (2) @(posedge cfg_clk);
          #(offset);
          cfg_rst_n = 1'b1;
          fork
            begin
              repeat (2) @(posedge cfg_clk);
              #(0.3 * period_ns);
              check_axi_ready(1'b0, "R2");
              @(posedge cfg_clk);
              #(0.3 * period_ns);
              check_axi_ready(1'b1, "R3");
            end
          join_none
        end
      join
      read_expect(ADDR_ID, ID_VALUE, "first access after both resets");
      read_expect(ADDR_CURVE0, 32'h10101010, "CURVE0 after both resets");
      drain();
    end
    clear_counters();
    program_tables(random_tables(), 1'b1);
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++) begin
      queue_any();
    end
    drain();
    check_counters("reset_both");
  endtask

  task automatic run_registers();
    logic [11:0] undefined [8];
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [1:0] response;
    logic [1:0] read_response;
    logic [31:0] read_data;
    logic [11:0] address;
    int stalls_at_issue;
    int stalls_at_accept;
    int blocks_seen;

    // reset values
    read_expect(ADDR_ID, ID_VALUE, "ID");
    read_expect(ADDR_STATUS, 32'h0, "STATUS reset");
    read_expect(ADDR_CTRL, 32'h0, "CTRL reset");
    /* verilator unroll_disable */
    for (int c = 0; c < 5; c++) begin
      read_expect(ADDR_CNT_BLOCKS + 12'(4 * c), 32'h0, "counter reset");
    end
    /* verilator unroll_disable */
    for (int w = 0; w < 4; w++) begin
      read_expect(ADDR_CURVE0 + 12'(4 * w), 32'h10101010, "CURVE reset");
      read_expect(ADDR_ALPHA0 + 12'(4 * w), 32'h40404040, "ALPHA reset");
    end
    read_expect(ADDR_GAIN, 32'h0, "GAIN reset");

    // ID is read-only, and a write to it is ignored with OKAY
    write_okay(ADDR_ID, 32'h0, 4'hF);
    read_expect(ADDR_ID, ID_VALUE, "ID after a write");

    // every table register with each strobe
    /* verilator unroll_disable */
    for (int r = 0; r < 9; r++) begin
      address = ADDR_CURVE0 + 12'(4 * r);
      /* verilator unroll_disable */
      for (int s = 0; s < 16; s += 5) begin
        table_reg_write(address, $urandom, 4'(s));
        read_expect(address, table_read(staged, address), $sformatf("table register %03h strobe %h", address, s));
      end
    end

    // CTRL
    write_okay(ADDR_CTRL, 32'h2, 4'h1);
    read_expect(ADDR_CTRL, 32'h2, "FRAME_SYNC set");
    write_okay(ADDR_CTRL, 32'h0, 4'hE);
    read_expect(ADDR_CTRL, 32'h2, "CTRL write without byte 0");
    write_okay(ADDR_CTRL, 32'h0, 4'h1);
    read_expect(ADDR_CTRL, 32'h0, "FRAME_SYNC cleared");

    // undefined addresses
    undefined = '{12'h00C, 12'h024, 12'h03C, 12'h064, 12'h068, 12'h100, 12'h800, 12'hFFC};
    /* verilator unroll_disable */
    for (int u = 0; u < 8; u++) begin
      axi_read(undefined[u], data, response);
      if (response !== RESP_SLVERR || data !== 32'h0) begin
        fail($sformatf("read of undefined %03h gave %08h resp %0d", undefined[u], data, response));
      end
      axi_write(undefined[u], 32'hFFFFFFFF, 4'hF, response);
      if (response !== RESP_SLVERR) begin
        fail($sformatf("write of undefined %03h gave resp %0d", undefined[u], response));
      end
    end
    read_expect(ADDR_CURVE0, curve_word(staged, 0), "CURVE0 after undefined writes");
    read_expect(ADDR_STATUS, 32'h0, "STATUS after undefined writes");

    // read and write of one register in the same cycle
    old_value = table_read(staged, ADDR_ALPHA0 + 12'h8);
    value = $urandom & 32'h7F7F7F7F;
    fork
      axi_write(ADDR_ALPHA0 + 12'h8, value, 4'hF, response);
      axi_read(ADDR_ALPHA0 + 12'h8, read_data, read_response);
    join
    if (response !== RESP_OKAY || read_response !== RESP_OKAY) begin
      fail("read and write in the same cycle");
    end
    if (read_accept_cycle == write_accept_cycle && read_data !== old_value) begin
      fail($sformatf("read in the cycle of a write gave %08h, old value %08h", read_data, old_value));
    end
    if (read_accept_cycle != write_accept_cycle) begin
      $display("note: read accepted at core cycle %0d, write at %0d", read_accept_cycle, write_accept_cycle);
      if (read_data !== old_value && read_data !== table_read(table_write(staged, ADDR_ALPHA0 + 12'h8, value, 4'hF),
                                                               ADDR_ALPHA0 + 12'h8)) begin
        fail($sformatf("read beside a write gave %08h", read_data));
      end
    end
    staged = table_write(staged, ADDR_ALPHA0 + 12'h8, value, 4'hF);
    read_expect(ADDR_ALPHA0 + 12'h8, table_read(staged, ADDR_ALPHA0 + 12'h8), "value after the same-cycle write");

    // refusal while COMMIT reads 1, and withdrawal
    commit(1'b1);
    read_expect(ADDR_CTRL, 32'h1, "COMMIT pending without traffic");
    table_reg_write(ADDR_CURVE0 + 12'h4, 32'h0, 4'hF);
    table_reg_write(ADDR_GAIN, 32'h7F80, 4'h3);
    read_expect(ADDR_STATUS, 32'h10, "STATUS.TABLE_BUSY");
    write_okay(ADDR_CTRL, 32'h0, 4'h1);
    void'(table_sets.pop_back());
    commit_maybe_pending = 1'b0;
    commit_surely_pending = 1'b0;
    read_expect(ADDR_CTRL, 32'h0, "COMMIT withdrawn");
    table_reg_write(ADDR_GAIN, 32'h7F80, 4'h3);
    read_expect(ADDR_GAIN, 32'h7F80, "GAIN after withdrawal");

    // STATUS clears only where the strobe and the data bit are set
    write_okay(ADDR_STATUS, 32'h10, 4'h2);
    read_expect(ADDR_STATUS, 32'h10, "STATUS write without byte 0");
    write_okay(ADDR_STATUS, 32'h0, 4'h1);
    read_expect(ADDR_STATUS, 32'h10, "STATUS write of zero");
    write_okay(ADDR_STATUS, 32'h10, 4'h1);
    expected_status = '0;
    read_expect(ADDR_STATUS, 32'h0, "STATUS cleared");

    // counters read and cleared while they count
    program_tables(random_tables(), 1'b1);
    ready_mode = 3;
    ready_low_percent = 30;
    /* verilator unroll_disable */
    for (int i = 0; i < 12; i++) begin
      queue_any();
    end
    old_value = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < 12; i++) begin
      blocks_seen = count_blocks;
      axi_read(ADDR_CNT_BLOCKS, data, response);
      if (data < old_value || data > count_blocks || data + 1 < blocks_seen) begin
        fail($sformatf("CNT_BLOCKS read %0d while counting, bench saw %0d to %0d", data, blocks_seen, count_blocks));
      end
      old_value = data;
      wait_cycles(30);
    end
    stalls_at_issue = count_stalls;
    axi_write(ADDR_CNT_OUT_STALL, 32'h0, 4'h1, response);
    stalls_at_accept = count_stalls;
    drain();
    ready_mode = 0;
    axi_read(ADDR_CNT_OUT_STALL, data, response);
    if (data > count_stalls - stalls_at_issue + 4 || data + 4 < count_stalls - stalls_at_accept) begin
      fail($sformatf("CNT_OUT_STALL %0d after a clear while counting, bench saw %0d to %0d", data,
                     count_stalls - stalls_at_accept, count_stalls - stalls_at_issue));
    end
    stall_sweep();
    clear_counters();
    ready_mode = 3;
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++) begin
      queue_any();
    end
    drain();
    ready_mode = 0;
    check_counters("registers");

    // STATUS.OUT_STALL clears only under byte 0 with its data bit set
    if (expected_status[STATUS_OUT_STALL] !== 1'b1) begin
      fail("no stall before the OUT_STALL clears");
    end
    status_clear(32'h20, 4'hE, "STATUS.OUT_STALL write without byte 0");
    status_clear(32'h0, 4'h1, "STATUS.OUT_STALL write of zero");
    status_clear(32'hFFFFFFDF, 4'hF, "STATUS write of ones beside OUT_STALL");
    status_clear(32'h20, 4'h1, "STATUS.OUT_STALL cleared");
  endtask

  task automatic status_clear(input logic [31:0] data, input logic [3:0] strobe, input string what);
    write_okay(ADDR_STATUS, data, strobe);
    expected_status = status_write(expected_status, data, strobe);
    read_expect(ADDR_STATUS, 32'(expected_status), what);
  endtask

  // Stall sweep
  // Each case sends one block from idle with a single stalled cycle on its last word, and one AXI
  // access lands on a cfg_clk edge swept across the edge K at which CNT_OUT_STALL takes the stall.
  // A read returns 1 from K on, and a clear performed at K or before leaves 1 (the counter clears
  // first, and a set beats a clear), so one K must explain every case of a phase.
  localparam int STALL_ACCESSES = 4;
  localparam int STALL_STEPS = 7;

  string stall_access_names[STALL_ACCESSES] = '{"STATUS read", "counter read", "counter clear", "OUT_STALL clear"};

  // Returns the edges of the stall and of the access, counted from the block's first ref beat, and
  // the bit read or left by the clear
  task automatic stall_case(input int access, input int phase, input longint lead, output longint stall_edge,
                            output longint access_edge, output bit outcome);
    logic [31:0] data;
    logic [31:0] count;
    logic [31:0] status;
    logic [1:0] response;
    longint anchor;
    int stalls_before;
    string where;
    where = $sformatf("stall %s phase %0d lead %0d", stall_access_names[access], phase, lead);
    write_okay(ADDR_CNT_OUT_STALL, 32'h0, 4'h2);
    write_okay(ADDR_STATUS, 32'h20, 4'h1);
    stalls_before = count_stalls;
    ready_mode = 5;
    align_phase(phase);
    queue_any();
    do begin
      @(posedge core_clk);
    end while (!(ref_valid === 1'b1 && ref_ready_sampled === 1'b1));
    anchor = core_cycle;
    access_edge = -1;
    outcome = 1'b0;
    if (lead >= 0) begin
      wait_edge(anchor + lead);
      case (access)
        0: begin
          axi_read(ADDR_STATUS, data, response);
          outcome = data[STATUS_OUT_STALL];
          access_edge = read_accept_cycle;
          if (response !== RESP_OKAY || (data & ~32'h20) !== 32'h0) begin
            fail($sformatf("%s: STATUS read gave %08h resp %0d", where, data, response));
          end
        end
        1: begin
          axi_read(ADDR_CNT_OUT_STALL, data, response);
          outcome = (data == 32'h1);
          access_edge = read_accept_cycle;
          if (response !== RESP_OKAY || data > 32'h1) begin
            fail($sformatf("%s: CNT_OUT_STALL read gave %08h resp %0d", where, data, response));
          end
        end
        2: begin
          write_okay(ADDR_CNT_OUT_STALL, $urandom, 4'h4);
          access_edge = write_accept_cycle + 2;
        end
        default: begin
          write_okay(ADDR_STATUS, 32'h20, 4'h1);
          access_edge = write_accept_cycle + 2;
        end
      endcase
    end
    drain();
    ready_mode = 0;
    stall_edge = last_stall_edge - anchor;
    access_edge -= anchor;
    if (count_stalls != stalls_before + 1) begin
      fail($sformatf("%s: %0d stalled cycles, expected one", where, count_stalls - stalls_before));
    end
    axi_read(ADDR_CNT_OUT_STALL, count, response);
    axi_read(ADDR_STATUS, status, response);
    if (access == 2) begin
      outcome = (count == 32'h1);
      if (count > 32'h1 || status !== 32'h20) begin
        fail($sformatf("%s: CNT_OUT_STALL %0d STATUS %08h after the clear", where, count, status));
      end
    end else if (access == 3) begin
      outcome = status[STATUS_OUT_STALL];
      if (count !== 32'h1 || (status & ~32'h20) !== 32'h0) begin
        fail($sformatf("%s: CNT_OUT_STALL %0d STATUS %08h after the clear", where, count, status));
      end
    end else if (count !== 32'h1 || status !== 32'h20) begin
      fail($sformatf("%s: CNT_OUT_STALL %0d STATUS %08h after one stall", where, count, status));
    end
  endtask

  task automatic stall_sweep();
    longint place;
    longint stall_edge;
    longint access_edge;
    longint lead;
    bit outcome;
    int access_of[$];
    longint edge_of[$];
    bit outcome_of[$];
    string outcomes;
    int take_low;
    int take_high;
    bit consistent;
    bit hit;
    logic [STALL_ACCESSES-1:0] seen_low;
    logic [STALL_ACCESSES-1:0] seen_high;
    ready_mode = 0;
    drain();
    /* verilator unroll_disable */
    for (int phase = 0; phase < 2; phase++) begin
      // the case without an access gives the stall's place
      stall_case(0, phase, -1, place, access_edge, outcome);
      access_of.delete();
      edge_of.delete();
      outcome_of.delete();
      seen_low = '0;
      seen_high = '0;
      outcomes = "";
      /* verilator unroll_disable */
      for (int access = 0; access < STALL_ACCESSES; access++) begin
        /* verilator unroll_disable */
        for (int step = 0; step < STALL_STEPS; step++) begin
          lead = place - 10 + 2 * step - ((access >= 2) ? 2 : 0);
          stall_case(access, phase, lead, stall_edge, access_edge, outcome);
          access_of.push_back(access);
          edge_of.push_back(access_edge - stall_edge);
          outcome_of.push_back(outcome);
          seen_low[access] |= !outcome;
          seen_high[access] |= outcome;
          outcomes = {outcomes, outcome ? "1" : "0"};
        end
        outcomes = {outcomes, " "};
      end
      $display("stall phase %0d, access edges from the stall %0d to %0d: %s", phase, edge_of[0],
               edge_of[STALL_STEPS - 1], outcomes);

      /* verilator unroll_disable */
      for (int access = 0; access < STALL_ACCESSES; access++) begin
        if (!(seen_low[access] && seen_high[access])) begin
          fail($sformatf("stall sweep phase %0d: the %s did not cross the count", phase, stall_access_names[access]));
        end
      end
      take_low = 1000;
      take_high = -1000;
      /* verilator unroll_disable */
      for (int take = -4; take <= 16; take++) begin
        consistent = 1'b1;
        hit = 1'b0;
        foreach (edge_of[i]) begin
          if (access_of[i] < 2) begin
            consistent &= (outcome_of[i] == (edge_of[i] >= longint'(take)));
          end else begin
            consistent &= (outcome_of[i] == (edge_of[i] <= longint'(take)));
            hit |= (edge_of[i] == longint'(take));
          end
        end
        if (consistent && hit) begin
          take_low = (take < take_low) ? take : take_low;
          take_high = (take > take_high) ? take : take_high;
        end
      end
      if (take_low != take_high || take_low < 1) begin
        fail($sformatf("stall sweep phase %0d: counts at %0d to %0d cycles after the stall explain %s", phase,
                       take_low, take_high, outcomes));
      end else begin
        $display("stall phase %0d: CNT_OUT_STALL and STATUS.OUT_STALL step together, at stall + %0d", phase, take_low);
      end
    end
  endtask

  task automatic run_history();
    tables_t tables;
    /* verilator unroll_disable */
    for (int round = 0; round < 6; round++) begin
      tables = random_tables();
      if (round % 2 == 0) begin
        tables.gain_cb = (round == 0) ? 8'h7F : 8'h80;
        tables.gain_cr = (round == 0) ? 8'h80 : 8'h7F;
      end
      program_tables(tables, 1'b0);
      /* verilator unroll_disable */
      for (int i = 0; i < 5; i++) begin
        case (i)
          0: queue_random(random_component(), random_component(), 3, 1'b1, 1'b0);
          1: queue_block_scaled(0);
          2: queue_block_scaled(255);
          default: queue_random(random_component(), random_component(), 3, 1'b0, 1'b0);
        endcase
      end
    end
    drain();
    check_counters("history");
  endtask

  task automatic queue_block_scaled(input int noise_scale);
    ref_block_t window;
    cur_block_t block;
    int mv_x;
    int mv_y;
    mv_x = random_component();
    mv_y = random_component();
    random_block(mv_x, mv_y, int'($urandom_range(3)), 20, window, block);
    queue_block(window, block, descriptor(mv_x, mv_y, noise_scale, 1'b0, 1'b0), REF_BEATS, CUR_BEATS);
  endtask

  // A stall must hold the ref stream back once both banks are taken, and never free the bank of
  // the stalled block before its last rows are read
  task automatic check_held_back(input string where);
    if (hold_refusals < hold_cycles / 2) begin
      fail($sformatf("%s: ref stream refused in only %0d of %0d stalled cycles", where, hold_refusals,
                     hold_cycles));
    end
  endtask

  task automatic run_release();
    program_tables(random_tables(), 1'b1);
    clear_counters();
    ready_mode = 2;

    // long stall in the third block, with nine blocks behind it
    hold_block = 2;
    hold_word = 6;
    hold_cycles = 600;
    hold_refusals = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < 12; i++) begin
      queue_any();
    end
    drain();
    check_held_back("stall at word 6");

    // a stall from each output word, so the stalled block waits in each of its quad rows in turn
    /* verilator unroll_disable */
    for (int word = 0; word < 12; word++) begin
      hold_block = out_blocks_seen + 1;
      hold_word = word;
      hold_cycles = 300;
      hold_refusals = 0;
      /* verilator unroll_disable */
      for (int i = 0; i < 5; i++) begin
        queue_any();
      end
      drain();
      check_held_back($sformatf("stall at word %0d", word));
    end
    ready_mode = 0;
    check_counters("release");
  endtask

  task automatic run_random();
    /* verilator unroll_disable */
    for (int round = 0; round < 16; round++) begin
      ref_gap_percent = int'($urandom_range(30));
      cur_gap_percent = int'($urandom_range(30));
      ready_mode = 3;
      ready_low_percent = int'($urandom_range(40));
      program_tables(random_tables(), 1'b0);
      /* verilator unroll_disable */
      for (int i = 0; i < 6; i++) begin
        if ($urandom_range(15) == 0) begin
          queue_broken();
        end else begin
          queue_any();
        end
      end
      wait_cycles(int'($urandom_range(100, 400)));
      case (round % 8)
        2: core_reset(int'($urandom_range(4, 12)), period_ns * 0.4);
        5: cfg_reset(int'($urandom_range(4, 8)), period_ns * 0.6);
        default: ;
      endcase
      drain();
      wait_ports_free();
      queue_any();
      drain();
      wait_commit_taken();
    end
    ready_mode = 0;
    ref_gap_percent = 0;
    cur_gap_percent = 0;
    clear_counters();
    /* verilator unroll_disable */
    for (int i = 0; i < 6; i++) begin
      queue_any();
    end
    drain();
    check_counters("random");
  endtask

  task automatic queue_broken();
    ref_block_t window;
    cur_block_t block;
    random_block(0, 0, 0, 8, window, block);
    queue_block(window, block, descriptor(0, 0, 16, 1'b0, 1'b0), int'($urandom_range(1, 52)),
                int'($urandom_range(1, 15)));
  endtask

  // Reset crossing sweeps
  // Each case asserts a minimum-length reset with its pin falling 0.3 of a period after a chosen
  // core_clk edge, and the sweeps step that edge one cycle at a time across a crossing.
  localparam int KIND_CORE = 0;
  localparam int KIND_CFG = 1;
  localparam int KIND_BOTH = 2;

  // The block's first quad, where the core takes a pending commit, follows its first ref beat by
  // this many cycles when both streams start from idle at full rate. It only places the commit
  // sweep, whose cfg cases must then show both outcomes.
  localparam int TAKE_AFTER_FIRST_REF = 59;

  string kind_names[3] = '{"core", "cfg", "both"};
  string case_outcomes = "";
  int crossing_cases = 0;
  int blocks_counted = 0;
  int stalls_counted = 0;

  // Pins low in the cycles after edges start to start + 3 for each core pulse, and start to
  // start + 7 for the cfg pulse (none when cfg_start is negative)
  task automatic drive_reset_pins(input longint core_starts[$], input longint cfg_start);
    longint first;
    longint last;
    bit core_low;
    bit cfg_low;
    first = (cfg_start >= 0) ? cfg_start : core_starts[0];
    last = (cfg_start >= 0) ? cfg_start + 8 : 0;
    foreach (core_starts[i]) begin
      if (core_starts[i] < first) begin
        first = core_starts[i];
      end
      if (core_starts[i] + 4 > last) begin
        last = core_starts[i] + 4;
      end
    end
    /* verilator unroll_disable */
    for (longint edge_number = first; edge_number <= last; edge_number++) begin
      wait_edge(edge_number);
      #(0.3 * period_ns);
      core_low = 1'b0;
      foreach (core_starts[i]) begin
        if (edge_number >= core_starts[i] && edge_number < core_starts[i] + 4) begin
          core_low = 1'b1;
        end
      end
      cfg_low = cfg_start >= 0 && edge_number >= cfg_start && edge_number < cfg_start + 8;
      if (cfg_low && cfg_rst_n) begin
        cfg_was_reset();
      end
      if (!core_low && !core_rst_n) begin
        dma_restart = 1'b1;
      end
      core_rst_n = !core_low;
      cfg_rst_n = !cfg_low;
    end
  endtask

  task automatic wait_edge(input longint edge_number);
    do begin
      @(posedge core_clk);
    end while (core_cycle < edge_number);
  endtask

  task automatic start_crossing_case();
    write_okay(ADDR_STATUS, 32'h3F, 4'h1);
    block_edges.delete();
    stall_edges.delete();
    core_a3_edges.delete();
    core_r3_edges.delete();
    cfg_a4_edge = -1;
    cfg_r4_edge = -1;
    log_events = 1'b1;
    crossing_cases++;
  endtask

  // Counter value that the crossing rules give for the case's events, on top of the value before
  // the case
  function automatic int crossing_count(longint edges[$], input int start_value);
    int count;
    bit kept;
    count = (cfg_r4_edge < 0) ? start_value : 0;
    foreach (edges[i]) begin
      kept = cfg_r4_edge < 0 || cfg_reset_keeps_event(edges[i], cfg_r4_edge);
      foreach (core_a3_edges[j]) begin
        kept &= core_reset_keeps_event(edges[i], core_a3_edges[j], cfg_parity);
      end
      count += int'(kept);
    end
    return count;
  endfunction

  // STATUS.CORE_RESET and CTRL.COMMIT after the case's resets
  function automatic bit crossing_core_seen();
    if (core_r3_edges.size() == 0) begin
      return 1'b0;
    end
    if (cfg_r4_edge < 0) begin
      return 1'b1;
    end
    return core_reset_seen_after(core_r3_edges[core_r3_edges.size() - 1], cfg_r4_edge);
  endfunction

  // Set of the next block: the core keeps its set unless a core reset put it back to the reset
  // values and COMMIT, set again by that reset, takes the staged set
  function automatic tables_t crossing_next_set();
    if (core_r3_edges.size() == 0) begin
      return table_sets[set_low];
    end
    return crossing_core_seen() ? staged : reset_tables();
  endfunction

  task automatic check_crossing_registers(input string where, input bit seen);
    logic [STATUS_BITS-1:0] status;
    status = '0;
    status[STATUS_CORE_RESET] = seen;
    status[STATUS_OUT_STALL] = crossing_count(stall_edges, 0) > 0;
    read_expect(ADDR_CTRL, {31'd0, seen}, {where, " CTRL"});
    read_expect(ADDR_STATUS, 32'(status), {where, " STATUS"});
  endtask

  // A miss is reported once, and the next case counts on from the value read
  task automatic read_counter(input logic [11:0] address, inout int expected, input string what);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== RESP_OKAY || data !== expected) begin
      fail($sformatf("%s: read %03h gave %08h resp %0d, expected %08h", what, address, data, response, expected));
    end
    expected = int'(data);
  endtask

  task automatic check_crossing_counters(input string where);
    blocks_counted = crossing_count(block_edges, blocks_counted);
    stalls_counted = crossing_count(stall_edges, stalls_counted);
    read_counter(ADDR_CNT_BLOCKS, blocks_counted, {where, " CNT_BLOCKS"});
    read_counter(ADDR_CNT_OUT_STALL, stalls_counted, {where, " CNT_OUT_STALL"});
  endtask

  // The next block runs on the given set
  task automatic queue_on_set(input tables_t tables);
    table_sets.push_back(tables);
    set_low = table_sets.size() - 1;
    queue_random(random_component(), random_component(), int'($urandom_range(3)), 1'b0, 1'b0);
    required_set[next_block - 1] = set_low;
  endtask

  // Wait for a core_clk edge whose cfg phase is phase (0: cfg_clk rises there), then for the
  // middle of that cycle
  task automatic align_phase(input int phase);
    @(posedge core_clk);
    if (int'(core_cycle % 2) != (cfg_parity + phase) % 2) begin
      @(posedge core_clk);
    end
    #(0.3 * period_ns);
  endtask

  // Transfer 1: the core takes a committed set and the cfg domain clears COMMIT. Returns the cfg
  // A4 relative to the first ref beat and whether the block ran on the new set.
  task automatic cross_commit(input int kind, input int offset, input int phase, output longint a4_from_anchor,
                              output bit took_new);
    int new_set;
    longint anchor;
    longint start;
    longint core_starts[$];
    bit seen;
    string where;
    where = $sformatf("commit %s phase %0d offset %0d", kind_names[kind], phase, offset);
    start_crossing_case();
    program_tables(random_tables(), 1'b1);
    new_set = table_sets.size() - 1;
    read_expect(ADDR_CTRL, 32'h1, {where, " COMMIT before the block"});
    align_phase(phase);
    queue_random(3, -2, 3, 1'b0, 1'b0);
    do begin
      @(posedge core_clk);
    end while (!(ref_valid === 1'b1 && ref_ready_sampled === 1'b1));
    anchor = core_cycle;
    start = anchor + TAKE_AFTER_FIRST_REF + offset;
    if (kind != KIND_CFG) begin
      core_starts.push_back(start);
    end
    drive_reset_pins(core_starts, (kind != KIND_CORE) ? start : -1);
    wait_ports_free();
    seen = crossing_core_seen();
    check_crossing_registers(where, seen);
    a4_from_anchor = cfg_a4_edge - anchor;
    took_new = 1'b0;
    if (kind == KIND_CFG) begin
      drain();
      took_new = (set_low == new_set);
      case_outcomes = {case_outcomes, took_new ? "N" : "O"};
    end else begin
      case_outcomes = {case_outcomes, seen ? "S" : "R"};
    end
    queue_on_set(crossing_next_set());
    drain();
    check_crossing_counters(where);
    wait_commit_taken();
  endtask

  // Transfer 2: the last beat of an output block, taken at edge T after a stall, steps CNT_BLOCKS,
  // and each stalled cycle steps CNT_OUT_STALL
  task automatic cross_event(input int kind, input int offset, input int phase);
    longint stall_start;
    longint start;
    longint core_starts[$];
    int blocks_before;
    string where;
    where = $sformatf("event %s phase %0d offset %0d", kind_names[kind], phase, offset);
    start_crossing_case();
    blocks_before = out_blocks_seen;
    last_beat_edge = 64'h7FFF_FFFF_FFFF_FFFF;
    ready_mode = 4;
    queue_random(random_component(), random_component(), int'($urandom_range(3)), 1'b0, 1'b0);
    do begin
      @(posedge core_clk);
    end while (!(out_valid_sampled === 1'b1 && out_last_sampled === 1'b1 && out_ready === 1'b0));
    stall_start = core_cycle;
    last_beat_edge = stall_start + 20;
    if (int'(last_beat_edge % 2) != (cfg_parity + phase) % 2) begin
      last_beat_edge++;
    end
    start = last_beat_edge + offset;
    if (kind != KIND_CFG) begin
      core_starts.push_back(start);
    end
    drive_reset_pins(core_starts, (kind != KIND_CORE) ? start : -1);
    wait_ports_free();
    if (core_cycle <= last_beat_edge) begin
      wait_edge(last_beat_edge + 1);
    end
    ready_mode = 0;
    check_crossing_registers(where, crossing_core_seen());
    if (out_blocks_seen == blocks_before) begin
      case_outcomes = {case_outcomes, "-"};
    end else if (crossing_count(block_edges, 0) == 1) begin
      case_outcomes = {case_outcomes, "c"};
    end else if (cfg_r4_edge >= 0) begin
      case_outcomes = {case_outcomes, "x"};
    end else begin
      case_outcomes = {case_outcomes, "l"};
    end
    queue_on_set(crossing_next_set());
    drain();
    check_crossing_counters(where);
    wait_commit_taken();
  endtask

  // Transfer 3: a core reset sets STATUS.CORE_RESET and CTRL.COMMIT. A first core pulse has its A3
  // at edge P, and the stepped resets start at P + offset.
  task automatic cross_status(input int kind, input int offset, input int phase);
    longint first_pulse;
    longint start;
    longint core_starts[$];
    bit seen;
    string where;
    where = $sformatf("status %s phase %0d offset %0d", kind_names[kind], phase, offset);
    table_reg_write(ADDR_CURVE0, $urandom, 4'hF);
    table_reg_write(ADDR_ALPHA0, $urandom & 32'h7F7F7F7F, 4'hF);
    table_reg_write(ADDR_GAIN, $urandom, 4'h3);
    start_crossing_case();
    first_pulse = core_cycle + 16;
    if (int'((first_pulse + 3) % 2) != (cfg_parity + phase) % 2) begin
      first_pulse++;
    end
    core_starts.push_back(first_pulse);
    start = first_pulse + 3 + offset;
    if (kind != KIND_CFG) begin
      core_starts.push_back(start);
    end
    drive_reset_pins(core_starts, (kind != KIND_CORE) ? start : -1);
    wait_ports_free();
    seen = crossing_core_seen();
    check_crossing_registers(where, seen);
    case_outcomes = {case_outcomes, seen ? "1" : "0"};
    queue_on_set(crossing_next_set());
    drain();
    check_crossing_counters(where);
    wait_commit_taken();
  endtask

  task automatic run_reset_cross();
    int low;
    int high;
    longint a4_from_anchor[$];
    bit took_new[$];
    longint a4;
    bit new_set;
    int take_low;
    int take_high;
    int consistent;
    bit seen_old;
    bit seen_new;
    program_tables(random_tables(), 1'b1);
    queue_any();
    drain();
    wait_commit_taken();
    clear_counters();

    // commit take and acknowledge
    /* verilator unroll_disable */
    for (int phase = 0; phase < 2; phase++) begin
      /* verilator unroll_disable */
      for (int kind = 0; kind < 3; kind++) begin
        case_outcomes = "";
        a4_from_anchor.delete();
        took_new.delete();
        /* verilator unroll_disable */
        for (int offset = -10; offset <= 3; offset++) begin
          cross_commit(kind, offset, phase, a4, new_set);
          a4_from_anchor.push_back(a4);
          took_new.push_back(new_set);
        end
        $display("commit %-4s phase %0d offsets -10..3: %s", kind_names[kind], phase, case_outcomes);
        if (kind == KIND_CFG) begin
          // one take edge must explain every case, and the sweep must see both outcomes
          seen_old = 1'b0;
          seen_new = 1'b0;
          foreach (took_new[i]) begin
            seen_old |= !took_new[i];
            seen_new |= took_new[i];
          end
          if (!(seen_old && seen_new)) begin
            fail($sformatf("commit sweep phase %0d did not cross the take: %s", phase, case_outcomes));
          end
          take_low = 1000;
          take_high = -1000;
          /* verilator unroll_disable */
          for (int take = -20; take <= 200; take++) begin
            consistent = 1;
            foreach (took_new[i]) begin
              if (cfg_reset_keeps_take(longint'(take), a4_from_anchor[i]) != took_new[i]) begin
                consistent = 0;
              end
            end
            if (consistent == 1) begin
              take_low = (take < take_low) ? take : take_low;
              take_high = (take > take_high) ? take : take_high;
            end
          end
          if (take_high < take_low) begin
            fail($sformatf("commit sweep phase %0d: no take edge explains %s", phase, case_outcomes));
          end else begin
            $display("commit take %0d to %0d cycles after the first ref beat", take_low, take_high);
          end
        end
      end
    end

    // core event to its counter
    /* verilator unroll_disable */
    for (int phase = 0; phase < 2; phase++) begin
      /* verilator unroll_disable */
      for (int kind = 0; kind < 3; kind++) begin
        low = (kind == KIND_CORE) ? -5 : -19;
        high = 2;
        case_outcomes = "";
        /* verilator unroll_disable */
        for (int offset = low; offset <= high; offset++) begin
          cross_event(kind, offset, phase);
        end
        $display("event  %-4s phase %0d offsets %0d..%0d: %s", kind_names[kind], phase, low, high, case_outcomes);
      end
    end

    // core reset status
    /* verilator unroll_disable */
    for (int phase = 0; phase < 2; phase++) begin
      /* verilator unroll_disable */
      for (int kind = 0; kind < 3; kind++) begin
        low = (kind == KIND_CORE) ? -5 : -14;
        high = 5;
        case_outcomes = "";
        /* verilator unroll_disable */
        for (int offset = low; offset <= high; offset++) begin
          cross_status(kind, offset, phase);
        end
        $display("status %-4s phase %0d offsets %0d..%0d: %s", kind_names[kind], phase, low, high, case_outcomes);
      end
    end
    log_events = 1'b0;
    read_expect(ADDR_CNT_REF_ERR, 32'h0, "reset_cross CNT_REF_ERR");
    read_expect(ADDR_CNT_CUR_ERR, 32'h0, "reset_cross CNT_CUR_ERR");
    read_expect(ADDR_CNT_MV_CLAMP, 32'h0, "reset_cross CNT_MV_CLAMP");
    $display("%0d crossing cases", crossing_cases);
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": run_workload();
      "vectors": run_vectors();
      "backpressure": run_backpressure();
      "commit": run_commit();
      "framing": run_framing();
      "reset_core": run_reset_core();
      "reset_cfg": run_reset_cfg();
      "reset_both": run_reset_both();
      "reset_cross": run_reset_cross();
      "registers": run_registers();
      "history": run_history();
      "release": run_release();
      "random": run_random();
      default: fail($sformatf("unknown run %s", name));
    endcase
  endtask

  // Sequence
  initial begin
    int first;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    table_sets.push_back(reset_tables());
    staged = reset_tables();

    repeat (6) @(posedge cfg_clk);
    #(0.2 * period_ns);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_ports_free();
    monitors_on = 1'b1;
    expected_status = '0;
    commit_maybe_pending = 1'b0;
    table_sets.delete();
    table_sets.push_back(reset_tables());
    set_low = 0;
    $display("run %s, seed %0d, SAD_N %0d", test_name, seed, SAD_N);

    // a comma-separated list runs its tests one after the other, each from an idle block with
    // no commit pending
    first = 0;
    /* verilator unroll_disable */
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name.getc(i) == ",") begin
        if (first > 0) begin
          drain();
          wait_commit_taken();
          drain();
        end
        run_test(test_name.substr(first, i - 1));
        first = i + 1;
      end
    end

    $display("%0d blocks checked, %0d core cycles", out_blocks_seen, core_cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("mismatches");
    end
    $finish;
  end

endmodule
