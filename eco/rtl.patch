--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -44,7 +44,7 @@ module apb_regs (
   localparam logic [9:0] ADDR_ID = 10'h005;
   localparam logic [9:0] ADDR_REPORTS = 10'h006;
 
-  localparam logic [31:0] BLOCK_ID = 32'h5343_0100;
+  localparam logic [31:0] BLOCK_ID = 32'h5343_0101;
   localparam logic [31:0] CFG_RESET = 32'h2213_0120;
   localparam int QUIET_CYCLES = 4;
 
@@ -180,7 +180,7 @@ module apb_regs (
     case (word_addr)
       ADDR_CTRL: read_value = {31'd0, enable};
       ADDR_CFG: read_value = {1'b0, cfg_iter, cfg_rank, 3'd0, cfg_subbands, 5'd0, cfg_step, 2'd0, cfg_ports};
-      ADDR_STATUS: read_value = {31'd0, busy_seen};
+      ADDR_STATUS: read_value = {30'd0, irq, busy_seen};
       ADDR_INT_STATUS: read_value = {29'd0, int_status};
       ADDR_INT_ENABLE: read_value = {29'd0, int_enable};
       ADDR_ID: read_value = BLOCK_ID;
