--- a/tests/reset/reset_tb.sv
+++ b/tests/reset/reset_tb.sv
@@ -16,7 +16,7 @@
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_STATUS = 12'h008;
   localparam logic [11:0] ADDR_CLEAR = 12'h00C;
-  localparam logic [31:0] ID_VALUE = 32'h4C44_4C01;
+  localparam logic [31:0] ID_VALUE = 32'h4C44_4C02;
   localparam logic [64:0] RESET_STATUS = {1'b1, 64'h5E00_FF00_0000_00FF};
 
   logic         clk_core = 1'b0;
