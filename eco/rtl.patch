--- a/rtl/ldl_csr.sv
+++ b/rtl/ldl_csr.sv
@@ -58,7 +58,7 @@
     // The ID's low byte is the metal revision. Each of its bits comes from a pair of tie cells
     // that the layout keeps, so that a metal-only change can set it (ldl_rev_bit).
     localparam logic [23:0] ID_BASE      = 24'h4C_444C;
-    localparam logic [7:0]  ID_REVISION  = 8'h01;
+    localparam logic [7:0]  ID_REVISION  = 8'h02;
     localparam logic [31:0] LIMITS_VALUE = {7'd0, 9'd256, 8'd0, 8'd85};
 
     localparam logic [1:0] RESP_OKAY   = 2'b00;
@@ -315,7 +315,7 @@
         if (!rst_n)
             irq_reg <= 1'b0;
         else
-            irq_reg <= irq_en & (done | error);
+            irq_reg <= irq_en & (done | error | start_err);
     end
 
     assign irq = irq_reg & rst_n;
