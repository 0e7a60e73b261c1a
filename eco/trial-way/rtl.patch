--- a/rtl/way/emt_way.sv
+++ b/rtl/way/emt_way.sv
@@ -558,13 +558,24 @@
     end
   end
 
+  // Hold each corrected event for a second cycle
+  // The register of the cycle before needs no reset, because the event that
+  // it takes is cleared in reset.
+  logic corrected_event;
+  logic corrected_before;
+
+  assign corrected_event = read_good & corrected_e5;
+
+  always_ff @(posedge core_clk)
+    corrected_before <= core_rst_n & corrected_event;
+
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
       evt_fence     <= 1'b0;
       evt_corrected <= 1'b0;
     end else begin
       evt_fence     <= mem_read_at[5] & uncorrectable_e5;
-      evt_corrected <= read_good & corrected_e5;
+      evt_corrected <= corrected_event | corrected_before;
     end
   end
 
