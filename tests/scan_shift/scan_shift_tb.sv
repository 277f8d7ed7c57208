// Shift test of the stitched scan chains
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 64;

  // Both clocks from one source at the 10 ns shift period
  logic clock = 1'b0;
  always #5 clock = ~clock;

  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  tnr u_dut (
    .core_clk    (clock),
    .cfg_clk     (clock),
    .core_rst_n  (1'b1),
    .cfg_rst_n   (1'b1),
    .ref_data    ('0),
    .ref_valid   (1'b0),
    .ref_last    (1'b0),
    .ref_ready   (),
    .cur_data    ('0),
    .cur_desc    ('0),
    .cur_valid   (1'b0),
    .cur_last    (1'b0),
    .cur_ready   (),
    .out_data    (),
    .out_valid   (),
    .out_last    (),
    .out_ready   (1'b0),
    .axi_awaddr  ('0),
    .axi_awvalid (1'b0),
    .axi_awready (),
    .axi_wdata   ('0),
    .axi_wstrb   ('0),
    .axi_wvalid  (1'b0),
    .axi_wready  (),
    .axi_bresp   (),
    .axi_bvalid  (),
    .axi_bready  (1'b0),
    .axi_araddr  ('0),
    .axi_arvalid (1'b0),
    .axi_arready (),
    .axi_rdata   (),
    .axi_rresp   (),
    .axi_rvalid  (),
    .axi_rready  (1'b0),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  int length [CHAINS];
  string clock_name [CHAINS];
  bit sent [CHAINS][$];
  int errors [CHAINS];
  int compared [CHAINS];

  // Chain report
  task automatic read_chains(input string path);
    int file;
    string line;
    int chain;
    int chain_length;
    string chain_clock;
    int found;
    found = 0;
    foreach (length[k]) begin
      length[k] = 0;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open the chain report %s", path);
    end
    while ($fgets(line, file)) begin
      if ($sscanf(line, "chain %d %s %d", chain, chain_clock, chain_length) == 3) begin
        if (chain < 0 || chain >= CHAINS || length[chain] != 0 || chain_length <= 0) begin
          $fatal(1, "bad chain line in %s: %s", path, line);
        end
        length[chain] = chain_length;
        clock_name[chain] = chain_clock;
        found++;
      end
    end
    $fclose(file);
    if (found != CHAINS) begin
      $fatal(1, "%s lists %0d chains, %0d expected", path, found, CHAINS);
    end
  endtask

  // An undriven variable tells a four-state run from a two-state one
  logic unset_probe;

  initial begin
    string path;
    int longest;
    int cycles;
    bit four_state;
    int failed;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no chain report given (+chains=FILE)");
    end
    read_chains(path);
    longest = 0;
    foreach (length[k]) begin
      longest = (length[k] > longest) ? length[k] : longest;
    end
    cycles = longest + MARGIN;
    four_state = $isunknown(unset_probe);
    $display("scan shift: %0d chains from %s, %0d shift cycles, %s", CHAINS, path, cycles,
             four_state ? "four-state" : "two-state (no X checks)");

    // Sample before each rising edge, then apply the next scan input bit.
    // After e edges, chain k shows the bit taken at edge e - L + 1, inverted when L is odd,
    // and is unknown before that in a four-state run.
    for (int edges = 0; edges <= cycles; edges++) begin
      if (edges == 0) begin
        #1;
      end else begin
        @(negedge clock);
      end
      for (int k = 0; k < CHAINS; k++) begin
        logic expected;
        if (edges < length[k]) begin
          if (four_state && !$isunknown(scan_out[k])) begin
            if (errors[k] < 4) begin
              $display("chain %0d: scan_out known after %0d edges, length %0d expected", k, edges, length[k]);
            end
            errors[k]++;
          end
        end else begin
          expected = sent[k][edges - length[k]] ^ length[k][0];
          compared[k]++;
          if (scan_out[k] !== expected) begin
            if (errors[k] < 4) begin
              $display("chain %0d: scan_out %b after %0d edges, %b expected", k, scan_out[k], edges, expected);
            end
            errors[k]++;
          end
        end
        scan_in[k] = 1'($urandom_range(1, 0));
        sent[k].push_back(scan_in[k]);
      end
    end

    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %2d %s length %4d %s %4d bits compared  %s", k, clock_name[k], length[k],
               length[k][0] ? "inverting    " : "non-inverting", compared[k], errors[k] ? "FAIL" : "pass");
      if (errors[k] != 0 || compared[k] < MARGIN) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("scan shift FAILED: %0d of %0d chains broken", failed, CHAINS);
      $error("broken scan chains");
    end else begin
      $display("scan shift PASSED: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
