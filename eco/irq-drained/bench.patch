--- a/tb/emt_env.sv
+++ b/tb/emt_env.sv
@@ -568,7 +568,7 @@
   task check_irq();
     wait_reg(6);
     if (vif.reg_irq !== model.irq_expected())
-      fail($sformatf("reg_irq %b, expected %b (status %05b enable %05b)", vif.reg_irq, model.irq_expected(),
+      fail($sformatf("reg_irq %b, expected %b (status %06b enable %06b)", vif.reg_irq, model.irq_expected(),
                      model.irq_status, model.irq_enable));
   endtask
 
@@ -1473,7 +1473,7 @@
   endtask
 
   // IRQ_STATUS bits that the repair checks compare
-  bit [31:0] repair_irq = 32'h08;
+  bit [31:0] repair_irq = 32'h28;
 
   // Read a register and compare the bits of mask as well as the model's.
   task check_field(bit [11:0] addr, bit [31:0] mask, bit [31:0] expected, string what);
@@ -2451,6 +2451,296 @@
     lkp_mode = 0;
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Drained interrupt
+
+  task expect_drained(bit expected, string what);
+    bit [31:0] value;
+    rd(A_IRQ_STATUS, value);
+    $display("%t %s: IRQ_STATUS %08h", $realtime, what, value);
+    if (value[IRQ_DRAINED] !== expected)
+      fail($sformatf("%s: drained bit %b, expected %b", what, value[IRQ_DRAINED], expected));
+  endtask
+
+  task expect_irq(bit expected, string what);
+    check_irq();
+    $display("%t %s: reg_irq %b", $realtime, what, vif.reg_irq);
+    if (vif.reg_irq !== expected) fail($sformatf("%s: reg_irq %b, expected %b", what, vif.reg_irq, expected));
+  endtask
+
+  task expect_register(bit [11:0] addr, bit [31:0] expected, string what);
+    bit [31:0] value;
+    rd(addr, value);
+    $display("%t %s: %03h reads %08h", $realtime, what, addr, value);
+    if (value !== expected) fail($sformatf("%s: %03h reads %08h, expected %08h", what, addr, value, expected));
+  endtask
+
+  task expect_parked(int count, string what);
+    bit [31:0] status;
+    rd(A_STATUS, status);
+    $display("%t %s: %0d updates parked", $realtime, what, status[15:8]);
+    if (status[15:8] != 8'(count))
+      fail($sformatf("%s: %0d updates parked, expected %0d", what, status[15:8], count));
+  endtask
+
+  // Fence bucket b of way 0 with an entry stored with two bits flipped.
+  task fence_bucket(int b);
+    bit [79:0] key = corrupt_key(b);
+    inject(2);
+    ins(key, 32'hE000_0000 | 32'(b));
+    present(key);
+    rd_quiet(A_FENCE_EVENT0);
+  endtask
+
+  // Send an update that must park; check says whether to read LAST.
+  task park_update(int op, bit [79:0] key, bit [31:0] result, bit check = 1);
+    bit [31:0] last;
+    stage(key);
+    if (op == OP_INSERT) set_result(result);
+    wr(A_COMMAND, op);
+    if (!check) return;
+    rd(A_LAST, last);
+    if (last[3:0] != L_PARKED) fail($sformatf("update %0d of %020h not parked, LAST %0d", op, key, last));
+  endtask
+
+  // Count the idle slots of lookup mode 1 from cycle first to cycle last.
+  function int idle_slots(longint first, longint last);
+    int count = 0;
+    for (longint c = first; c <= last; c++) if (c % 128 == 127) count++;
+    return count;
+  endfunction
+
+  // Clear the drained bit while the replayed updates wait for idle slots, which come once in 128
+  // cycles. A register write at the head runs between two replayed updates, and a read of STATUS
+  // runs right after the update that is in flight when it arrives. A clear sent after that read
+  // therefore follows the next update, ahead of the third with three parked and behind the last
+  // with two. No read of STATUS is queued behind the clear to confirm this, because the command
+  // FIFO shows its next entry only after the sequencer is idle again, and a replayed update starts
+  // first.
+  task clear_near_drain(bit ahead);
+    int updates = ahead ? 3 : 2;
+    int b = pick_empty(0);
+    int tries = 0;
+    int slots;
+    longint polled;
+    bit [31:0] status;
+    string what = ahead ? "clear ahead of the last replayed update" : "clear queued behind the last replayed update";
+    $display("%t %s", $realtime, what);
+    fence_bucket(b);
+    for (int i = 0; i < updates; i++) begin
+      int last;
+      insert(key_at(4'b0001, b), 32'hE400_0000 + 32'(i), last);
+      if (last != L_PARKED) fail("insert behind a fence not parked");
+    end
+    wr(A_IRQ_STATUS, 32'h20);
+    lkp_mode = 1;
+    repair_bucket(0, b, 0);
+
+    // wait for the read that runs right after the first replayed update
+    do begin
+      rd(A_STATUS, status);
+      tries++;
+    end while ((status[1] || status[15:8] == 8'(updates)) && tries < 400);
+    polled = vif.cyc;
+    $display("%t first replayed update done, %0d parked", $realtime, status[15:8]);
+    if (status[15:8] != 8'(updates - 1))
+      fail($sformatf("%0d updates parked after the first replay, expected %0d", status[15:8], updates - 1));
+
+    // The update after the read needs two idle slots, so it still runs if at most one has come.
+    // The read's data takes under 32 core cycles to return, so the update started after polled - 32.
+    wr(A_IRQ_STATUS, 32'h20);
+    slots = idle_slots(polled - 32, vif.cyc + 8);
+    $display("%t clear sent, %0d idle slots since the read", $realtime, slots);
+    if (slots > 1) fail($sformatf("clear sent %0d idle slots after the read, the update may have ended", slots));
+    lkp_mode = 0;
+    wait_repair();
+    expect_drained(ahead, what);
+  endtask
+
+  task test_drained();
+    bit [31:0] patterns[6] = '{32'h20, 32'h3F, 32'h15, 32'h2A, 32'hFFFF_FFC0, 32'hFFFF_FFFF};
+    bit [79:0] key;
+    bit [79:0] first;
+    bit [79:0] second;
+    bit [79:0] late;
+    int q;
+    int full0;
+    int y;
+    int b[4];
+    hot.delete();
+    hot_pct = 0;
+    live_pct = 40;
+    bank_pct = 0;
+    start_up();
+    probe_bank();
+
+    // read-back with nothing set
+    $display("%t IRQ_ENABLE and IRQ_STATUS read-back", $realtime);
+    foreach (patterns[i]) begin
+      wr(A_IRQ_ENABLE, patterns[i]);
+      expect_register(A_IRQ_ENABLE, patterns[i] & 32'h3F, "IRQ_ENABLE read-back");
+    end
+    expect_irq(0, "every bit enabled, none set");
+    wr(A_IRQ_STATUS, 32'hFFFF_FFFF);
+    expect_register(A_IRQ_STATUS, 0, "IRQ_STATUS after start-up");
+
+    // a pass that stops at a second fence leaves the bit clear, the next one sets it
+    $display("%t drained by replay passes, enabled before the set", $realtime);
+    wr(A_IRQ_ENABLE, 32'h20);
+    q = pick_empty(0);
+    fence_bucket(q);
+    do full0 = pick_empty(0); while (full0 == q);
+    y = pick_empty(1);
+    fill_bucket(4'b0001, full0);
+    key = key_at(4'b0011, full0, y);
+    inject(2);
+    ins(key, 32'hE100_0000);
+    present(key);
+    rd_quiet(A_FENCE_EVENT0 + 4);
+    first = key_at(4'b0001, q);
+    second = key_at(4'b0001, q);
+    late = key_at(4'b0010, 0, y);
+    park_update(OP_INSERT, first, 32'hE100_0001);
+    park_update(OP_INSERT, second, 32'hE100_0002);
+    park_update(OP_DELETE, first, 0);
+    park_update(OP_INSERT, late, 32'hE100_0003);
+    shadow_put(second, 32'hE100_0002);
+    shadow_put(late, 32'hE100_0003);
+    gone.push_back(first);
+    expect_parked(4, "behind two fences");
+    expect_irq(0, "enabled, queue not drained");
+    repair_bucket(0, q);
+    expect_parked(1, "after the first pass");
+    expect_drained(0, "pass that leaves one update parked");
+    expect_irq(0, "pass that leaves one update parked");
+    repair_bucket(1, y);
+    expect_parked(0, "after the second pass");
+    expect_drained(1, "drained by a replay pass");
+    expect_irq(1, "enabled before the set");
+    audit();
+
+    // write-one-to-clear
+    wr(A_IRQ_STATUS, 32'h1F);
+    expect_drained(1, "clear of bits 0 to 4");
+    wr(A_IRQ_STATUS, 32'hFFFF_FFC0);
+    expect_drained(1, "clear of bits 6 to 31");
+    wr(A_IRQ_STATUS, 32'h20);
+    expect_drained(0, "clear of bit 5");
+    expect_irq(0, "after the clear");
+
+    // the last parked insert finds its four buckets full again after the repair
+    $display("%t drained by a replayed insert dropped as table full, enabled after the set", $realtime);
+    wr(A_IRQ_ENABLE, 0);
+    b[0] = pick_empty(0);
+    b[1] = pick_empty(1);
+    b[2] = pick_empty(2, parity(b[0]));
+    b[3] = pick_empty(3, parity(b[0]));
+    for (int i = 0; i < 15; i++) ins(key_at(4'hF, b[0], b[1], b[2], b[3]), 32'hE200_0000 + i);
+    key = key_at(4'hF, b[0], b[1], b[2], b[3]);
+    inject(2);
+    ins(key, 32'hE200_000F);
+    present(key);
+    rd_quiet(A_FENCE_EVENT0 + 12);
+    key = key_at(4'hF, b[0], b[1], b[2], b[3]);
+    park_update(OP_INSERT, key, 32'hE200_0010);
+    gone.push_back(key);
+    repair_bucket(3, b[3]);
+    expect_parked(0, "after the pass");
+    expect_drained(1, "drained by a replayed insert dropped as table full");
+    expect_irq(0, "set, not enabled");
+    audit();
+
+    // enable after the set, read-back with other bits set
+    wr(A_IRQ_STATUS, 32'hFFFF_FFC0);
+    expect_drained(1, "clear of bits 6 to 31");
+    wr(A_IRQ_STATUS, 32'h1F);
+    expect_register(A_IRQ_STATUS, 32'h20, "clear of bits 0 to 4");
+    wr(A_IRQ_ENABLE, 32'h1F);
+    expect_irq(0, "bits 0 to 4 enabled, bit 5 set");
+    wr(A_IRQ_ENABLE, 32'h20);
+    expect_register(A_IRQ_ENABLE, 32'h20, "IRQ_ENABLE read-back");
+    expect_irq(1, "enabled after the set");
+    wr(A_IRQ_ENABLE, 0);
+    expect_irq(0, "disabled again");
+    wr(A_IRQ_ENABLE, 32'h3F);
+    expect_irq(1, "every bit enabled");
+    wr(A_IRQ_STATUS, 32'h20);
+    expect_register(A_IRQ_STATUS, 0, "IRQ_STATUS after the clear");
+    expect_irq(0, "after the clear");
+
+    // clears next to the update that drains the queue
+    clear_near_drain(0);
+    clear_near_drain(1);
+
+    // register-port resets keep the bit and the enable
+    wr(A_IRQ_ENABLE, 32'h20);
+    expect_irq(1, "drained bit set and enabled");
+    for (int i = 0; i < 2; i++) begin
+      $display("%t register reset, then first access to %s", $realtime, i == 0 ? "IRQ_STATUS" : "IRQ_ENABLE");
+      fork
+        pulse_reset(0, 1, 32.0);
+        begin
+          wait (vif.reg_rst_n === 1'b0);
+          wait_reg(3);
+          $display("%t in the register reset: reg_irq %b", $realtime, vif.reg_irq);
+          if (vif.reg_irq !== 1'b0) fail("reg_irq high during the register reset");
+        end
+      join
+      if (i == 0) expect_drained(1, "first access after the register reset");
+      else expect_register(A_IRQ_ENABLE, 32'h20, "first access after the register reset");
+      expect_irq(1, "after the register reset");
+    end
+
+    // core reset of a full queue, with the bit set before it
+    $display("%t core reset of a full park queue", $realtime);
+    q = pick_empty(0);
+    fence_bucket(q);
+    for (int i = 0; i < 128; i++)
+      park_update(i % 5 == 4 ? OP_DELETE : OP_INSERT, key_at(4'b0001, q), 32'hE500_0000 + i, i % 16 == 15);
+    expect_parked(128, "queue full");
+    expect_drained(1, "before the core reset");
+    pulse_reset(1, 0, 40.0);
+    expect_drained(0, "first access after the core reset of a full queue");
+    expect_register(A_IRQ_ENABLE, 0, "IRQ_ENABLE after the core reset");
+    expect_parked(0, "after the core reset");
+    wait_init();
+    wr(A_IRQ_ENABLE, 32'h20);
+    expect_irq(0, "enabled after the core reset");
+    wait_core(500);
+    expect_drained(0, "core reset of a full queue");
+
+    // core reset of a part-full queue
+    $display("%t core reset of a part-full park queue", $realtime);
+    q = pick_empty(0);
+    fence_bucket(q);
+    for (int i = 0; i < 5; i++) park_update(i % 2 ? OP_DELETE : OP_INSERT, key_at(4'b0001, q), 32'hE600_0000 + i);
+    expect_parked(5, "part-full queue");
+    expect_irq(0, "enabled, queue not drained");
+    pulse_reset(1, 0, 40.0);
+    wr(A_IRQ_ENABLE, 32'h20);
+    $display("%t IRQ_ENABLE written in the first access after the core reset", $realtime);
+    expect_register(A_IRQ_ENABLE, 32'h20, "IRQ_ENABLE after the core reset");
+    expect_drained(0, "core reset of a part-full queue");
+    expect_irq(0, "enabled after the core reset");
+    wait_init();
+    wait_core(500);
+    expect_drained(0, "after table initialization");
+
+    // drained again after the core reset, by a delete that finds no entry
+    $display("%t drained by a replayed delete after the core reset", $realtime);
+    q = pick_empty(0);
+    fence_bucket(q);
+    park_update(OP_DELETE, key_at(4'b0001, q), 0);
+    expect_irq(0, "enabled, queue not drained");
+    repair_bucket(0, q);
+    expect_drained(1, "drained by a replayed delete that found no entry");
+    expect_irq(1, "enabled before the set");
+    wr(A_IRQ_STATUS, 32'h20);
+    expect_drained(0, "clear of bit 5");
+    expect_irq(0, "after the clear");
+    audit();
+  endtask
+
   // Check the result of this cycle and present the next key.
   function void core_cycle();
     bit expect_result;
@@ -2531,9 +2821,7 @@
       fail($sformatf("reg_irq %b during the register reset", vif.reg_irq));
   endfunction
 
-  // Run one test and report
-  task run(string test);
-    $display("%t test %s, core period %0.3f ns", $realtime, test, vif.period_ns);
+  task select(string test);
     case (test)
       "workload": test_workload();
       "registers": test_registers();
@@ -2548,8 +2836,22 @@
       "reset_both": test_reset_both();
       "mixed": test_mixed();
       "code": code_sweep();
+      "drained": test_drained();
       default: fail({"unknown test ", test});
     endcase
+  endtask
+
+  // Run one test, and the one that +then names after it, and report
+  task run(string test);
+    string then;
+    $display("%t test %s, core period %0.3f ns", $realtime, test, vif.period_ns);
+    select(test);
+    if ($value$plusargs("then=%s", then)) begin
+      lkp_mode = 0;
+      drain();
+      $display("%t test %s", $realtime, then);
+      select(then);
+    end
     lkp_mode = 0;
     drain();
     if (model.note != "") $display("%t note: %s", $realtime, model.note);
--- a/tb/emt_model.sv
+++ b/tb/emt_model.sv
@@ -56,6 +56,7 @@
   localparam int IRQ_FULL = 2;
   localparam int IRQ_REPAIR = 3;
   localparam int IRQ_CORRECTED = 4;
+  localparam int IRQ_DRAINED = 5;
 
   // entry status after decode
   localparam byte ST_CLEAN = 0;
@@ -331,9 +332,9 @@
     bit [79:0] staged;
     bit [31:0] result_reg;
     bit [31:0] sweep_interval;
-    bit [4:0] irq_enable;
-    bit [4:0] irq_status;
-    bit [4:0] irq_maybe;
+    bit [5:0] irq_enable;
+    bit [5:0] irq_status;
+    bit [5:0] irq_maybe;
     int corrected_count;
     bit corrected_loose;
     int age_count;
@@ -350,6 +351,7 @@
     park_t park[$];
     longint park_seq;
     bit park_loose;
+    bit drain_pass;
     bit busy_loose;
 
     // pending update whose parking the slice may choose
@@ -395,6 +397,7 @@
       park.delete();
       park_seq = 0;
       park_loose = 0;
+      drain_pass = 0;
       busy_loose = 0;
       pending_valid = 0;
     endfunction
@@ -738,6 +741,8 @@
 
     // Replay the park queue from its head after a repair.
     function void replay();
+      bit parked = park.size() > 0;
+      drain_pass = 0;
       while (park.size() > 0) begin
         park_t p = park[0];
         bit fenced;
@@ -761,6 +766,17 @@
           irq_status[IRQ_FULL] = 0;
         end
       end
+
+      // The update that empties the queue sets the drained bit, whatever its outcome
+      if (parked && park.size() == 0) begin
+        irq_status[IRQ_DRAINED] = 1;
+        drain_pass = 1;
+      end
+    endfunction
+
+    // The pass that drained the queue may still run, so the drained bit is not yet known.
+    function bit drain_loose();
+      return park_loose && drain_pass;
     endfunction
 
     // Apply a command or register write; returns 1 when resolve() must follow.
@@ -770,8 +786,12 @@
         A_KEY1: staged[63:32] = data;
         A_KEY2: staged[79:64] = data[15:0];
         A_RESULT: result_reg = data;
-        A_IRQ_STATUS: irq_status = irq_status & ~data[4:0];
-        A_IRQ_ENABLE: irq_enable = data[4:0];
+        A_IRQ_STATUS: begin
+          // A clear that may run ahead of the draining update leaves the bit either way
+          if (drain_loose() && data[IRQ_DRAINED]) irq_maybe[IRQ_DRAINED] = 1;
+          irq_status = irq_status & ~data[5:0];
+        end
+        A_IRQ_ENABLE: irq_enable = data[5:0];
         A_SWEEP_INTERVAL: sweep_interval = data;
         A_COMMAND: return command(data, issued);
         default: ;
@@ -856,12 +876,13 @@
         end
         A_LOCATE_DATA: value = locate_data;
         A_IRQ_STATUS: begin
-          value = {27'b0, irq_status};
-          care = ~{27'b0, irq_maybe};
+          value = {26'b0, irq_status};
+          care = ~{26'b0, irq_maybe};
           if (corrected_loose) care[IRQ_CORRECTED] = 0;
           if (fence_loose) care[IRQ_FENCE] = 0;
+          if (drain_loose()) care[IRQ_DRAINED] = 0;
         end
-        A_IRQ_ENABLE: value = {27'b0, irq_enable};
+        A_IRQ_ENABLE: value = {26'b0, irq_enable};
         A_SWEEP_INTERVAL: value = sweep_interval;
         A_CORRECTED_COUNT: begin
           value = saturate(corrected_count);
@@ -890,8 +911,12 @@
     function void after_read(bit [11:0] addr, bit [31:0] value);
       case (addr)
         A_IRQ_STATUS: begin
-          irq_status = (irq_status & ~irq_maybe) | (value[4:0] & irq_maybe);
-          irq_maybe = 0;
+          bit [5:0] adopt = irq_maybe;
+
+          // keep the drained bit free until the pass has ended
+          if (drain_loose()) adopt[IRQ_DRAINED] = 0;
+          irq_status = (irq_status & ~adopt) | (value[5:0] & adopt);
+          irq_maybe = irq_maybe & ~adopt;
           if (corrected_loose) irq_status[IRQ_CORRECTED] = value[IRQ_CORRECTED];
           if (fence_loose) irq_status[IRQ_FENCE] = value[IRQ_FENCE];
         end
--- a/design.json
+++ b/design.json
@@ -75,7 +75,7 @@
    "+test=registers",
    "+test=fence",
    "+test=repair",
-   "+test=park",
+   "+test=park +then=drained",
    "+test=aging",
    "+test=fifo",
    "+test=reset_core",
