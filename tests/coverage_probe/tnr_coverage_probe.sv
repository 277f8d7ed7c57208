`timescale 1ns/1ps

// Core clock edges, core reset and the output port as the bench sees them, in a window of core cycles
module tnr_coverage_probe (
  input logic core_clk,
  input logic core_rst_n,
  input longint core_cycle,
  input logic out_valid,
  input logic out_last,
  input logic out_ready,
  input logic [255:0] out_data,
  input logic out_valid_sampled,
  input logic out_last_sampled,
  input int out_index
);

  longint first_cycle = 1544;
  longint last_cycle = 1552;
  string trace_name = "";
  int trace = 0;
  bit fall_seen = 1'b1;
  longint last_rise_ps = 0;

  // $realtime goes through a real variable, because the simulator truncates it to whole ns in an
  // integer expression
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  function automatic bit in_window();
    return core_cycle >= first_cycle && core_cycle <= last_cycle;
  endfunction

  initial begin
    void'($value$plusargs("probe_first=%d", first_cycle));
    void'($value$plusargs("probe_last=%d", last_cycle));
    if ($value$plusargs("probe_trace=%s", trace_name)) begin
      trace = $fopen(trace_name, "w");
      if (trace == 0) begin
        $display("PROBE cannot open %s", trace_name);
        $finish;
      end
    end
    $display("PROBE window core cycles %0d to %0d", first_cycle, last_cycle);
  end

  // Rising edge: the values before the edge and the copies the bench checks at it
  always @(posedge core_clk) begin
    if (in_window()) begin
      if (!fall_seen) begin
        $display("PROBE M %0d t=%0d no falling edge since the rising edge at t=%0d", core_cycle, now_ps(),
                 last_rise_ps);
      end
      $display("PROBE P %0d t=%0d rstn=%b clk=%b ov=%b ol=%b or=%b ovs=%b ols=%b", core_cycle, now_ps(),
               core_rst_n, core_clk, out_valid, out_last, out_ready, out_valid_sampled, out_last_sampled);
    end
    if (trace != 0) begin
      $fdisplay(trace, "%0d %b %b %b %h", core_cycle, out_valid, out_last, out_ready, out_data);
      $fflush(trace);
    end
    fall_seen = 1'b0;
    last_rise_ps = now_ps();
  end

  // Falling edge: what the bench's sampler copies
  always @(negedge core_clk) begin
    if (in_window()) begin
      $display("PROBE N %0d t=%0d rstn=%b clk=%b ov=%b ol=%b idx=%0d", core_cycle, now_ps(), core_rst_n,
               core_clk, out_valid, out_last, out_index);
    end
    fall_seen = 1'b1;
  end

  always @(core_rst_n) begin
    if (in_window()) begin
      $display("PROBE R %0d t=%0d rstn=%b clk=%b", core_cycle, now_ps(), core_rst_n, core_clk);
    end
  end

endmodule

bind tnr_tb tnr_coverage_probe probe (
  .core_clk(core_clk),
  .core_rst_n(core_rst_n),
  .core_cycle(core_cycle),
  .out_valid(out_valid),
  .out_last(out_last),
  .out_ready(out_ready),
  .out_data(out_data),
  .out_valid_sampled(out_valid_sampled),
  .out_last_sampled(out_last_sampled),
  .out_index(out_index)
);
