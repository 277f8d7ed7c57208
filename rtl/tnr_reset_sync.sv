// Reset synchronizer with synchronous assertion and release.
// The raw reset passes three flip-flops before it reaches the domain's logic, so a
// neighbour domain and the DMA only ever see reset-driven outputs change after a clock
// edge. Ports are blocked one edge ahead of the logic reset and until it has ended.
module tnr_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic port_block,
  output logic rst
);

  logic meta;
  logic held;
  logic late;

  always_ff @(posedge clk) begin
    meta <= ~rst_n_in;
    held <= meta;
    late <= held;
  end

  // Test mode drives the resets straight from the pin. The pin's path ends in a kept gate
  // with scan_mode, so synthesis can't fold the raw reset into logic where a constant
  // scan_mode would no longer cut it off.
  (* keep *) logic pin_reset;

  assign pin_reset = scan_mode & ~rst_n_in;
  assign port_block = pin_reset | (~scan_mode & (held | late));
  assign rst = pin_reset | (~scan_mode & late);

endmodule
