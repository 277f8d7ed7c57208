--- a/tb/tnr_tb.sv
+++ b/tb/tnr_tb.sv
@@ -232,7 +232,8 @@
   int count_cur_errors = 0;
   int count_clamps = 0;
   int count_stalls = 0;
-  logic [4:0] expected_status = '0;
+  longint last_stall_edge = -1;
+  logic [STATUS_BITS-1:0] expected_status = '0;
   longint last_progress = 0;
 
   // Table sets the core may be using: every committed set in order, from set_low on
@@ -520,6 +521,8 @@
     held_last = out_last_sampled;
     if (monitors_on && out_valid_sampled === 1'b1 && out_ready === 1'b0) begin
       count_stalls++;
+      expected_status[STATUS_OUT_STALL] = 1'b1;
+      last_stall_edge = core_cycle;
       if (log_events) begin
         stall_edges.push_back(core_cycle);
       end
@@ -575,6 +578,8 @@
       out_ready <= #(drive_delay) ($urandom_range(99) >= ready_low_percent);
     end else if (ready_mode == 4) begin
       out_ready <= #(drive_delay) (out_index != 11 || core_cycle + 1 >= last_beat_edge);
+    end else if (ready_mode == 5) begin
+      out_ready <= #(drive_delay) (out_index != 11 || held);
     end else begin
       if (out_valid_sampled === 1'b1 && out_index == ((ready_mode == 1) ? 6 : hold_word) &&
           trigger_block != out_blocks_seen) begin
@@ -939,7 +944,7 @@
     write_okay(ADDR_CNT_CUR_ERR, 32'h0, 4'h2);
     write_okay(ADDR_CNT_MV_CLAMP, 32'h0, 4'h4);
     write_okay(ADDR_CNT_OUT_STALL, 32'h0, 4'h8);
-    write_okay(ADDR_STATUS, 32'h1F, 4'h1);
+    write_okay(ADDR_STATUS, 32'h3F, 4'h1);
     count_blocks = 0;
     count_ref_errors = 0;
     count_cur_errors = 0;
@@ -955,7 +960,7 @@
     read_expect(ADDR_CNT_CUR_ERR, count_cur_errors, {where, " CNT_CUR_ERR"});
     read_expect(ADDR_CNT_MV_CLAMP, count_clamps, {where, " CNT_MV_CLAMP"});
     read_expect(ADDR_CNT_OUT_STALL, count_stalls, {where, " CNT_OUT_STALL"});
