// AXI4-Lite slave on cfg_clk. Each channel takes one transfer into a register next to its
// pins, and AW and W are taken independently, in either order or together. The write is
// performed once both are held and AW and W stay not ready until its response is taken, so
// one write and one read are in progress at a time and each can be performed in the same cycle.
module tnr_axil (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_block,

  input  logic [11:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [11:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  output logic        reg_write,
  output logic [11:2] reg_write_addr,
  output logic [31:0] reg_write_data,
  output logic [3:0]  reg_write_strb,
  input  logic        reg_write_error,
  output logic        reg_read,
  output logic [11:2] reg_read_addr,
  input  logic [31:0] reg_read_data,
  input  logic        reg_read_error
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Channel registers
  logic [11:2] aw_addr_q;
  logic        aw_held_q;
  logic        aw_ready_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        w_held_q;
  logic        w_ready_q;
  logic [1:0]  b_resp_q;
  logic        b_valid_q;
  logic [11:2] ar_addr_q;
  logic        ar_held_q;
  logic        ar_ready_q;
  logic [31:0] r_data_q;
  logic [1:0]  r_resp_q;
  logic        r_valid_q;

  // Handshakes at the pins
  logic aw_take;
  logic w_take;
  logic b_take;
  logic ar_take;
  logic r_take;

  assign axi_awready = aw_ready_q & ~port_block;
  assign axi_wready = w_ready_q & ~port_block;
  assign axi_bvalid = b_valid_q & ~port_block;
  assign axi_arready = ar_ready_q & ~port_block;
  assign axi_rvalid = r_valid_q & ~port_block;
  assign axi_bresp = b_resp_q;
  assign axi_rdata = r_data_q;
  assign axi_rresp = r_resp_q;

  assign aw_take = axi_awvalid & axi_awready;
  assign w_take = axi_wvalid & axi_wready;
  assign b_take = axi_bvalid & axi_bready;
  assign ar_take = axi_arvalid & axi_arready;
  assign r_take = axi_rvalid & axi_rready;

  // Register bus
  assign reg_write = aw_held_q & w_held_q;
  assign reg_write_addr = aw_addr_q;
  assign reg_write_data = w_data_q;
  assign reg_write_strb = w_strb_q;
  assign reg_read = ar_held_q;
  assign reg_read_addr = ar_addr_q;

  // Next state of the write channels
  logic aw_held_next;
  logic w_held_next;
  logic b_valid_next;

  assign aw_held_next = aw_take | (aw_held_q & ~reg_write);
  assign w_held_next = w_take | (w_held_q & ~reg_write);
  assign b_valid_next = reg_write | (b_valid_q & ~b_take);

  // Next state of the read channels
  logic ar_held_next;
  logic r_valid_next;

  assign ar_held_next = ar_take | (ar_held_q & ~reg_read);
  assign r_valid_next = reg_read | (r_valid_q & ~r_take);

  // Pin registers
  always_ff @(posedge clk) begin
    if (rst) begin
      aw_addr_q <= '0;
      w_data_q <= '0;
      w_strb_q <= '0;
      ar_addr_q <= '0;
    end else begin
      if (aw_take) begin
        aw_addr_q <= axi_awaddr[11:2];
      end
      if (w_take) begin
        w_data_q <= axi_wdata;
        w_strb_q <= axi_wstrb;
      end
      if (ar_take) begin
        ar_addr_q <= axi_araddr[11:2];
      end
    end
  end

  // Write handshake state
  // Ready stays low from a take until the response has been taken, so AW and W hold one write.
  always_ff @(posedge clk) begin
    if (rst) begin
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
      b_valid_q <= 1'b0;
      aw_ready_q <= 1'b1;
      w_ready_q <= 1'b1;
    end else begin
      aw_held_q <= aw_held_next;
      w_held_q <= w_held_next;
      b_valid_q <= b_valid_next;
      aw_ready_q <= ~aw_held_next & ~b_valid_next;
      w_ready_q <= ~w_held_next & ~b_valid_next;
    end
  end

  // Write response
  always_ff @(posedge clk) begin
    if (rst) begin
      b_resp_q <= RESP_OKAY;
    end else if (reg_write) begin
      b_resp_q <= reg_write_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // Read handshake state
  always_ff @(posedge clk) begin
    if (rst) begin
      ar_held_q <= 1'b0;
      r_valid_q <= 1'b0;
      ar_ready_q <= 1'b1;
    end else begin
      ar_held_q <= ar_held_next;
      r_valid_q <= r_valid_next;
      ar_ready_q <= ~ar_held_next & ~r_valid_next;
    end
  end

  // Read response
  always_ff @(posedge clk) begin
    if (rst) begin
      r_data_q <= '0;
      r_resp_q <= RESP_OKAY;
    end else if (reg_read) begin
      r_data_q <= reg_read_data;
      r_resp_q <= reg_read_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

endmodule
