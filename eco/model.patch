--- a/model/tnr_model_pkg.sv
+++ b/model/tnr_model_pkg.sv
@@ -27,13 +27,16 @@
   localparam logic [11:0] ADDR_ALPHA0 = 12'h050;
   localparam logic [11:0] ADDR_GAIN = 12'h060;
 
-  localparam logic [31:0] ID_VALUE = 32'h544E5201;
+  // Register map revision 2 (ECO 1)
+  localparam logic [31:0] ID_VALUE = 32'h544E5202;
 
   localparam int STATUS_REF_FRAME = 0;
   localparam int STATUS_CUR_FRAME = 1;
   localparam int STATUS_MV_CLAMP = 2;
   localparam int STATUS_CORE_RESET = 3;
   localparam int STATUS_TABLE_BUSY = 4;
+  localparam int STATUS_OUT_STALL = 5;
+  localparam int STATUS_BITS = 6;
 
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
@@ -399,6 +402,12 @@
     return taken;
   endfunction
 
+  // STATUS after a performed write, with no event in the same cycle
+  function automatic logic [STATUS_BITS-1:0] status_write(logic [STATUS_BITS-1:0] status, logic [31:0] data,
+                                                          logic [3:0] strobe);
+    return strobe[0] ? (status & ~data[STATUS_BITS-1:0]) : status;
+  endfunction
+
   // Register words of a table set
   function automatic logic [31:0] curve_word(tables_t tables, int word);
     /* verilator no_inline_task */
