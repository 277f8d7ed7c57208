// Known control outputs after both resets at their minimum length
`timescale 1ns/1ps
module reset_xcheck_tb;

  localparam int PRE_RESET_CYCLES = 6;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 300;
  localparam int STREAM_TIMEOUT = 2000;
  localparam int TAIL_CYCLES = 64;
  localparam int REF_BEATS = 48;
  localparam int CUR_BEATS = 12;
  localparam int REPORT_LIMIT = 3;

  localparam int OUTPUTS = 11;
  localparam int FIRST_CFG_OUTPUT = 4;
  localparam int BRESP = 9;
  localparam int RRESP = 10;

  // Clocks from one process, cfg_clk rising with every second core_clk edge
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    forever begin
      #1;
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #1;
      core_clk = 1'b0;
    end
  end

  // Pins, idle: valid low, ready high
  logic         core_rst_n = 1'b1;
  logic         cfg_rst_n = 1'b1;
  logic [255:0] ref_data = '0;
  logic         ref_valid = 1'b0;
  logic         ref_last = 1'b0;
  logic         ref_ready;
  logic [255:0] cur_data = '0;
  logic [31:0]  cur_desc = '0;
  logic         cur_valid = 1'b0;
  logic         cur_last = 1'b0;
  logic         cur_ready;
  logic [255:0] out_data;
  logic         out_valid;
  logic         out_last;
  logic         out_ready = 1'b1;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready = 1'b1;
  logic [11:0]  axi_araddr = '0;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_rready = 1'b1;
  logic [15:0]  scan_out;

  tnr u_dut (
    .core_clk    (core_clk),
    .cfg_clk     (cfg_clk),
    .core_rst_n  (core_rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .ref_data    (ref_data),
    .ref_valid   (ref_valid),
    .ref_last    (ref_last),
    .ref_ready   (ref_ready),
    .cur_data    (cur_data),
    .cur_desc    (cur_desc),
    .cur_valid   (cur_valid),
    .cur_last    (cur_last),
    .cur_ready   (cur_ready),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .out_last    (out_last),
    .out_ready   (out_ready),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // Watched outputs: core domain first, then cfg; the responses count only with their valid
  string names [OUTPUTS] = '{"ref_ready", "cur_ready", "out_valid", "out_last",
                             "axi_awready", "axi_wready", "axi_bvalid", "axi_arready", "axi_rvalid",
                             "axi_bresp", "axi_rresp"};

  function automatic logic [1:0] output_value(int index);
    case (index)
      0: return {1'b0, ref_ready};
      1: return {1'b0, cur_ready};
      2: return {1'b0, out_valid};
      3: return {1'b0, out_last};
      4: return {1'b0, axi_awready};
      5: return {1'b0, axi_wready};
      6: return {1'b0, axi_bvalid};
      7: return {1'b0, axi_arready};
      8: return {1'b0, axi_rvalid};
      9: return axi_bresp;
      default: return axi_rresp;
    endcase
  endfunction

  function automatic bit output_watched(int index);
    case (index)
      BRESP: return axi_bvalid === 1'b1;
      RRESP: return axi_rvalid === 1'b1;
      default: return 1'b1;
    endcase
  endfunction

  // Cycle counts from the end of each reset, in each domain's own clock
  bit core_checked = 1'b0;
  bit cfg_checked = 1'b0;
  int core_cycle = 0;
  int cfg_cycle = 0;

  always @(posedge core_clk) begin
    if (core_checked) begin
      core_cycle <= core_cycle + 1;
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_checked) begin
      cfg_cycle <= cfg_cycle + 1;
    end
  end

  // Samples in the middle of each core_clk cycle
  int unknown_count [OUTPUTS];
  int checked_count [OUTPUTS];
  int value_errors = 0;
  bit idle_phase = 1'b0;

  always @(negedge core_clk) begin
    for (int index = 0; index < OUTPUTS; index++) begin
      bit core_output;
      core_output = index < FIRST_CFG_OUTPUT;
      if ((core_output ? core_checked : cfg_checked) && output_watched(index)) begin
        logic [1:0] value;
        value = output_value(index);
        checked_count[index]++;
        if ($isunknown(value)) begin
          if (unknown_count[index] < REPORT_LIMIT) begin
            string text;
            text = (index >= BRESP) ? $sformatf("%b", value) : $sformatf("%b", value[0]);
            $display("%s = %s in %s cycle %0d after %s rose (%0t)", names[index], text,
                     core_output ? "core_clk" : "cfg_clk", core_output ? core_cycle : cfg_cycle,
                     core_output ? "core_rst_n" : "cfg_rst_n", $realtime);
          end
          unknown_count[index]++;
        end
      end
    end

    // Nothing may leave an idle block
    if (idle_phase && (out_valid !== 1'b0 || axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)) begin
      if (value_errors < REPORT_LIMIT) begin
        $display("idle block shows out_valid %b axi_bvalid %b axi_rvalid %b (%0t)", out_valid, axi_bvalid,
                 axi_rvalid, $realtime);
      end
      value_errors++;
    end
  end

  // Streams of one block
  int ref_sent = 0;
  int cur_sent = 0;
  int out_beats = 0;
  bit block_done = 1'b0;
  bit streaming = 1'b0;

  always @(posedge core_clk) begin
    if (ref_valid && ref_ready === 1'b1) begin
      ref_sent <= ref_sent + 1;
    end
    if (cur_valid && cur_ready === 1'b1) begin
      cur_sent <= cur_sent + 1;
    end
    if (out_valid === 1'b1 && out_ready) begin
      out_beats <= out_beats + 1;
      if (out_last === 1'b1) begin
        block_done <= 1'b1;
      end
    end
  end

  function automatic logic [255:0] random_beat();
    logic [255:0] beat;
    for (int word = 0; word < 8; word++) begin
      beat[32 * word +: 32] = $urandom;
    end
    return beat;
  endfunction

  // Beats go out while their count is below the block length
  always @(posedge core_clk) begin
    int ref_next;
    int cur_next;
    ref_next = ref_sent + ((ref_valid && ref_ready === 1'b1) ? 1 : 0);
    cur_next = cur_sent + ((cur_valid && cur_ready === 1'b1) ? 1 : 0);
    if (streaming && ref_next < REF_BEATS) begin
      if (!ref_valid || ref_ready === 1'b1) begin
        ref_valid <= 1'b1;
        ref_data <= random_beat();
        ref_last <= ref_next == REF_BEATS - 1;
      end
    end else begin
      ref_valid <= 1'b0;
      ref_last <= 1'b0;
    end
    if (streaming && cur_next < CUR_BEATS) begin
      if (!cur_valid || cur_ready === 1'b1) begin
        cur_valid <= 1'b1;
        cur_data <= random_beat();
        cur_last <= cur_next == CUR_BEATS - 1;
        // no motion, noise scale 1.0
        cur_desc <= (cur_next == 0) ? (32'd16 << 10) : '0;
      end
    end else begin
      cur_valid <= 1'b0;
      cur_last <= 1'b0;
    end
  end

  // One register write and one read beside the stream
  int write_responses = 0;
  int read_responses = 0;

  task automatic register_access();
    @(posedge cfg_clk);
    axi_awaddr <= 12'h004;
    axi_awvalid <= 1'b1;
    axi_wdata <= '0;
    axi_wstrb <= 4'hf;
    axi_wvalid <= 1'b1;
    axi_araddr <= 12'h000;
    axi_arvalid <= 1'b1;
    for (int cycle = 0; cycle < STREAM_TIMEOUT / 2; cycle++) begin
      @(posedge cfg_clk);
      if (axi_awvalid && axi_awready === 1'b1) begin
        axi_awvalid <= 1'b0;
      end
      if (axi_wvalid && axi_wready === 1'b1) begin
        axi_wvalid <= 1'b0;
      end
      if (axi_arvalid && axi_arready === 1'b1) begin
        axi_arvalid <= 1'b0;
      end
      if (axi_bvalid === 1'b1) begin
        write_responses++;
      end
      if (axi_rvalid === 1'b1) begin
        read_responses++;
      end
      if (write_responses > 0 && read_responses > 0) begin
        break;
      end
    end
  endtask

  // An undriven variable tells a four-state run from one with a two-state start
  logic unset_probe;

  initial begin
    string start;
    int before_reset;
    realtime core_release;
    realtime cfg_release;
    int failed;
    string unknown_names;

    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("start=%s", start)) begin
      start = "unknown";
    end
    if (start != "unknown" && start != "random") begin
      $fatal(1, "+start=%s: unknown or random expected", start);
    end
    if ($isunknown(unset_probe) == 0) begin
      $fatal(1, "the bench runs in two states, so it cannot see unknown values");
    end

    // The design's own assertions mean nothing before its reset has been applied
    $assertoff(0, u_dut);

    // State before the resets
    repeat (PRE_RESET_CYCLES) @(negedge core_clk);
    before_reset = 0;
    for (int index = 0; index < BRESP; index++) begin
      before_reset += $isunknown(output_value(index)) ? 1 : 0;
    end
    $display("reset xcheck: %s start, %0d of %0d control outputs unknown before the resets", start,
             before_reset, BRESP);

    // Both resets fall half a cycle after a cfg_clk rising edge, each low for its minimum number of edges
    @(posedge cfg_clk);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        core_checked = 1'b1;
        core_release = $realtime;
      end
      begin
        repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
        @(negedge core_clk);
        cfg_rst_n = 1'b1;
        cfg_checked = 1'b1;
        cfg_release = $realtime;
      end
    join
    $asserton(0, u_dut);
    $display("reset xcheck: core_rst_n low for %0d core_clk edges up to %0t, cfg_rst_n for %0d cfg_clk edges up to %0t",
             CORE_RESET_CYCLES, core_release, CFG_RESET_CYCLES, cfg_release);

    // Idle, then one block through with a register write and read beside it
    repeat (8) @(negedge core_clk);
    idle_phase = 1'b1;
    repeat (IDLE_CYCLES) @(negedge core_clk);
    idle_phase = 1'b0;
    @(posedge core_clk);
    streaming <= 1'b1;
    fork
      register_access();
      begin
        for (int cycle = 0; cycle < STREAM_TIMEOUT && !block_done; cycle++) begin
          @(posedge core_clk);
        end
      end
    join
    streaming <= 1'b0;
    repeat (TAIL_CYCLES) @(negedge core_clk);

    // Verdict
    failed = 0;
    unknown_names = "";
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("%s %6d samples %6d unknown  %s",
               (unknown_count[index] != 0 || checked_count[index] == 0) ? "FAIL" : "pass", checked_count[index],
               unknown_count[index], names[index]);
      if (unknown_count[index] != 0) begin
        unknown_names = {unknown_names, " ", names[index]};
        failed++;
      end
      if (checked_count[index] == 0) begin
        $display("%s was never sampled", names[index]);
        failed++;
      end
    end
    $display("block: %0d ref beats, %0d cur beats sent, %0d out beats, last %s; %0d write and %0d read responses",
             ref_sent, cur_sent, out_beats, block_done ? "seen" : "missing", write_responses, read_responses);
    if (!block_done || ref_sent != REF_BEATS || cur_sent != CUR_BEATS || out_beats != CUR_BEATS) begin
      $display("the block did not pass through");
      failed++;
    end
    if (write_responses != 1 || read_responses != 1) begin
      $display("the register write and read did not complete once each");
      failed++;
    end
    if (value_errors != 0) begin
      $display("%0d idle samples with a valid output high", value_errors);
      failed++;
    end
    if (start == "unknown" && before_reset == 0) begin
      $display("no control output was unknown before the resets, so the start state was not unknown");
      failed++;
    end
    if (start == "random" && before_reset != 0) begin
      $display("control outputs were unknown before the resets, so the start state was not random");
      failed++;
    end
    if (failed != 0) begin
      $display("reset xcheck FAILED: %0d checks failed, unknown outputs:%s", failed,
               (unknown_names == "") ? " none" : unknown_names);
      $error("reset xcheck failed");
    end else begin
      $display("reset xcheck PASSED: %0d control outputs known for %0d core_clk cycles after the resets",
               OUTPUTS, core_cycle);
    end
    $finish;
  end

endmodule
