--- a/rtl/tnr_regs.sv
+++ b/rtl/tnr_regs.sv
@@ -34,7 +34,7 @@
   input  logic [1:0]   ev_out_stall
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h544E_5201;
+  localparam logic [31:0] ID_VALUE = 32'h544E_5202;
   localparam logic [7:0] CURVE_RESET = 8'd16;
   localparam logic [6:0] ALPHA_RESET = 7'd64;
 
@@ -70,9 +70,10 @@
   localparam int ST_MV_CLAMP = 2;
   localparam int ST_CORE_RESET = 3;
   localparam int ST_TABLE_BUSY = 4;
+  localparam int ST_OUT_STALL = 5;
 
   // Register state
-  logic [4:0]                       status_q;
+  logic [5:0]                       status_q;
   logic                             commit_q;
   logic                             frame_sync_q;
   logic [COUNTERS-1:0][31:0]        count_q;
@@ -208,16 +209,17 @@
   end
 
   // Status
-  logic [4:0] status_set;
-  logic [4:0] status_clear;
+  logic [5:0] status_set;
+  logic [5:0] status_clear;
 
   assign status_set[ST_REF_FRAME] = |event_delta[REF_ERR];
   assign status_set[ST_CUR_FRAME] = |event_delta[CUR_ERR];
   assign status_set[ST_MV_CLAMP] = |event_delta[MV_CLAMP];
   assign status_set[ST_CORE_RESET] = core_reset_q;
   assign status_set[ST_TABLE_BUSY] = table_refused;
+  assign status_set[ST_OUT_STALL] = |event_delta[OUT_STALL];
 
-  assign status_clear = (reg_write & write_status & reg_write_strb[0]) ? reg_write_data[4:0] : 5'd0;
+  assign status_clear = (reg_write & write_status & reg_write_strb[0]) ? reg_write_data[5:0] : 6'd0;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -343,7 +345,7 @@
     read_defined = 1'b1;
     case (reg_read_addr)
       ADDR_ID: read_data = ID_VALUE;
-      ADDR_STATUS: read_data = {27'd0, status_q};
+      ADDR_STATUS: read_data = {26'd0, status_q};
       ADDR_CTRL: read_data = {30'd0, frame_sync_q, commit_q};
       ADDR_CNT_BLOCKS: read_data = count_q[BLOCKS];
       ADDR_CNT_REF_ERR: read_data = count_q[REF_ERR];
