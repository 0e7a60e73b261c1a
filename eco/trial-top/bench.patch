--- a/tb/emt_env.sv
+++ b/tb/emt_env.sv
@@ -568,8 +568,8 @@
 
   task check_irq();
     wait_reg(6);
-    if (vif.reg_irq !== model.irq_expected())
-      fail($sformatf("reg_irq %b, expected %b (status %06b enable %06b)", vif.reg_irq, model.irq_expected(),
+    if (vif.reg_irq !== !model.irq_expected())
+      fail($sformatf("reg_irq %b, expected %b (status %06b enable %06b)", vif.reg_irq, !model.irq_expected(),
                      model.irq_status, model.irq_enable));
   endtask
 
@@ -2486,7 +2486,7 @@
       begin
         wait (vif.reg_rst_n === 1'b0);
         wait_reg(3);
-        if (vif.reg_irq !== 1'b0) fail("reg_irq high during the register reset");
+        if (vif.reg_irq !== 1'b1) fail("reg_irq low during the register reset");
       end
     join
     while ($realtime < ack_ok_time) @(negedge vif.reg_clk);
@@ -2725,7 +2725,7 @@
   task expect_irq(bit expected, string what);
     check_irq();
     $display("%t %s: reg_irq %b", $realtime, what, vif.reg_irq);
-    if (vif.reg_irq !== expected) fail($sformatf("%s: reg_irq %b, expected %b", what, vif.reg_irq, expected));
+    if (vif.reg_irq !== !expected) fail($sformatf("%s: reg_irq %b, expected %b", what, vif.reg_irq, !expected));
   endtask
 
   task expect_register(bit [11:0] addr, bit [31:0] expected, string what);
@@ -2943,7 +2943,7 @@
           wait (vif.reg_rst_n === 1'b0);
           wait_reg(3);
           $display("%t in the register reset: reg_irq %b", $realtime, vif.reg_irq);
-          if (vif.reg_irq !== 1'b0) fail("reg_irq high during the register reset");
+          if (vif.reg_irq !== 1'b1) fail("reg_irq low during the register reset");
         end
       join
       if (i == 0) expect_drained(1, "first access after the register reset");
@@ -3098,9 +3098,9 @@
     if ($isunknown({vif.reg_ack, vif.reg_irq}) && !core_in_reset && !reg_in_reset && $realtime > ack_ok_time)
       fail("register port outputs unknown");
 
-    // Expect reg_irq low from the second reg_clk edge in a register reset. The netlist's reset synchronizer
+    // Expect reg_irq high from the second reg_clk edge in a register reset. The netlist's reset synchronizer
     // takes one edge more than the RTL's.
-    if (vif.reg_rst_n === 1'b0 && vif.reg_rise_time > reg_fall_time + REG_PERIOD && vif.reg_irq !== 1'b0)
+    if (vif.reg_rst_n === 1'b0 && vif.reg_rise_time > reg_fall_time + REG_PERIOD && vif.reg_irq !== 1'b1)
       fail($sformatf("reg_irq %b during the register reset", vif.reg_irq));
   endfunction
 
