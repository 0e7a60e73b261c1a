--- a/rtl/slice/emt_core_regs.sv
+++ b/rtl/slice/emt_core_regs.sv
@@ -19,6 +19,7 @@ module emt_core_regs #(
     input  logic               init_done,
     input  logic               repair_busy,
     input  logic [7:0]         park_count,
+    input  logic               park_drained,
     input  logic [ENTRIES-1:0] bank_valid,
 
     // Outcomes
@@ -70,8 +71,8 @@ module emt_core_regs #(
     localparam logic [11:0] ADDR_BANK_VALID      = 12'h060;
     localparam logic [31:0] ID_VALUE             = 32'h454D_5401;
 
-    logic [4:0]       irq_enable;
-    logic [4:0]       irq_status;
+    logic [5:0]       irq_enable;
+    logic [5:0]       irq_status;
     logic [3:0]       last;
     logic [15:0]      locate_result_q;
     logic [31:0]      locate_data_q;
@@ -91,8 +92,8 @@ module emt_core_regs #(
     logic [2:0]       corrected_slots;
     logic [16:0]      corrected_sum;
     logic [16:0]      age_sum;
-    logic [4:0]       irq_set;
-    logic [4:0]       irq_clear;
+    logic [5:0]       irq_set;
+    logic [5:0]       irq_clear;
     logic [3:0]       event_read;
 
     // Settings written by software
@@ -109,14 +110,14 @@ module emt_core_regs #(
         if (!core_rst_n) begin
             result_value   <= 32'd0;
             sweep_interval <= 32'd0;
-            irq_enable     <= 5'd0;
+            irq_enable     <= 6'd0;
         end else begin
             if (access_addr == ADDR_RESULT)
                 result_value <= access_wdata;
             if (access_addr == ADDR_SWEEP_INTERVAL)
                 sweep_interval <= access_wdata;
             if (access_addr == ADDR_IRQ_ENABLE)
-                irq_enable <= access_wdata[4:0];
+                irq_enable <= access_wdata[5:0];
         end
     end
 
@@ -145,15 +146,17 @@ module emt_core_regs #(
     assign corrected_sum   = 17'(corrected_count) + 17'(corrected_slots);
     assign age_sum         = 17'(age_count) + 17'(age_slots);
 
-    // Interrupt status, set ahead of a clear in the same cycle
-    assign irq_set   = {|evt_corrected, repair_done, full_event, reject_event, |evt_fence};
-    assign irq_clear = (access_write && access_addr == ADDR_IRQ_STATUS) ? access_wdata[4:0] : 5'd0;
+    // Interrupt status, set ahead of a clear in the same cycle. Bit 5 is set
+    // when the park queue drains; a core reset empties the queue without
+    // setting it.
+    assign irq_set   = {park_drained, |evt_corrected, repair_done, full_event, reject_event, |evt_fence};
+    assign irq_clear = (access_write && access_addr == ADDR_IRQ_STATUS) ? access_wdata[5:0] : 6'd0;
 
     // Counters and outcomes
     always_ff @(posedge core_clk) begin
         if (!core_rst_n) begin
             last            <= 4'd0;
-            irq_status      <= 5'd0;
+            irq_status      <= 6'd0;
             corrected_count <= 16'd0;
             age_count       <= 16'd0;
             age_last_q      <= 14'd0;
@@ -216,8 +219,8 @@ module emt_core_regs #(
             ADDR_LAST:            read_data = {28'd0, last};
             ADDR_LOCATE_RESULT:   read_data = {16'd0, locate_result_q};
             ADDR_LOCATE_DATA:     read_data = locate_data_q;
-            ADDR_IRQ_STATUS:      read_data = {27'd0, irq_status};
-            ADDR_IRQ_ENABLE:      read_data = {27'd0, irq_enable};
+            ADDR_IRQ_STATUS:      read_data = {26'd0, irq_status};
+            ADDR_IRQ_ENABLE:      read_data = {26'd0, irq_enable};
             ADDR_SWEEP_INTERVAL:  read_data = sweep_interval;
             ADDR_CORRECTED_COUNT: read_data = {16'd0, corrected_count};
             ADDR_AGE_COUNT:       read_data = {16'd0, age_count};
--- a/rtl/slice/emt_park_queue.sv
+++ b/rtl/slice/emt_park_queue.sv
@@ -19,6 +19,7 @@ module emt_park_queue (
 
     // State
     output logic [7:0]      count,
+    output logic            drained,
     output logic            full,
     output logic            ready,
     output logic [255:0]    park_map
@@ -36,6 +37,10 @@ module emt_park_queue (
     assign full    = count[7];
     assign emptied = pop & (count == 8'd1);
 
+    // The last parked update leaves the queue at this edge. Appends and pops
+    // never meet, since only a replay pops and a replay never parks again.
+    assign drained = emptied;
+
     // Entries below the mark were parked before the last repair ended
     assign ready = head != mark;
 
--- a/rtl/slice/emt_slice.sv
+++ b/rtl/slice/emt_slice.sv
@@ -154,6 +154,7 @@ module emt_slice #(
     logic                     park_stay;
     logic [127:0]             park_head;
     logic [7:0]               park_count;
+    logic                     park_drained;
     logic                     park_full;
     logic                     park_ready;
     logic [255:0]             park_map;
@@ -530,6 +531,7 @@ module emt_slice #(
         .stay           (park_stay),
         .repair_end     (repair_done),
         .count          (park_count),
+        .drained        (park_drained),
         .full           (park_full),
         .ready          (park_ready),
         .park_map       (park_map)
@@ -595,6 +597,7 @@ module emt_slice #(
         .init_done      (~init_active),
         .repair_busy    (repair_busy),
         .park_count     (park_count),
+        .park_drained   (park_drained),
         .bank_valid     (entry_valid),
         .last_write     (last_write),
         .last_code      (last_code),
