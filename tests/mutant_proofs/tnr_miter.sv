// Proof top of a region miter: tnr with a mutant copy of some of its instances, in function
// mode on the single-clock model. Every input is free in every cycle.
module tnr_miter (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  input  logic [255:0] ref_data,
  input  logic         ref_valid,
  input  logic         ref_last,

  input  logic [255:0] cur_data,
  input  logic [31:0]  cur_desc,
  input  logic         cur_valid,
  input  logic         cur_last,

  input  logic         out_ready,

  input  logic [11:0]  axi_awaddr,
  input  logic         axi_awvalid,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  input  logic         axi_bready,
  input  logic [11:0]  axi_araddr,
  input  logic         axi_arvalid,
  input  logic         axi_rready,

  input  logic [15:0]  scan_in
);

  // cfg_clk rises at every other core_clk edge, in either phase
  logic cfg_edge;

  always_ff @(posedge core_clk) begin
    cfg_edge <= ~cfg_edge;
  end

  logic mutant_match;

  // function mode: scan_en and scan_mode held at 0
  tnr dut (
    .core_clk     (core_clk),
    .cfg_clk      (1'b0),
    .cfg_edge     (cfg_edge),
    .core_rst_n   (core_rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .ref_data     (ref_data),
    .ref_valid    (ref_valid),
    .ref_last     (ref_last),
    .ref_ready    (),
    .cur_data     (cur_data),
    .cur_desc     (cur_desc),
    .cur_valid    (cur_valid),
    .cur_last     (cur_last),
    .cur_ready    (),
    .out_data     (),
    .out_valid    (),
    .out_last     (),
    .out_ready    (out_ready),
    .axi_awaddr   (axi_awaddr),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (),
    .axi_bresp    (),
    .axi_bvalid   (),
    .axi_bready   (axi_bready),
    .axi_araddr   (axi_araddr),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (),
    .axi_rdata    (),
    .axi_rresp    (),
    .axi_rvalid   (),
    .axi_rready   (axi_rready),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (scan_in),
    .scan_out     (),
    .mutant_match (mutant_match)
  );

  always_comb begin
    assert (mutant_match);
  end

endmodule
