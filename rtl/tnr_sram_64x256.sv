// Single-port 64x256 macro wrapper with its own clock gate
module tnr_sram_64x256 (
  input  logic         clk,
  input  logic         clock_enable,
  input  logic         test_enable,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic macro_clock;

  // The macro is clocked only at an access, since its Liberty charges every edge.
  tnr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clock)
  );

  fakeram7_64x256 u_macro (
    .clk     (macro_clock),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
