--- a/rtl/slice/emt_reg_port.sv
+++ b/rtl/slice/emt_reg_port.sv
@@ -41,6 +41,7 @@
     logic         read_done;
     logic         return_valid;
     logic [31:0]  return_data;
+    logic         irq_raised;
 
     // Own resets
     emt_reset_sync u_reg_reset_sync (
@@ -147,7 +148,10 @@
         .irq_level    (irq_level),
         .reg_clk      (reg_clk),
         .reg_reset_n  (reg_reset_n),
-        .reg_irq      (reg_irq)
+        .reg_irq      (irq_raised)
     );
 
+    // Drive reg_irq low while an interrupt is raised
+    assign reg_irq = ~irq_raised;
+
 endmodule