-    read_expect(ADDR_STATUS, {27'd0, expected_status}, {where, " STATUS"});
+    read_expect(ADDR_STATUS, 32'(expected_status), {where, " STATUS"});
   endtask
 
   // Resets, asserted at a given offset into a core cycle
@@ -1289,7 +1294,7 @@
     write_okay(ADDR_STATUS, 32'h3, 4'h1);
     expected_status[STATUS_REF_FRAME] = 1'b0;
     expected_status[STATUS_CUR_FRAME] = 1'b0;
-    read_expect(ADDR_STATUS, {27'd0, expected_status}, "framing STATUS cleared");
+    read_expect(ADDR_STATUS, 32'(expected_status), "framing STATUS cleared");
   endtask
 
   task automatic run_reset_core();
@@ -1325,7 +1330,7 @@
       end
     end
     write_okay(ADDR_STATUS, 32'h8, 4'h1);
-    read_expect(ADDR_STATUS, {27'd0, expected_status} | 32'h8, "STATUS.CORE_RESET during the reset");
+    read_expect(ADDR_STATUS, 32'(expected_status) | 32'h8, "STATUS.CORE_RESET during the reset");
     @(posedge core_clk);
     #(0.3 * period_ns);
     core_rst_n = 1'b1;
@@ -1339,7 +1344,7 @@
     end
     write_okay(ADDR_STATUS, 32'h8, 4'h1);
     wait_cycles(40);
-    read_expect(ADDR_STATUS, {27'd0, expected_status & 5'b10111}, "STATUS.CORE_RESET cleared");
+    read_expect(ADDR_STATUS, 32'(expected_status & 6'b110111), "STATUS.CORE_RESET cleared");
     expected_status[STATUS_CORE_RESET] = 1'b0;
     /* verilator unroll_disable */
     for (int i = 0; i < 4; i++) begin
@@ -1382,6 +1387,10 @@
     idle_core_reset(period_ns * 0.4);
     wait_ports_free();
     read_expect(ADDR_CTRL, 32'h1, "COMMIT set by the core reset");
+    if (expected_status[STATUS_OUT_STALL] !== 1'b1) begin
+      fail("no stall before the core reset");
+    end
+    read_expect(ADDR_STATUS, 32'(expected_status), "STATUS.OUT_STALL kept over the core resets");
 
     // tables still in force without reprogramming
     queue_any();
@@ -1391,6 +1400,7 @@
       fail("bench lost track of the programmed tables");
     end
     wait_commit_taken();
+    lone_stall_resets();
     clear_counters();
     /* verilator unroll_disable */
     for (int i = 0; i < 4; i++) begin
@@ -1400,6 +1410,65 @@
     check_counters("reset_core");
   endtask
 
+  // A lone stall at A2 of a core reset is counted, and sets STATUS.OUT_STALL, only when A3 is a
+  // rising edge of cfg_clk. A stall one cycle earlier is always counted.
+  task automatic lone_stall_resets();
+    longint place;
+    longint access_edge;
+    longint anchor;
+    longint core_starts[$];
+    bit outcome;
+    bit kept;
+    bit seen_kept;
+    bit seen_lost;
+    string where;
+    string outcomes;
+    seen_kept = 1'b0;
+    seen_lost = 1'b0;
+    outcomes = "";
+    /* verilator unroll_disable */
+    for (int phase = 0; phase < 2; phase++) begin
+      write_okay(ADDR_STATUS, 32'h3F, 4'h1);
+      stall_case(0, phase, -1, place, access_edge, outcome);
+      /* verilator unroll_disable */
+      for (int offset = 0; offset < 2; offset++) begin
+        where = $sformatf("lone stall phase %0d, A2 %0d cycles after it", phase, offset);
+        start_crossing_case();
+        write_okay(ADDR_CNT_OUT_STALL, 32'h0, 4'h1);
+        ready_mode = 5;
+        align_phase(phase);
+        queue_any();
+        do begin
+          @(posedge core_clk);
+        end while (!(ref_valid === 1'b1 && ref_ready_sampled === 1'b1));
+        anchor = core_cycle;
+        core_starts.delete();
+        core_starts.push_back(anchor + place + offset - 2);
+        drive_reset_pins(core_starts, -1);
+        wait_ports_free();
+        ready_mode = 0;
+        if (stall_edges.size() != 1) begin
+          fail($sformatf("%s: %0d stalled cycles, expected one", where, stall_edges.size()));
+        end
+        kept = crossing_count(stall_edges, 0) > 0;
+        seen_kept |= kept;
+        seen_lost |= !kept;
+        outcomes = {outcomes, kept ? "1" : "0"};
+        read_expect(ADDR_CNT_OUT_STALL, {31'd0, kept}, {where, " CNT_OUT_STALL"});
+        read_expect(ADDR_STATUS, 32'h8 | {26'd0, kept, 5'd0}, {where, " STATUS"});
+        drain();
+      end
+    end
+    log_events = 1'b0;
+    $display("lone stalls at A2 of a core reset, phases 0 and 1, A2 at the stall and one after: %s", outcomes);
+    if (!(seen_kept && seen_lost)) begin
+      fail("lone stalls at the core reset did not cross the count");
+    end
+    queue_any();
+    drain();
+    wait_commit_taken();
+  endtask
+
   task automatic run_reset_cfg();
     logic [31:0] data;
     logic [1:0] response;
@@ -1434,6 +1503,17 @@
     end
     drain();
 
+    // a stall sets STATUS.OUT_STALL, which the next cfg reset clears
+    ready_mode = 2;
+    hold_block = out_blocks_seen;
+    hold_word = 5;
+    hold_cycles = 12;
+    queue_any();
+    required_set[next_block - 1] = working;
+    drain();
+    ready_mode = 0;
+    read_expect(ADDR_STATUS, 32'h20, "STATUS.OUT_STALL before the cfg reset");
+
     // a read response waiting for rready stays valid until A2, and is then lost
     @(posedge cfg_clk);
     axi_araddr <= #(drive_delay) ADDR_ID;
@@ -1463,6 +1543,7 @@
     #(0.3 * period_ns);
     cfg_rst_n = 1'b1;
     read_expect(ADDR_ID, ID_VALUE, "first access after a cfg reset with a response waiting");
+    read_expect(ADDR_STATUS, 32'h0, "STATUS after the cfg reset");
     clear_counters();
     program_tables(random_tables(), 1'b1);
     /* verilator unroll_disable */
@@ -1689,6 +1770,7 @@
       fail($sformatf("CNT_OUT_STALL %0d after a clear while counting, bench saw %0d to %0d", data,
                      count_stalls - stalls_at_accept, count_stalls - stalls_at_issue));
     end
+    stall_sweep();
     clear_counters();
     ready_mode = 3;
     /* verilator unroll_disable */
@@ -1698,6 +1780,188 @@
     drain();
     ready_mode = 0;
     check_counters("registers");
+
+    // STATUS.OUT_STALL clears only under byte 0 with its data bit set
+    if (expected_status[STATUS_OUT_STALL] !== 1'b1) begin
+      fail("no stall before the OUT_STALL clears");
+    end
+    status_clear(32'h20, 4'hE, "STATUS.OUT_STALL write without byte 0");
+    status_clear(32'h0, 4'h1, "STATUS.OUT_STALL write of zero");
+    status_clear(32'hFFFFFFDF, 4'hF, "STATUS write of ones beside OUT_STALL");
+    status_clear(32'h20, 4'h1, "STATUS.OUT_STALL cleared");
+  endtask
+
+  task automatic status_clear(input logic [31:0] data, input logic [3:0] strobe, input string what);
+    write_okay(ADDR_STATUS, data, strobe);
+    expected_status = status_write(expected_status, data, strobe);
+    read_expect(ADDR_STATUS, 32'(expected_status), what);
+  endtask
+
+  // Stall sweep
+  // Each case sends one block from idle with a single stalled cycle on its last word, and one AXI
+  // access lands on a cfg_clk edge swept across the edge K at which CNT_OUT_STALL takes the stall.
+  // A read returns 1 from K on, and a clear performed at K or before leaves 1 (the counter clears
+  // first, and a set beats a clear), so one K must explain every case of a phase.
+  localparam int STALL_ACCESSES = 4;
+  localparam int STALL_STEPS = 7;
+
+  string stall_access_names[STALL_ACCESSES] = '{"STATUS read", "counter read", "counter clear", "OUT_STALL clear"};
+
+  // Returns the edges of the stall and of the access, counted from the block's first ref beat, and
+  // the bit read or left by the clear
+  task automatic stall_case(input int access, input int phase, input longint lead, output longint stall_edge,
+                            output longint access_edge, output bit outcome);
+    logic [31:0] data;
+    logic [31:0] count;
+    logic [31:0] status;
+    logic [1:0] response;
+    longint anchor;
+    int stalls_before;
+    string where;
+    where = $sformatf("stall %s phase %0d lead %0d", stall_access_names[access], phase, lead);
+    write_okay(ADDR_CNT_OUT_STALL, 32'h0, 4'h2);
+    write_okay(ADDR_STATUS, 32'h20, 4'h1);
+    stalls_before = count_stalls;
+    ready_mode = 5;
+    align_phase(phase);
+    queue_any();
+    do begin
+      @(posedge core_clk);
+    end while (!(ref_valid === 1'b1 && ref_ready_sampled === 1'b1));
+    anchor = core_cycle;
+    access_edge = -1;
+    outcome = 1'b0;
+    if (lead >= 0) begin
+      wait_edge(anchor + lead);
+      case (access)
+        0: begin
+          axi_read(ADDR_STATUS, data, response);
+          outcome = data[STATUS_OUT_STALL];
+          access_edge = read_accept_cycle;
+          if (response !== RESP_OKAY || (data & ~32'h20) !== 32'h0) begin
+            fail($sformatf("%s: STATUS read gave %08h resp %0d", where, data, response));
+          end
+        end
+        1: begin
+          axi_read(ADDR_CNT_OUT_STALL, data, response);
+          outcome = (data == 32'h1);
+          access_edge = read_accept_cycle;
+          if (response !== RESP_OKAY || data > 32'h1) begin
+            fail($sformatf("%s: CNT_OUT_STALL read gave %08h resp %0d", where, data, response));
+          end
+        end
+        2: begin
+          write_okay(ADDR_CNT_OUT_STALL, $urandom, 4'h4);
+          access_edge = write_accept_cycle + 2;
+        end
+        default: begin
+          write_okay(ADDR_STATUS, 32'h20, 4'h1);
+          access_edge = write_accept_cycle + 2;
+        end
+      endcase
+    end
+    drain();
+    ready_mode = 0;
+    stall_edge = last_stall_edge - anchor;
+    access_edge -= anchor;
+    if (count_stalls != stalls_before + 1) begin
+      fail($sformatf("%s: %0d stalled cycles, expected one", where, count_stalls - stalls_before));
+    end
+    axi_read(ADDR_CNT_OUT_STALL, count, response);
+    axi_read(ADDR_STATUS, status, response);
+    if (access == 2) begin
+      outcome = (count == 32'h1);
+      if (count > 32'h1 || status !== 32'h20) begin
+        fail($sformatf("%s: CNT_OUT_STALL %0d STATUS %08h after the clear", where, count, status));
+      end
+    end else if (access == 3) begin
+      outcome = status[STATUS_OUT_STALL];
+      if (count !== 32'h1 || (status & ~32'h20) !== 32'h0) begin
+        fail($sformatf("%s: CNT_OUT_STALL %0d STATUS %08h after the clear", where, count, status));
+      end
+    end else if (count !== 32'h1 || status !== 32'h20) begin
+      fail($sformatf("%s: CNT_OUT_STALL %0d STATUS %08h after one stall", where, count, status));
+    end
+  endtask
+
+  task automatic stall_sweep();
+    longint place;
+    longint stall_edge;
+    longint access_edge;
+    longint lead;
+    bit outcome;
+    int access_of[$];
+    longint edge_of[$];
+    bit outcome_of[$];
+    string outcomes;
+    int take_low;
+    int take_high;
+    bit consistent;
+    bit hit;
+    logic [STALL_ACCESSES-1:0] seen_low;
+    logic [STALL_ACCESSES-1:0] seen_high;
+    ready_mode = 0;
+    drain();
+    /* verilator unroll_disable */
+    for (int phase = 0; phase < 2; phase++) begin
+      // the case without an access gives the stall's place
+      stall_case(0, phase, -1, place, access_edge, outcome);
+      access_of.delete();
+      edge_of.delete();
+      outcome_of.delete();
+      seen_low = '0;
+      seen_high = '0;
+      outcomes = "";
+      /* verilator unroll_disable */
+      for (int access = 0; access < STALL_ACCESSES; access++) begin
+        /* verilator unroll_disable */
+        for (int step = 0; step < STALL_STEPS; step++) begin
+          lead = place - 10 + 2 * step - ((access >= 2) ? 2 : 0);
+          stall_case(access, phase, lead, stall_edge, access_edge, outcome);
+          access_of.push_back(access);
+          edge_of.push_back(access_edge - stall_edge);
+          outcome_of.push_back(outcome);
+          seen_low[access] |= !outcome;
+          seen_high[access] |= outcome;
+          outcomes = {outcomes, outcome ? "1" : "0"};
+        end
+        outcomes = {outcomes, " "};
+      end
+      $display("stall phase %0d, access edges from the stall %0d to %0d: %s", phase, edge_of[0],
+               edge_of[STALL_STEPS - 1], outcomes);
+
+      /* verilator unroll_disable */
+      for (int access = 0; access < STALL_ACCESSES; access++) begin
+        if (!(seen_low[access] && seen_high[access])) begin
+          fail($sformatf("stall sweep phase %0d: the %s did not cross the count", phase, stall_access_names[access]));
+        end
+      end
+      take_low = 1000;
+      take_high = -1000;
+      /* verilator unroll_disable */
+      for (int take = -4; take <= 16; take++) begin
+        consistent = 1'b1;
+        hit = 1'b0;
+        foreach (edge_of[i]) begin
+          if (access_of[i] < 2) begin
+            consistent &= (outcome_of[i] == (edge_of[i] >= longint'(take)));
+          end else begin
+            consistent &= (outcome_of[i] == (edge_of[i] <= longint'(take)));
+            hit |= (edge_of[i] == longint'(take));
+          end
+        end
+        if (consistent && hit) begin
+          take_low = (take < take_low) ? take : take_low;
+          take_high = (take > take_high) ? take : take_high;
+        end
+      end
+      if (take_low != take_high || take_low < 1) begin
+        fail($sformatf("stall sweep phase %0d: counts at %0d to %0d cycles after the stall explain %s", phase,
+                       take_low, take_high, outcomes));
+      end else begin
+        $display("stall phase %0d: CNT_OUT_STALL and STATUS.OUT_STALL step together, at stall + %0d", phase, take_low);
+      end
+    end
   endtask
 
   task automatic run_history();
@@ -1891,7 +2155,7 @@
   endtask
 
   task automatic start_crossing_case();
-    write_okay(ADDR_STATUS, 32'h1F, 4'h1);
+    write_okay(ADDR_STATUS, 32'h3F, 4'h1);
     block_edges.delete();
     stall_edges.delete();
     core_a3_edges.delete();
@@ -1939,8 +2203,12 @@
   endfunction
 
   task automatic check_crossing_registers(input string where, input bit seen);
+    logic [STATUS_BITS-1:0] status;
+    status = '0;
+    status[STATUS_CORE_RESET] = seen;
+    status[STATUS_OUT_STALL] = crossing_count(stall_edges, 0) > 0;
     read_expect(ADDR_CTRL, {31'd0, seen}, {where, " CTRL"});
-    read_expect(ADDR_STATUS, {28'd0, seen, 3'd0}, {where, " STATUS"});
+    read_expect(ADDR_STATUS, 32'(status), {where, " STATUS"});
   endtask
 
   // A miss is reported once, and the next case counts on from the value read
