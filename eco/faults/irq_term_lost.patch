deliberate test bug: the ECO irq term loses START_ERR, so a refused START never raises irq

--- a/eco/rtl.patch
+++ b/eco/rtl.patch
@@ -14,7 +14,7 @@
              irq_reg <= 1'b0;
          else
 -            irq_reg <= irq_en & (done | error);
-+            irq_reg <= irq_en & (done | error | start_err);
++            irq_reg <= irq_en & (done | error);
      end
  
      assign irq = irq_reg & rst_n;
