// Exact-match slice test environment
`timescale 1ns / 1ps

import emt_model_pkg::*;

class emt_env;
  localparam real REG_PERIOD = 4.0;
  localparam real REG_PHASE = 1.337;
  localparam int LATENCY = 11;
  localparam real FAR = 1.0e9;

  virtual emt_if vif;
  emt_model model;
  int errors = 0;
  int checked = 0;
  int hits_seen = 0;
  int fences_seen = 0;
  bit monitor_on = 0;

  // reset bookkeeping
  bit core_in_reset = 1;
  bit reg_in_reset = 1;
  longint core_first_ok = 64'h3fff_ffff_ffff_ffff;
  longint init_start = 0;
  real core_leave_time = FAR;
  real reg_fall_time = FAR;
  real reg_leave_time = FAR;
  real ack_ok_time = FAR;
  real ack_grace_until = 0.0;
  real core_kill_time = -1.0;
  bit reg_abort = 0;
  real last_ack_time = 0.0;
  longint res_count = 0;

  function new(virtual emt_if bus);
    vif = bus;
    model = new();
  endfunction

  function void fail(string message);
    errors++;
    $display("%t ERROR %s", $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL (too many errors)");
      $finish;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Lookup source

  typedef struct {
    longint cyc;
    bit [79:0] key;
  } lookup_t;

  typedef struct {
    longint cyc;
    bit [79:0] key;
    bit hit;
    bit fence_hit;
    bit [31:0] data;
  } seen_t;

  // modes: 0 off, 1 sustained with one idle slot in 128, 2 random, 3 every cycle, 4 every other cycle
  int lkp_mode = 0;
  int lkp_idle_pct = 50;
  int hot_pct = 0;
  int live_pct = 40;
  int bank_pct = 10;
  bit [79:0] hot[$];
  bit [79:0] forced[$];
  bit [79:0] bank_keys[$];
  lookup_t pending[$];
  bit watch[bit [79:0]];
  seen_t watched[$];
  longint presented = 0;
  longint results = 0;

  // software shadow store
  bit [31:0] shadow[bit [79:0]];
  bit [79:0] live[$];

  function bit [79:0] random_key();
    return {16'($urandom), $urandom, $urandom};
  endfunction

  function bit [79:0] pick_key();
    int r = $urandom_range(99);
    if (r < hot_pct && hot.size() > 0) return hot[$urandom_range(hot.size() - 1)];
    r -= hot_pct;
    if (r < live_pct && live.size() > 0) return live[$urandom_range(live.size() - 1)];
    r -= live_pct;
    if (r < bank_pct && bank_keys.size() > 0) return bank_keys[$urandom_range(bank_keys.size() - 1)];
    return random_key();
  endfunction

  function bit lookup_slot();
    case (lkp_mode)
      1: return (vif.cyc % 128) != 127;
      2: return $urandom_range(99) >= lkp_idle_pct;
      3: return 1;
      4: return vif.cyc % 2 == 1;
      default: return 0;
    endcase
  endfunction

  

  // ---------------------------------------------------------------------------
  // Register port driver

  

  // One transfer; returns with acked low when a register reset aborts it.
  task reg_access(input bit write, input bit [11:0] addr, input bit [31:0] data,
                            output bit [31:0] rdata, output int cycles, output bit acked,
                            input int limit = 4000);
    real step;
    @(negedge vif.reg_clk);
    vif.reg_req = 1;
    vif.reg_write = write;
    vif.reg_addr = addr;
    vif.reg_wdata = data;
    cycles = 0;
    acked = 0;
    rdata = 0;
    step = REG_PERIOD / 2.0 - 0.1;
    while (1) begin
      #(step);
      step = REG_PERIOD;
      cycles++;
      if (vif.reg_ack === 1'b1) begin
        acked = 1;
        rdata = vif.reg_rdata;
        last_ack_time = $realtime;
        break;
      end
      if (reg_abort) break;
      if (cycles >= limit) begin
        fail($sformatf("no reg_ack for %s of %03h after %0d cycles", write ? "write" : "read", addr, cycles));
        break;
      end
    end
    @(negedge vif.reg_clk);
    vif.reg_req = 0;
    vif.reg_write = 0;
    vif.reg_addr = 0;
    vif.reg_wdata = 0;
  endtask

  function bit staging(bit [11:0] addr);
    return addr == A_KEY0 || addr == A_KEY1 || addr == A_KEY2;
  endfunction

  // Write a register and apply it to the model.
  task wr(bit [11:0] addr, bit [31:0] data);
    bit [31:0] rdata;
    int cycles;
    bit acked;
    longint issued = vif.cyc;
    reg_access(1, addr, data, rdata, cycles, acked);
    if (!acked) return;
    if (staging(addr) && cycles != 3) fail($sformatf("staging write acknowledged after %0d cycles", cycles));
    if (model.write(addr, data, issued)) begin
      bit [31:0] last;
      rd(A_LAST, last);
    end
  endtask

  bit init_loose_force = 0;

  // Read a register and check it against the model.
  task rd(bit [11:0] addr, output bit [31:0] value);
    bit [31:0] expected;
    bit [31:0] care;
    int cycles;
    bit acked;
    bit done;
    bit loose;
    longint issued = vif.cyc;
    reg_access(0, addr, 0, value, cycles, acked);
    if (!acked) return;
    model.settle_commands(issued, vif.cyc - 1);
    if (addr == A_LAST && model.pending_valid) model.resolve(int'(value[3:0]));
    done = vif.cyc >= init_start + 256;
    loose = init_loose_force || !(vif.cyc < init_start + 256 || issued > init_start + 320);
    model.expect_read(addr, done, loose, expected, care);
    if (addr == A_LAST) begin
      if (!model.last_allowed(value))
        fail($sformatf("LAST %0d, allowed mask %04h", value, model.last_ok));
    end else if (((value ^ expected) & care) != 0)
      fail($sformatf("read %03h: %08h, expected %08h (mask %08h)", addr, value, expected, care));
    model.after_read(addr, value);
  endtask

  task rd_quiet(bit [11:0] addr);
    bit [31:0] value;
    rd(addr, value);
  endtask

  task wait_core(int n);
    repeat (n) @(negedge vif.core_clk);
  endtask

  task wait_reg(int n);
    repeat (n) @(negedge vif.reg_clk);
  endtask

  // Wait until the lookups presented so far have been checked.
  task drain();
    wait_core(LATENCY + 3);
    while (forced.size() > 0) wait_core(1);
    wait_core(LATENCY + 3);
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  function bit safe_time(real t);
    real core_phase = t - vif.core_rise_time;
    real reg_from = t - REG_PHASE;
    real reg_phase = reg_from - $floor(reg_from / (REG_PERIOD / 2.0)) * (REG_PERIOD / 2.0);
    while (core_phase >= vif.period_ns) core_phase -= vif.period_ns;
    return core_phase > 0.08 && core_phase < vif.period_ns - 0.08 && reg_phase > 0.15
           && reg_phase < REG_PERIOD / 2.0 - 0.15;
  endfunction

  task wait_safe();
    do @(negedge vif.core_clk); while (!safe_time($realtime));
    #0.02;
  endtask

  function void core_assert_books();
    core_in_reset = 1;
    core_kill_time = $realtime;
    ack_ok_time = FAR;
    if (ack_grace_until < $realtime + 3.0 * REG_PERIOD) ack_grace_until = $realtime + 3.0 * REG_PERIOD;
    model.reset_core(vif.cyc);
    shadow.delete();
    live.delete();
    bank_keys.delete();
  endfunction

  function void reg_assert_books();
    reg_fall_time = $realtime;
    reg_in_reset = 1;
    reg_abort = 1;
    ack_ok_time = FAR;
    if (ack_grace_until < $realtime + 2.0 * REG_PERIOD) ack_grace_until = $realtime + 2.0 * REG_PERIOD;
    model.reset_reg();
  endfunction

  function void core_release_books();
    core_in_reset = 0;
    core_first_ok = vif.cyc + 2;
    init_start = vif.cyc + 3;
    core_leave_time = vif.core_rise_time + 3.0 * vif.period_ns;
    model.reset_core(vif.cyc + 2);
  endfunction

  function void reg_release_books();
    reg_in_reset = 0;
    reg_abort = 0;
    reg_leave_time = vif.reg_rise_time + 3.0 * REG_PERIOD;
  endfunction

  function void ack_books();
    if (!core_in_reset && !reg_in_reset) begin
      ack_ok_time = (core_leave_time > reg_leave_time ? core_leave_time : reg_leave_time)
                    + 4.0 * REG_PERIOD - 0.2;
    end
  endfunction

  // Pulse either or both resets; both edges are kept away from clock edges.
  task pulse_reset(bit core, bit regs, real hold = 40.0);
    real delay = -1.0;
    while (delay < 0.0) begin
      @(negedge vif.core_clk);
      for (int i = 0; i < 8; i++)
        if (delay < 0.0 && safe_time($realtime + 0.02 + 0.05 * i)
            && safe_time($realtime + 0.02 + 0.05 * i + hold)) delay = 0.02 + 0.05 * i;
    end
    #(delay);
    if (core) begin
      vif.core_rst_n = 0;
      core_assert_books();
    end
    if (regs) begin
      vif.reg_rst_n = 0;
      reg_assert_books();
    end
    hold_reset(hold);
    if (core) begin
      vif.core_rst_n = 1;
      core_release_books();
    end
    if (regs) begin
      vif.reg_rst_n = 1;
      reg_release_books();
    end
    ack_books();
  endtask

  // Start checking once the first reset has acted, because the slice starts from any state.
  task hold_reset(real hold);
    if (monitor_on) #(hold);
    else begin
      #12.0;
      monitor_on = 1;
      #(hold - 12.0);
    end
  endtask

  // Assert now and release after hold at the next safe point.
  task reset_now(bit core, bit regs, real hold = 34.0);
    if (core) begin
      vif.core_rst_n = 0;
      core_assert_books();
    end
    if (regs) begin
      vif.reg_rst_n = 0;
      reg_assert_books();
    end
    hold_reset(hold);
    wait_safe();
    if (core) begin
      vif.core_rst_n = 1;
      core_release_books();
    end
    if (regs) begin
      vif.reg_rst_n = 1;
      reg_release_books();
    end
    ack_books();
  endtask

  task wait_init();
    bit [31:0] status;
    int tries = 0;
    wait_core(260);
    do begin
      rd(A_STATUS, status);
      tries++;
      if (tries > 50) begin
        fail("table initialization never ends");
        break;
      end
    end while (!status[0]);
  endtask

  task start_up();
    pulse_reset(1, 1, 40.0);
    wait_init();
  endtask

  // ---------------------------------------------------------------------------
  // Software operations

  task stage(bit [79:0] key);
    if (model.staged[31:0] != key[31:0]) wr(A_KEY0, key[31:0]);
    if (model.staged[63:32] != key[63:32]) wr(A_KEY1, key[63:32]);
    if (model.staged[79:64] != key[79:64]) wr(A_KEY2, {16'b0, key[79:64]});
  endtask

  task set_result(bit [31:0] result);
    if (model.result_reg != result) wr(A_RESULT, result);
  endtask

  function void shadow_put(bit [79:0] key, bit [31:0] result);
    if (!shadow.exists(key)) live.push_back(key);
    shadow[key] = result;
  endfunction

  function void shadow_drop(bit [79:0] key);
    if (!shadow.exists(key)) return;
    shadow.delete(key);
    foreach (live[i])
      if (live[i] == key) begin
        live.delete(i);
        break;
      end
  endfunction

  // Insert and return LAST; check says whether to read it.
  task insert(bit [79:0] key, bit [31:0] result, output int last, input bit check = 1);
    bit [31:0] value;
    stage(key);
    set_result(result);
    wr(A_COMMAND, OP_INSERT);
    last = -1;
    if (check) begin
      rd(A_LAST, value);
      last = int'(value[3:0]);
    end
    if (last == L_DONE || last == L_PARKED || last < 0) shadow_put(key, result);
  endtask

  task ins(bit [79:0] key, bit [31:0] result);
    int last;
    insert(key, result, last);
  endtask

  task del(bit [79:0] key, input bit check = 1);
    bit [31:0] value;
    stage(key);
    wr(A_COMMAND, OP_DELETE);
    if (check) rd(A_LAST, value);
    shadow_drop(key);
  endtask

  task locate(bit [79:0] key, output bit [31:0] where);
    bit [31:0] value;
    stage(key);
    wr(A_COMMAND, OP_LOCATE);
    rd(A_LAST, value);
    rd(A_LOCATE_RESULT, where);
    rd(A_LOCATE_DATA, value);
  endtask

  task loc(bit [79:0] key);
    bit [31:0] where;
    locate(key, where);
  endtask

  task command(bit [31:0] data);
    bit [31:0] value;
    wr(A_COMMAND, data);
    rd(A_LAST, value);
  endtask

  task bank_write(int index, bit [79:0] key, bit [31:0] result, int way, int bucket);
    stage(key);
    set_result(result);
    command({14'(index), 8'(bucket), 2'(way), 4'(OP_BANK_WRITE)});
  endtask

  task bank_clear(int index);
    command({14'(index), 10'b0, 4'(OP_BANK_CLEAR)});
  endtask

  task inject(int bits);
    command({12'b0, 2'(bits), 14'b0, 4'(OP_INJECT)});
  endtask

  task present(bit [79:0] key, int times = 1);
    repeat (times) forced.push_back(key);
    drain();
  endtask

  // Find the number of bank entries from the BANK_WRITE answers.
  task probe_bank();
    bit [31:0] last;
    int cycles;
    bit acked;
    int index = BANK_MAX - 1;
    model.bank_entries = 0;
    while (index >= 0 && model.bank_entries == 0) begin
      raw_write(A_COMMAND, {14'(index), 10'b0, 4'(OP_BANK_WRITE)}, acked);
      reg_access(0, A_LAST, 0, last, cycles, acked);
      if (last[3:0] == L_DONE) model.bank_entries = index + 1;
      else if (last[3:0] != L_BAD) fail($sformatf("BANK_WRITE %0d gave LAST %0d", index, last));
      index--;
    end
    model.last_ok = 16'(1) << L_DONE;
    if (model.bank_entries < 8 || model.bank_entries > 16)
      fail($sformatf("%0d bank entries", model.bank_entries));
    $display("%t bank has %0d entries", $realtime, model.bank_entries);
    bank_clear(model.bank_entries - 1);
    rd_quiet(A_BANK_VALID);
  endtask

  function bit [79:0] key_at(bit [3:0] mask, int b0, int b1 = 0, int b2 = 0, int b3 = 0);
    bit [7:0] target[4];
    bit [79:0] key;
    target[0] = 8'(b0);
    target[1] = 8'(b1);
    target[2] = 8'(b2);
    target[3] = 8'(b3);
    for (int tries = 0; tries < 8; tries++)
      if (solve_key(random_key(), mask, target, key)) return key;
    fail($sformatf("no key for buckets %02h %02h %02h %02h", b0, b1, b2, b3));
    return random_key();
  endfunction

  // Key near base whose buckets match b0 and b1 in the ways of mask
  function bit [79:0] key_near(bit [79:0] base, bit [3:0] mask, int b0, int b1 = 0);
    bit [7:0] target[4];
    bit [79:0] key;
    target[0] = 8'(b0);
    target[1] = 8'(b1);
    target[2] = 0;
    target[3] = 0;
    for (int tries = 0; tries < 8; tries++) begin
      base[31:0] = $urandom;
      if (solve_key(base, mask, target, key) && !shadow.exists(key)) return key;
    end
    fail($sformatf("no key for buckets %02h %02h", b0, b1));
    return random_key();
  endfunction

  function int parity(int b);
    return ^(8'(b));
  endfunction

  function int bucket_with_parity(int p, int avoid = -1);
    int b;
    do b = $urandom_range(255); while (parity(b) != p || b == avoid);
    return b;
  endfunction

  // Repair by the documented procedure; extra keys go into the bank as well.
  bit [79:0] extra[$];
  bit [79:0] plan[$];
  bit plan_only = 0;

  task repair_bucket(int way, int bucket, bit settle = 1);
    bit [79:0] keys[$];
    bit [31:0] where;
    bit [31:0] valid;
    int index = 0;
    rd_quiet(A_FENCE_EVENT0 + 12'(4 * way));
    if (plan_only) keys = plan;
    else foreach (shadow[k]) if (bucket_of(way, k) == 8'(bucket)) keys.push_back(k);
    foreach (keys[i]) begin
      locate(keys[i], where);
      if (where[0]) keys[i] = '1;
    end
    foreach (extra[i]) keys.push_back(extra[i]);
    extra.delete();
    plan_only = 0;
    rd(A_BANK_VALID, valid);
    foreach (keys[i]) begin
      if (keys[i] == '1) continue;
      while (index < model.bank_entries && valid[index]) index++;
      if (index >= model.bank_entries) begin
        fail("bank full during repair");
        break;
      end
      bank_write(index, keys[i], shadow.exists(keys[i]) ? shadow[keys[i]] : 32'hB000_0000 | 32'(i), way,
                 bucket);
      index++;
    end
    command({18'b0, 8'(bucket), 2'(way), 4'(OP_REPAIR)});
    if (settle) wait_repair();
  endtask

  // Wait for the repair and the replays behind it, then settle the versions.
  task wait_repair();
    bit [31:0] status;
    int tries = 0;
    init_loose_force = 0;
    do begin
      wait_reg(4);
      rd(A_STATUS, status);
      tries++;
    end while ((status[1] || status[15:8] != 8'(model.park.size())) && tries < 400);
    if (tries >= 400) fail($sformatf("repair or replay never ends, STATUS %08h", status));
    wait_core(700);
    model.settle_all(vif.cyc);
    model.busy_loose = 0;
    model.park_loose = 0;
    rd_quiet(A_STATUS);
    rd_quiet(A_REPAIR_RESULT);
    rd_quiet(A_BANK_VALID);
    rd_quiet(A_IRQ_STATUS);
  endtask

  task check_irq();
    wait_reg(6);
    if (vif.reg_irq !== model.irq_expected())
      fail($sformatf("reg_irq %b, expected %b (status %06b enable %06b)", vif.reg_irq, model.irq_expected(),
                     model.irq_status, model.irq_enable));
  endtask

  // Check LOCATE of every shadow key and of the given absent keys.
  bit [79:0] gone[$];

  task audit();
    foreach (shadow[k]) loc(k);
    foreach (gone[i]) loc(gone[i]);
    gone.delete();
  endtask

  // ---------------------------------------------------------------------------
  // Sustained workload


  task test_workload();
    int frames = 160;
    longint first;
    longint count;
    real mpps;
    bit [79:0] key;
    int bank_next = 4;
    void'($value$plusargs("frames=%d", frames));
    start_up();
    probe_bank();

    // preload keys and bank entries
    $display("%t preload", $realtime);
    for (int i = 0; i < 64; i++) ins(random_key(), $urandom);
    for (int i = 0; i < 4; i++) begin
      key = random_key();
      bank_write(i, key, $urandom, 0, bucket_of(0, key));
      bank_keys.push_back(key);
    end

    // sustained lookups with updates in the idle slots
    live_pct = 45;
    bank_pct = 10;
    lkp_mode = 1;
    while (vif.cyc % 128 != 0) @(negedge vif.core_clk);
    wait_core(128);
    first = res_count;
    $display("%t sustained phase, %0d frames of 128 cycles", $realtime, frames);
    fork
      begin
        wait_core(frames * 128);
        count = res_count - first;
      end
      begin
        int r;
        while (vif.cyc < first + frames * 128 - 1200) begin
          r = $urandom_range(99);
          if (r < 50 || live.size() < 16) ins(random_key(), $urandom);
          else if (r < 78) del(live[$urandom_range(live.size() - 1)]);
          else if (r < 88) ins(live[$urandom_range(live.size() - 1)], $urandom);
          else if (r < 94) loc($urandom_range(1) ? live[$urandom_range(live.size() - 1)] : random_key());
          else if (bank_next < model.bank_entries) begin
            key = random_key();
            bank_write(bank_next, key, $urandom, 1, bucket_of(1, key));
            bank_keys.push_back(key);
            bank_next++;
          end else begin
            bank_clear($urandom_range(model.bank_entries - 1));
          end
        end
        $display("%t updates done, %0d keys live", $realtime, live.size());
      end
    join
    mpps = real'(count) / (real'(frames * 128) * vif.period_ns / 1000.0);
    $display("%t %0d results in %0d cycles", $realtime, count, frames * 128);
    $display("FIGURE lookup_mpps %0.1f", mpps);
    if (count != longint'(frames) * 127) fail($sformatf("%0d results, expected %0d", count, frames * 127));
    lkp_mode = 0;
    drain();
    for (int i = 0; i < 8; i++) loc(live[$urandom_range(live.size() - 1)]);
    rd_quiet(A_CORRECTED_COUNT);
    rd_quiet(A_BANK_VALID);
  endtask

  // ---------------------------------------------------------------------------
  // Register map, commands and initialization

  task test_registers();
    bit [31:0] value;
    int cycles;
    bit acked;
    bit [79:0] key;
    bit [79:0] keys[$];
    int last;
    bit [11:0] unused[6] = '{12'h04C, 12'h064, 12'h070, 12'h100, 12'h800, 12'hFFC};
    bit [11:0] readonly[10] = '{A_ID, A_STATUS, A_LAST, A_LOCATE_RESULT, A_LOCATE_DATA, A_CORRECTED_COUNT,
                                A_AGE_COUNT, A_REPAIR_RESULT, A_FENCE_EVENT0, A_BANK_VALID};

    // lookups while the table initializes
    pulse_reset(1, 1, 40.0);
    lkp_mode = 3;
    live_pct = 0;
    bank_pct = 0;
    while ($realtime < ack_ok_time) @(negedge vif.reg_clk);
    rd(A_STATUS, value);
    if (value[0]) fail("STATUS bit 0 set at once after reset");
    rd_quiet(A_ID);
    lkp_mode = 2;
    wait_init();
    $display("%t initialization done", $realtime);

    // identification and unused addresses
    foreach (unused[i]) rd_quiet(unused[i]);
    foreach (unused[i]) wr(unused[i], 32'hFFFF_FFFF);
    foreach (unused[i]) rd_quiet(unused[i]);

    // read-write registers
    wr(A_RESULT, 32'hA5A5_5A5A);
    rd_quiet(A_RESULT);
    wr(A_IRQ_ENABLE, 32'h15);
    rd_quiet(A_IRQ_ENABLE);
    wr(A_IRQ_ENABLE, 32'h0A);
    rd_quiet(A_IRQ_ENABLE);
    wr(A_SWEEP_INTERVAL, 32'h0001_2345);
    rd_quiet(A_SWEEP_INTERVAL);
    wr(A_SWEEP_INTERVAL, 0);
    rd_quiet(A_SWEEP_INTERVAL);
    wr(A_KEY0, 32'h1234_5678);
    wr(A_KEY1, 32'h9ABC_DEF0);
    wr(A_KEY2, 32'hFFFF_4321);
    rd_quiet(A_KEY0);
    rd_quiet(A_KEY1);
    rd_quiet(A_KEY2);
    rd_quiet(A_COMMAND);

    // writes to read-only registers
    foreach (readonly[i]) wr(readonly[i], 32'hFFFF_FFFF);
    foreach (readonly[i]) rd_quiet(readonly[i]);

    // bad commands and counts
    command(0);
    for (int op = 8; op < 16; op++) command(op);
    inject(0);
    inject(3);
    probe_bank();
    for (int i = 0; i < model.bank_entries; i++) begin
      key = random_key();
      bank_write(i, key, $urandom, i % 4, $urandom_range(255));
      bank_keys.push_back(key);
    end
    rd_quiet(A_BANK_VALID);
    bank_write(model.bank_entries, random_key(), 1, 0, 0);
    bank_pct = 30;
    present(bank_keys[0], 2);
    for (int i = 0; i < model.bank_entries; i += 2) bank_clear(i);
    rd_quiet(A_BANK_VALID);
    present(bank_keys[0], 2);

    // insert, replace, delete and locate
    live_pct = 40;
    for (int i = 0; i < 12; i++) begin
      key = random_key();
      keys.push_back(key);
      ins(key, $urandom);
    end
    ins(keys[3], 32'h0BAD_CAFE);
    del(keys[5]);
    del(keys[5]);
    loc(keys[5]);
    loc(keys[3]);
    loc(random_key());
    foreach (keys[i]) present(keys[i]);

    // fill one bucket of each way, then table full
    begin
      int b0 = $urandom_range(255);
      int b1 = $urandom_range(255);
      int b2 = bucket_with_parity(parity(b0));
      int b3 = bucket_with_parity(parity(b0));
      wr(A_IRQ_ENABLE, 32'h04);
      for (int i = 0; i < 16; i++) ins(key_at(4'hF, b0, b1, b2, b3), 32'h100 + i);
      check_irq();
      insert(key_at(4'hF, b0, b1, b2, b3), 32'h200, last);
      if (last != L_FULL) fail("insert into four full buckets not refused");
      check_irq();
      rd_quiet(A_IRQ_STATUS);
      wr(A_IRQ_STATUS, 32'h04);
      check_irq();
      audit();
    end

    // read with the FIFO empty
    wait_reg(20);
    reg_access(0, A_ID, 0, value, cycles, acked);
    $display("%t read with the FIFO empty acknowledged after %0d cycles", $realtime, cycles);
    if (cycles > 12) fail("read with the FIFO empty is slow");
    if (value != ID_VALUE) fail("ID wrong");
    lkp_mode = 0;

    // hit bits of entry writes and of LOCATE, bucket by bucket
    age_by_halves();

    // hit bits of LOCATE in every way
    age_every_way();
  endtask

  // Cycles from the return of the write that starts the sweeper to the call of the write that
  // stops it after 256 visits. A visit comes one cycle after the interval has run down, and a
  // write takes effect about 16 cycles after its call, so the stop lands half a period after
  // the last visit.
  function int pass_cycles(int interval);
    return 256 * (interval + 1) + (interval + 1) / 2 - 16;
  endfunction

  // Run the stopped sweeper for exactly one pass.
  task sweep_pass(int interval);
    wr(A_SWEEP_INTERVAL, interval);
    wait_core(pass_cycles(interval));
    wr(A_SWEEP_INTERVAL, 0);
    wait_core(64);
  endtask

  // Run a pass with lookups in every other cycle that hit way 0 in bank (visited bank XOR mask),
  // so that the hit bit write of each visit shares its clock edge with a lookup's hit bit set in
  // another bank. The visited index is taken from the time since the start, to half a visit.
  task sweep_pass_beside(int interval, int mask, bit [79:0] bank_hot[16]);
    longint start;
    int visit;
    wr(A_SWEEP_INTERVAL, interval);
    start = vif.cyc;
    hot_pct = 100;
    lkp_mode = 4;
    for (int t = 0; t < pass_cycles(interval); t++) begin
      visit = int'((vif.cyc - start + (interval + 1) / 2) / (interval + 1)) - 1;
      if (visit < 0) visit = 0;
      if (visit > 255) visit = 255;
      hot = '{bank_hot[(visit / 16) ^ mask]};
      wait_core(1);
    end
    lkp_mode = 0;
    hot_pct = 0;
    hot.delete();
    wr(A_SWEEP_INTERVAL, 0);
    drain();
    wait_core(64);
  endtask

  // Run one whole pass that the model predicts.
  task age_pass(int interval);
    model.begin_pass(vif.cyc);
    sweep_pass(interval);
    model.end_pass(vif.cyc);
  endtask

  // Store entries in one bucket of every way, with the buckets of the lower ways full, and sweep
  // once to clear the hit bits of the writes. Then look one entry of each bucket up and LOCATE
  // the others. The next pass must age exactly the located entries, because only a lookup's hit
  // sets a hit bit.
  task age_every_way();
    int interval = 32;
    int spot[4];
    bit [79:0] keys[$];
    bit [79:0] kept[$];
    bit [79:0] located[$];
    start_up();
    live_pct = 0;
    bank_pct = 0;
    hot_pct = 0;
    $display("%t located entries in every way", $realtime);

    // four bucket indices, the last two with the parity of the first
    spot[0] = $urandom_range(255);
    do spot[1] = $urandom_range(255); while (spot[1] == spot[0]);
    do spot[2] = bucket_with_parity(parity(spot[0])); while (spot[2] inside {spot[0], spot[1]});
    do spot[3] = bucket_with_parity(parity(spot[0])); while (spot[3] inside {spot[0], spot[1], spot[2]});

    // fill the buckets of ways 0 to 2, then two entries in way 3
    for (int w = 0; w < WAYS; w++)
      for (int s = 0; s < (w < 3 ? SLOTS : 2); s++) begin
        bit [79:0] key = key_below(w, spot[w], spot[0], spot[1], spot[2]);
        ins(key, 32'h8A00_0000 | 32'(16 * w + s));
        if (model.now_view().find(w, spot[w], key) != s)
          fail($sformatf("key %020h not in slot %0d of way %0d", key, s, w));
        keys.push_back(key);
        if (s == 1) kept.push_back(key);
        else located.push_back(key);
      end

    // the writes set every hit bit, so the first pass ages nothing
    age_pass(interval);
    rd_quiet(A_AGE_COUNT);
    rd_quiet(A_AGE_LAST);

    // hit one entry of each bucket, locate the others
    foreach (kept[i]) forced.push_back(kept[i]);
    drain();
    foreach (located[i]) loc(located[i]);

    // the second pass ages the located entries alone
    age_pass(interval);
    rd_quiet(A_AGE_COUNT);
    rd_quiet(A_AGE_LAST);
    foreach (located[i]) begin
      shadow_drop(located[i]);
      gone.push_back(located[i]);
    end
    foreach (keys[i]) forced.push_back(keys[i]);
    drain();
    audit();
    $display("%t located entries in every way checked", $realtime);
  endtask

  // Fill one half of the bucket indices in way 0, split by the parity of the index's low four
  // bits so that two buckets of one bank that differ in one bit never hold entries together.
  // A pass after the writes ages nothing, and so do passes beside lookups in other banks after
  // every entry is hit. A LOCATE sets no hit bit, and once the hot entries are deleted the last
  // pass ages every entry.
  task age_by_halves();
    int interval = 40;
    int last;
    start_up();
    live_pct = 0;
    bank_pct = 0;
    hot_pct = 0;
    for (int half = 0; half < 2; half++) begin
      bit [79:0] keys[$];
      bit [79:0] bank_hot[16];
      int final_bucket = -1;
      $display("%t aging half %0d of the bucket indices", $realtime, half);

      // write one entry into every bucket of the half
      for (int b = 0; b < BUCKETS; b++) begin
        bit [79:0] key;
        if (parity(b & 15) != half) continue;
        key = key_at(4'b0001, b);
        insert(key, 32'h8800_0000 | 32'(b), last, 0);
        keys.push_back(key);
        final_bucket = b;
      end
      rd_quiet(A_LAST);
      foreach (keys[i])
        if (model.now_view().find(0, bucket_of(0, keys[i]), keys[i]) != 0)
          fail($sformatf("key %020h not in slot 0 of way 0", keys[i]));

      // sweep once, which only clears the hit bits
      sweep_pass(interval);
      rd_quiet(A_AGE_COUNT);

      // add a hot entry to each bank in the other half, after the pass because its write would
      // also reach the neighbour's hit bit in a faulty decode
      for (int bank = 0; bank < 16; bank++) begin
        bank_hot[bank] = key_at(4'b0001, 16 * bank + 1 - half);
        insert(bank_hot[bank], 32'h8900_0000 | 32'(bank), last, 0);
      end
      rd_quiet(A_LAST);

      // hit every entry, then sweep beside lookups in another bank
      for (int mask = 1; mask < 16; mask *= 2) begin
        foreach (keys[i]) forced.push_back(keys[i]);
        foreach (bank_hot[i]) forced.push_back(bank_hot[i]);
        drain();
        sweep_pass_beside(32, mask, bank_hot);
        rd_quiet(A_AGE_COUNT);
      end
      foreach (bank_hot[i]) del(bank_hot[i]);

      // locate one entry of every bank
      for (int i = 0; i < keys.size(); i += 8) loc(keys[i]);

      // sweep again, which ages out every entry
      model.open_version(vif.cyc, "aging half", 1);
      foreach (keys[i]) begin
        model.clear_entry(0, bucket_of(0, keys[i]), 0);
        shadow_drop(keys[i]);
      end
      sweep_pass(interval);
      model.settle_all(vif.cyc);
      model.age_count += keys.size();
      model.age_last = {18'b0, 8'(final_bucket), 2'd0, 4'b0001};
      rd_quiet(A_AGE_COUNT);
      rd_quiet(A_AGE_LAST);
      for (int i = 0; i < keys.size(); i += 8) loc(keys[i]);
    end
    $display("%t aging by halves checked", $realtime);
  endtask

  // ---------------------------------------------------------------------------
  // Fencing through INJECT

  task poll_event(int way, int bucket, int tries = 400);
    bit [31:0] value = 0;
    int cycles;
    bit acked;
    int n = 0;
    while (n < tries && !value[31]) begin
      reg_access(0, A_FENCE_EVENT0 + 12'(4 * way), 0, value, cycles, acked);
      if (!value[31]) wait_reg(8);
      n++;
    end
    if (!value[31]) fail($sformatf("no fence event in way %0d after %0d reads", way, n));
    else if (value[7:0] != 8'(bucket)) fail($sformatf("fence event %08h, expected bucket %02h", value, bucket));
    $display("%t fence event in way %0d after %0d reads", $realtime, way, n);
    model.raise_fence(way, bucket);
    model.fence_event[way] = 0;
  endtask

  function bit [79:0] corrupt_key(int bucket);
    return key_at(4'b0001, bucket);
  endfunction

  // Key for bucket b of way w, behind the full buckets f0 to f2 of the ways below
  function bit [79:0] key_below(int w, int b, int f0, int f1 = 0, int f2 = 0);
    int target[4] = '{f0, f1, f2, 0};
    target[w] = b;
    return key_at(4'((1 << (w + 1)) - 1), target[0], target[1], target[2], target[3]);
  endfunction

  function bit empty_bucket(int w, int b);
    emt_view v = model.now_view();
    if (v.fenced(w, b)) return 0;
    for (int s = 0; s < SLOTS; s++) if (v.used(w, b, s) || v.status(w, b, s) != ST_CLEAN) return 0;
    return 1;
  endfunction

  // Pick an empty bucket of way w, of the given parity when p is 0 or 1.
  function int pick_empty(int w, int p = -1, int avoid = -1);
    int b;
    do b = p < 0 ? $urandom_range(255) : bucket_with_parity(p);
    while (!empty_bucket(w, b) || b == avoid);
    return b;
  endfunction

  // Insert keys with the given buckets to fill the first bucket with room
  task fill_bucket(int mask, int b0, int b1 = 0, int b2 = 0, int b3 = 0, int n = 4);
    for (int i = 0; i < n; i++) ins(key_at(4'(mask), b0, b1, b2, b3), $urandom);
  endtask

  task test_fence();
    bit [79:0] key;
    bit [79:0] other;
    bit [31:0] value;
    int b;
    int full0;
    int full1;
    bit [79:0] x1;
    bit [79:0] x2;
    bit [79:0] x3;
    int c1;
    int c2;
    int d;
    start_up();
    probe_bank();
    wr(A_IRQ_ENABLE, 32'h1F);

    // met first by a sweep visit
    $display("%t fence met by the sweeper", $realtime);
    b = $urandom_range(255);
    key = corrupt_key(b);
    inject(2);
    ins(key, 32'h5000_0001);
    wr(A_SWEEP_INTERVAL, 2);
    poll_event(0, b);
    wr(A_SWEEP_INTERVAL, 0);
    rd_quiet(A_IRQ_STATUS);
    check_irq();
    present(key, 2);
    present(key_at(4'b0001, b), 2);
    loc(key);
    repair_bucket(0, b);
    present(key, 2);
    wr(A_IRQ_STATUS, 32'h1F);
    check_irq();

    // met first by a lookup
    $display("%t fence met by a lookup", $realtime);
    b = $urandom_range(255);
    key = corrupt_key(b);
    other = corrupt_key(b);
    ins(other, 32'h5000_0002);
    inject(2);
    ins(key, 32'h5000_0003);
    present(key);
    rd_quiet(A_IRQ_STATUS);
    check_irq();
    rd_quiet(A_FENCE_EVENT0);
    rd_quiet(A_FENCE_EVENT0);
    present(other, 2);
    loc(other);
    repair_bucket(0, b);
    present(key);
    present(other);
    audit();

    // met first by an insert and by a delete
    for (int op = 0; op < 2; op++) begin
      $display("%t fence met by %s", $realtime, op == 0 ? "an insert" : "a delete");
      b = $urandom_range(255);
      key = corrupt_key(b);
      inject(2);
      ins(key, 32'h5000_0010 + op);
      other = corrupt_key(b);
      if (op == 0) ins(other, 32'h5000_0020);
      else del(other);
      rd_quiet(A_STATUS);
      rd_quiet(A_FENCE_EVENT0);
      repair_bucket(0, b);
      present(other);
      loc(other);
    end

    // met first by the repair read
    $display("%t fence met by a repair read", $realtime);
    b = $urandom_range(255);
    key = corrupt_key(b);
    inject(2);
    ins(key, 32'h5000_0030);
    bank_write(0, key, 32'h5000_0030, 0, b);
    command({18'b0, 8'(b), 2'b0, 4'(OP_REPAIR)});
    wait_repair();
    rd_quiet(A_FENCE_EVENT0);
    present(key, 2);
    loc(key);

    // repair of a bucket that is not fenced
    command({18'b0, 8'($urandom_range(255)), 2'(3), 4'(OP_REPAIR)});
    wait_repair();

    // two fences at once and an overflow in way 1
    $display("%t fence events: two ways at once, overflow", $realtime);
    full0 = $urandom_range(255);
    full1 = $urandom_range(255);
    fill_bucket(4'b0001, full0);
    fill_bucket(4'b0011, full0, full1);
    c1 = (full1 + 1 + $urandom_range(100)) % 256;
    c2 = (c1 + 1 + $urandom_range(100)) % 256;
    if (c2 == full1) c2 = (c2 + 1) % 256;
    x1 = key_at(4'b0011, full0, c1);
    x2 = key_at(4'b0011, full0, c2);
    x3 = key_at(4'b0011, full0, full1);
    d = bucket_of(2, x3);
    inject(2);
    ins(x1, 32'h5100_0001);
    inject(2);
    ins(x2, 32'h5100_0002);
    inject(2);
    ins(x3, 32'h5100_0003);
    rd_quiet(A_FENCE_EVENT0 + 4);
    rd_quiet(A_FENCE_EVENT0 + 8);
    present(key_at(4'b0110, 0, c1, d));
    present(key_at(4'b0010, 0, c2));
    present(key_at(4'b0010, 0, c1));
    rd_quiet(A_FENCE_EVENT0 + 4);
    rd_quiet(A_FENCE_EVENT0 + 8);
    rd_quiet(A_FENCE_EVENT0 + 4);
    repair_bucket(1, c1);
    repair_bucket(1, c2);
    repair_bucket(2, d);
    present(x1);
    present(x2);
    present(x3);

    // an event overflow in every way, fences kept through other traffic
    $display("%t fence event overflow in every way", $realtime);
    begin
      int full2 = pick_empty(2, parity(full0));
      int spot[4][2];
      bit [79:0] bad[4][2];
      fill_bucket(4'b0111, full0, full1, full2);
      for (int w = 0; w < WAYS; w++) begin
        spot[w][0] = pick_empty(w, w >= 2 ? parity(full0) : -1);
        spot[w][1] = pick_empty(w, w >= 2 ? parity(full0) : -1, spot[w][0]);
      end

      // Give one key of way 0 a fenced bucket in way 1, so that its repair skips that way.
      for (int w = 0; w < WAYS; w++)
        for (int i = 0; i < 2; i++) begin
          if (w == 0 && i == 0) bad[w][i] = key_at(4'b0011, spot[0][0], spot[1][0]);
          else bad[w][i] = key_below(w, spot[w][i], full0, full1, full2);
          inject(2);
          ins(bad[w][i], 32'h5400_0000 + 32'(2 * w + i));
        end
      for (int w = 0; w < WAYS; w++) rd_quiet(A_FENCE_EVENT0 + 12'(4 * w));
      for (int w = 0; w < WAYS; w++)
        for (int i = 0; i < 2; i++) forced.push_back(bad[w][i]);
      drain();
      for (int w = 0; w < WAYS; w++) rd_quiet(A_FENCE_EVENT0 + 12'(4 * w));

      // run a repair read over each fenced index from the next way
      for (int w = 0; w < WAYS; w++) begin
        int u = (w + 1) % WAYS;
        if (model.now_view().fenced(u, spot[w][0])) continue;
        command({18'b0, 8'(spot[w][0]), 2'(u), 4'(OP_REPAIR)});
        wait_repair();
      end
      for (int w = 0; w < WAYS; w++)
        for (int i = 0; i < 2; i++) forced.push_back(bad[w][i]);
      drain();
      for (int w = 0; w < WAYS; w++) rd_quiet(A_FENCE_EVENT0 + 12'(4 * w));
      for (int w = 0; w < WAYS; w++)
        for (int i = 0; i < 2; i++) repair_bucket(w, spot[w][i]);
      for (int w = 0; w < WAYS; w++)
        for (int i = 0; i < 2; i++) forced.push_back(bad[w][i]);
      drain();
    end

    // single-bit error corrected and counted
    $display("%t corrected error", $realtime);
    wr(A_IRQ_STATUS, 32'h1F);
    key = random_key();
    inject(1);
    ins(key, 32'h5200_0001);
    present(key, 3);
    present(key_at(4'b0001, bucket_of(0, key)), 2);
    rd_quiet(A_CORRECTED_COUNT);
    rd_quiet(A_IRQ_STATUS);
    check_irq();
    wr(A_IRQ_STATUS, 32'h10);
    check_irq();
    loc(key);
    rd_quiet(A_CORRECTED_COUNT);
    ins(key, 32'h5200_0002);
    present(key, 2);
    rd_quiet(A_CORRECTED_COUNT);

    // single-bit errors in every slot of every way
    $display("%t corrected errors in every slot of every way", $realtime);
    begin
      int target[4];
      bit [79:0] fixed[$];
      target[0] = pick_empty(0);
      target[1] = pick_empty(1);
      target[2] = pick_empty(2, parity(target[0]));
      target[3] = pick_empty(3, parity(target[0]));
      for (int w = 0; w < WAYS; w++)
        for (int i = 0; i < SLOTS; i++) begin
          key = key_below(w, target[w], target[0], target[1], target[2]);
          inject(1);
          ins(key, 32'h5500_0000 + 32'(4 * w + i));
          fixed.push_back(key);
        end
      foreach (fixed[i]) forced.push_back(fixed[i]);
      drain();
      foreach (fixed[i]) loc(fixed[i]);
      rd_quiet(A_CORRECTED_COUNT);
      rd_quiet(A_IRQ_STATUS);
    end
    audit();

    // fences raised between an update's read and its write
    $display("%t writes refused by a fence raised after the read", $realtime);
    refused_writes();

    // fences spread over the map
    $display("%t fences spread over the map", $realtime);
    fence_spread();

    // every bit of the entry code, flipped where the memories are read
    $display("%t entry code", $realtime);
    code_sweep();
  endtask

  // Fence the way-0 bucket of an insert and of a delete after the update has read it and before
  // it writes, through a read flip in slot 0 of the bucket. Each write must be refused and its
  // update parked, and the repair of the bucket then replays it. The shadow store learns of each
  // update only after its replay, so that the repair itself neither places the inserted key nor
  // erases the deleted one.
  task refused_writes();
    int marker = pick_empty(0);
    int b = pick_empty(0, -1, marker);
    int c;
    bit [79:0] hot_key;
    bit [79:0] kept = key_at(4'b0001, b);
    bit [31:0] kept_result = 32'h5C00_0000 | 32'(b);
    bit [79:0] gone_key;
    ins(key_at(4'b0001, marker), 32'h5B00_0000);
    do c = pick_empty(0); while (c inside {marker, b});
    gone_key = key_at(4'b0001, c);
    ins(gone_key, 32'h5B00_0001);
    do hot_key = random_key(); while (touches(hot_key, '{marker, b, c}));
    hot = '{hot_key};
    hot_pct = 100;
    lkp_mode = 1;
    rd_quiet(A_FENCE_EVENT0);

    // insert refused, then replayed into the scrubbed bucket
    refused_write(OP_INSERT, kept, kept_result, b, marker);
    check_field(A_STATUS, 32'hFF00, 32'h0100, "insert refused");
    rd_quiet(A_FENCE_EVENT0);
    repair_bucket(0, b);
    replayed(kept, 1, kept_result, "insert");
    shadow_put(kept, kept_result);

    // delete refused, the repair moves the key out, and the replay deletes it there
    refused_write(OP_DELETE, gone_key, 0, c, marker);
    check_field(A_STATUS, 32'hFF00, 32'h0100, "delete refused");
    rd_quiet(A_FENCE_EVENT0);
    repair_bucket(0, c);
    replayed(gone_key, 0, 0, "delete");
    shadow_drop(gone_key);
    lkp_mode = 0;
    hot_pct = 0;
    hot.delete();
    drain();
  endtask

  // Send the update at the start of a frame of sustained lookups, so that its read takes the idle
  // slot at the end of that frame and its write the one at the end of the next. In between, a lookup
  // of the key reads bucket b of way 0 with two bits of slot 0 flipped and fences it.
  // Until the fence, one bit of that slot is flipped instead. No lookup reads the bucket then, so the
  // single correction that CORRECTED_COUNT must gain shows that the update read it before the fence.
  task refused_write(int op, bit [79:0] key, bit [31:0] result, int b, int marker);
    bit [31:0] value;
    bit [31:0] corrected_start;
    bit [31:0] corrected_end;
    longint sent;
    longint frame;
    string name = op == OP_INSERT ? "insert" : "delete";
    stage(key);
    if (op == OP_INSERT) set_result(result);
    rd(A_CORRECTED_COUNT, corrected_start);
    fakeram_fault_pkg::mark_address = 8'(marker);
    fakeram_fault_pkg::mark_word = encode(model.now_view().entry(0, marker, 0));
    fakeram_fault_pkg::flip_address = 8'(b);
    while (vif.cyc % 128 != 8) wait_core(1);
    sent = vif.cyc;
    frame = sent - 8;
    fakeram_fault_pkg::flip_mask = 128'h1;
    model.late_fence(0, b);
    wr(A_COMMAND, op);
    $display("%t %s of bucket %02h acknowledged at frame cycle %0d", $realtime, name, b, 8 + vif.cyc - sent);
    if (vif.cyc - sent > 88) fail("update acknowledged too late in its frame");
    while (vif.cyc % 128 != 127) wait_core(1);
    while (vif.cyc % 128 != 32) wait_core(1);

    // fence the bucket with the update between its read and its write
    fakeram_fault_pkg::flip_mask = 128'h3;
    forced.push_back(key);
    while (forced.size() > 0) wait_core(1);
    wait_core(LATENCY + 1);
    fakeram_fault_pkg::flip_mask = '0;
    if (!model.corrected_loose) begin
      model.corrected_count++;
      model.irq_status[IRQ_CORRECTED] = 1;
    end

    // read before the fence, write in the idle slot after it
    rd(A_LAST, value);
    $display("%t %s finished at cycle %0d of its frames", $realtime, name, vif.cyc - frame);
    if (vif.cyc - frame < 256) fail($sformatf("%s finished before the write slot after the fence", name));
    rd(A_CORRECTED_COUNT, corrected_end);
    if (corrected_end - corrected_start != 1)
      fail($sformatf("%s: %0d reads of bucket %02h before the fence, expected the update's one", name,
                     corrected_end - corrected_start, b));
  endtask

  // Check a replayed update by its own effect, with the park queue empty.
  task replayed(bit [79:0] key, bit hit, bit [31:0] result, string name);
    bit [7:0] bucket[4];
    outcome_t o;
    bit many;
    check_field(A_STATUS, 32'hFF00, 32'h0000, {name, " replayed"});
    model.buckets(key, bucket);
    model.now_view().outcome(key, bucket, model.bank_entries, o, many);
    if (o.hit != hit || (hit && o.data != result))
      fail($sformatf("model: replayed %s of %020h gives hit %b data %08h", name, key, o.hit, o.data));
    present(key, 2);
    loc(key);
  endtask

  // Fence a spread of buckets over a way 0 that holds a key in every bucket, and check that exactly
  // those buckets answer with fence hits and that no read meets them again.
  task fence_spread();
    bit [79:0] base = random_key();
    bit [79:0] clean[BUCKETS];
    bit [79:0] bad[$];
    int spots[$] = '{4, 1, 60, 5, 176, 184, 168, 177, 0, 63, 64, 127, 128, 200, 255};
    start_up();
    wr(A_IRQ_ENABLE, 32'h01);

    // one clean key in every bucket of way 0
    $display("%t clean key in every bucket", $realtime);
    for (int b = 0; b < BUCKETS; b++) begin
      int last;
      clean[b] = key_near(base, 4'b0001, b);
      insert(clean[b], 32'h5600_0000 + 32'(b), last, 0);
    end
    rd_quiet(A_LAST);

    // fence the spread one bucket at a time
    $display("%t fencing %0d buckets", $realtime, spots.size());
    foreach (spots[i]) begin
      bad.push_back(key_near(base, 4'b0001, spots[i]));
      inject(2);
      ins(bad[i], 32'h5700_0000 + 32'(spots[i]));
      present(bad[i]);
      rd_quiet(A_FENCE_EVENT0);
    end
    rd_quiet(A_IRQ_STATUS);

    // look every key up, no new event
    for (int b = 0; b < BUCKETS; b++) forced.push_back(clean[b]);
    foreach (bad[i]) forced.push_back(bad[i]);
    drain();
    rd_quiet(A_FENCE_EVENT0);
    wr(A_IRQ_STATUS, 32'h01);
    check_irq();

    // repair a few, then look everything up again
    $display("%t repairing part of the spread", $realtime);
    repair_bucket(0, 60);
    repair_bucket(0, 176);
    for (int b = 0; b < BUCKETS; b++) forced.push_back(clean[b]);
    foreach (bad[i]) forced.push_back(bad[i]);
    drain();
    rd_quiet(A_FENCE_EVENT0);
    wr(A_IRQ_STATUS, 32'h1F);
    check_irq();
  endtask

  // ---------------------------------------------------------------------------
  // Entry code through read flips in the table memories

  // Marker bucket of each way, whose entries tell the memory models apart
  int marker[WAYS];

  // Word bit of a codeword position, with c[7] at position 0
  function int word_bit(int position);
    if (position == 0) return 120;
    if ((position & (position - 1)) == 0) return 113 + $clog2(position);
    return data_index(position);
  endfunction

  // Three flips with odd parity and a syndrome above 120
  function bit [127:0] beyond_mask();
    int p1;
    int p2;
    int p3;
    do begin
      p1 = $urandom_range(120, 1);
      p2 = $urandom_range(120, 1);
      p3 = p1 ^ p2 ^ $urandom_range(127, 121);
    end while (p1 == p2 || p3 < 1 || p3 > 120);
    return (128'(1) << word_bit(p1)) | (128'(1) << word_bit(p2)) | (128'(1) << word_bit(p3));
  endfunction

  // Look key up while reads of entry (w, b, s) are flipped by mask, then clear the flip.
  // The model holds the entry as the slice must decode it until the result is checked.
  task flip_lookup(bit [79:0] key, int w, int b, int s, bit [127:0] mask);
    emt_view v = model.now_view();
    bit [112:0] entry = v.entry(w, b, s);
    bit [112:0] value;
    byte state;
    if (v.status(w, b, s) != ST_CLEAN || v.fence(w, b))
      fail($sformatf("entry %0d/%02h/%0d not clean before its flip", w, b, s));

    // select the memory by its marker entry
    fakeram_fault_pkg::mark_address = 8'(marker[w]);
    fakeram_fault_pkg::mark_word = encode(v.entry(w, marker[w], s));
    fakeram_fault_pkg::flip_address = 8'(b);
    fakeram_fault_pkg::flip_mask = mask;
    decode(encode(entry) ^ mask, value, state);
    v.put(w, b, s, value, state);

    // wait for the result check, then restore
    forced.push_back(key);
    while (forced.size() > 0) wait_core(1);
    wait_core(LATENCY + 1);
    fakeram_fault_pkg::flip_mask = '0;
    v.put(w, b, s, entry, ST_CLEAN);
  endtask

  // Flip each of the 128 word bits of the marker entry in every slot of way w
  task code_single(int w);
    emt_view v = model.now_view();
    for (int s = 0; s < SLOTS; s++) begin
      bit [79:0] key = v.entry(w, marker[w], s)[79:0];
      if (!v.used(w, marker[w], s)) fail($sformatf("no marker entry in way %0d slot %0d", w, s));
      $display("%t way %0d slot %0d: one-bit flips of word bits 0 to 127", $realtime, w, s);
      for (int i = 0; i < 128; i++) flip_lookup(key, w, marker[w], s, 128'(1) << i);
      rd_quiet(A_CORRECTED_COUNT);
    end
    rd_quiet(A_IRQ_STATUS);
    check_irq();
    wr(A_IRQ_STATUS, 32'h10);
    check_irq();
  endtask

  // Flip pairs that cover word bits 0 to 120, and one triple beyond the code, in empty entries of
  // every slot of way w. Each fault fences a bucket of its own, which must then hold without a read.
  task code_double(int w);
    int fresh[$];
    int target[4];
    for (int b = 0; b < BUCKETS; b++) if (b != marker[w]) fresh.push_back(b);
    fresh.shuffle();
    for (int s = 0; s < SLOTS; s++) begin
      int order[$];
      bit [127:0] masks[$];

      // pair the read bits in a random order, the odd one with any other
      for (int i = 0; i <= 120; i++) order.push_back(i);
      order.shuffle();
      for (int i = 0; i + 1 < order.size(); i += 2)
        masks.push_back((128'(1) << order[i]) | (128'(1) << order[i + 1]));
      masks.push_back((128'(1) << order[120]) | (128'(1) << order[$urandom_range(119)]));
      masks.push_back(beyond_mask());
      $display("%t way %0d slot %0d: %0d two-bit flips and one three-bit flip", $realtime, w, s, masks.size() - 1);

      foreach (masks[i]) begin
        int b = fresh.pop_front();
        bit [79:0] key;
        target = '{0, 0, 0, 0};
        target[w] = b;
        key = key_at(4'(1 << w), target[0], target[1], target[2], target[3]);
        flip_lookup(key, w, b, s, masks[i]);
        forced.push_back(key);
        if (i == 0) rd_quiet(A_FENCE_EVENT0 + 12'(4 * w));
      end
      drain();
      rd_quiet(A_FENCE_EVENT0 + 12'(4 * w));
    end
    rd_quiet(A_CORRECTED_COUNT);
    rd_quiet(A_IRQ_STATUS);
    check_irq();
  endtask

  // Repair the marker bucket, which is not fenced, right after an insert has parked on a fence of
  // way w. REPAIR_RESULT must report not fenced from the repair's own read, whatever answer came before.
  task repair_unfenced(int w);
    int target[4] = '{0, 0, 0, 0};
    int last;
    do target[w] = $urandom_range(255); while (!model.now_view().fence(w, target[w]));
    insert(key_at(4'(1 << w), target[0], target[1], target[2], target[3]), 32'h5900_0000 + 32'(w), last);
    command({18'b0, 8'(marker[w]), 2'(w), 4'(OP_REPAIR)});
    wait_repair();
  endtask

  // Every bit of the entry code in every memory, one way at a time from a reset
  task code_sweep();
    for (int w = 0; w < WAYS; w++) begin
      $display("%t entry code in way %0d", $realtime, w);
      start_up();
      wr(A_IRQ_ENABLE, 32'h11);

      // fill the marker bucket of way w and of the ways below it
      marker[0] = $urandom_range(255);
      marker[1] = $urandom_range(255);
      marker[2] = bucket_with_parity(parity(marker[0]));
      marker[3] = bucket_with_parity(parity(marker[0]));
      for (int i = 0; i < SLOTS * (w + 1); i++)
        ins(key_at(4'hF, marker[0], marker[1], marker[2], marker[3]), 32'h5800_0000 + 32'(16 * w + i));

      code_single(w);
      code_double(w);
      repair_unfenced(w);
      clear_every_bank(w);
    end
  endtask

  // Repair a fenced bucket in each bank of the fence map of way w, then read each bucket again.
  // Every other fenced bucket of the way is read before and after, since its fence must hold.
  task clear_every_bank(int w);
    int target[4];
    bit [79:0] probe[$];
    bit [79:0] held[$];
    $display("%t way %0d: a repair in each fence bank", $realtime, w);
    for (int b = 0; b < BUCKETS; b++)
      if (model.now_view().fence(w, b)) begin
        target = '{0, 0, 0, 0};
        target[w] = b;
        held.push_back(key_at(4'(1 << w), target[0], target[1], target[2], target[3]));
      end
    foreach (held[i]) forced.push_back(held[i]);
    drain();
    for (int k = 0; k < 4; k++) begin
      int b = 64 * k + $urandom_range(63);
      for (int i = 0; i < 64 && (b == marker[w] || !model.now_view().fence(w, b)); i++) b = 64 * k + (b + 1) % 64;
      if (!model.now_view().fence(w, b)) begin
        fail($sformatf("no fenced bucket in fence bank %0d of way %0d", k, w));
        continue;
      end
      repair_bucket(w, b);
      target = '{0, 0, 0, 0};
      target[w] = b;
      probe.push_back(key_at(4'(1 << w), target[0], target[1], target[2], target[3]));
    end
    foreach (probe[i]) forced.push_back(probe[i]);
    foreach (held[i]) forced.push_back(held[i]);
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // Repair with the overflow bank

  task test_repair();
    bit [79:0] keys[$];
    bit [79:0] key;
    bit [79:0] held;
    bit [79:0] wide[$];
    bit [79:0] parked;
    bit [79:0] mover;
    int last;
    int b;
    int p;
    int f0;
    int c1;
    int d2;
    int e3;
    int g;
    int h;
    start_up();
    probe_bank();
    wr(A_IRQ_ENABLE, 32'h1F);
    hot_pct = 60;
    live_pct = 20;
    lkp_mode = 2;
    lkp_idle_pct = 60;

    // four keys move to other ways while lookups run
    $display("%t repair moves four keys", $realtime);
    b = $urandom_range(255);
    for (int i = 0; i < 3; i++) begin
      keys.push_back(key_at(4'b0001, b));
      ins(keys[i], 32'h6000_0000 + i);
    end
    keys.push_back(key_at(4'b0001, b));
    inject(2);
    ins(keys[3], 32'h6000_0003);
    foreach (keys[i]) hot.push_back(keys[i]);
    present(keys[0]);
    repair_bucket(0, b);
    audit();

    // a key held in way 2 is loaded into the bank as well and must be dropped
    $display("%t repair drops a key held in another way", $realtime);
    f0 = $urandom_range(255);
    c1 = $urandom_range(255);
    fill_bucket(4'b0001, f0);
    fill_bucket(4'b0011, f0, c1);
    held = key_at(4'b0011, f0, c1);
    ins(held, 32'h6100_0000);
    hot.push_back(held);
    loc(held);
    foreach (shadow[k])
      if (bucket_of(0, k) == 8'(f0) && bucket_of(1, k) != 8'(c1) && k != held) begin
        key = k;
        break;
      end
    del(key);
    inject(2);
    ins(key_at(4'b0001, f0), 32'h6100_0001);
    present(key_at(4'b0001, f0));
    extra.push_back(held);
    repair_bucket(0, f0);
    loc(held);
    del(held);
    present(held, 3);
    loc(held);
    audit();

    // every other bucket full: write back, one key left in the bank, table full
    $display("%t repair writes keys back", $realtime);
    b = $urandom_range(255);
    p = parity(b);
    f0 = bucket_with_parity(p, b);
    c1 = $urandom_range(255);
    d2 = bucket_with_parity(p);
    e3 = bucket_with_parity(p);
    fill_bucket(4'b0001, f0);
    fill_bucket(4'b0011, f0, c1);
    fill_bucket(4'b0111, f0, c1, d2);
    fill_bucket(4'b1111, f0, c1, d2, e3);
    keys.delete();
    for (int i = 0; i < 5; i++) keys.push_back(key_at(4'hF, b, c1, d2, e3));
    for (int i = 0; i < 4; i++) ins(keys[i], 32'h6200_0000 + i);
    insert(keys[4], 32'h6200_0004, last);
    if (last != L_FULL) fail("insert into four full buckets not refused");
    del(keys[3]);
    inject(2);
    ins(keys[3], 32'h6200_0003);
    present(keys[0]);
    foreach (keys[i]) hot.push_back(keys[i]);
    extra.push_back(keys[4]);
    repair_bucket(0, b);
    bank_keys.push_back(keys[4]);
    present(keys[4], 2);
    audit();

    // a parked insert replays after the repair fills its buckets
    $display("%t parked insert meets buckets filled by the repair", $realtime);
    do g = bucket_with_parity(p, b); while (g == f0);
    h = (c1 + 1 + $urandom_range(200)) % 256;
    fill_bucket(4'b0011, f0, h, 0, 0, 3);
    wide.delete();
    for (int i = 0; i < 4; i++) wide.push_back(key_at(4'hF, g, c1, d2, e3));
    for (int i = 0; i < 3; i++) ins(wide[i], 32'h6300_0000 + i);
    mover = key_at(4'b0011, g, h);
    inject(2);
    ins(mover, 32'h6300_0010);
    present(wide[0]);
    parked = key_at(4'b0011, g, h);
    insert(parked, 32'h6300_0020, last);
    if (last != L_PARKED) fail("insert into a fenced bucket not parked");
    rd_quiet(A_STATUS);
    plan = '{mover, wide[0], wide[1], wide[2]};
    plan_only = 1;
    extra.push_back(wide[3]);
    repair_bucket(0, g);
    loc(parked);
    loc(mover);
    hot.push_back(parked);
    audit();

    // insert and delete of one key parked behind a fence, a second fence met on replay
    $display("%t parked insert and delete meet a second fence", $realtime);
    begin
      int x = $urandom_range(255);
      int y = $urandom_range(255);
      bit [79:0] j = key_at(4'b0011, f0, y);
      bit [79:0] l = key_at(4'b0001, x);
      bit [79:0] k = key_at(4'b0011, x, y);
      inject(2);
      ins(j, 32'h6400_0001);
      inject(2);
      ins(l, 32'h6400_0002);
      present(l);
      ins(k, 32'h6400_0003);
      del(k);
      rd_quiet(A_STATUS);
      for (int i = 0; i < 4; i++) hot.push_back(key_at(4'b0010, 0, y));
      hot.push_back(k);
      repair_bucket(0, x);
      rd_quiet(A_STATUS);
      repair_bucket(1, y);
      loc(k);
      present(k, 2);
      gone.push_back(k);
      audit();
    end
    repair_into_slots();
    lkp_mode = 0;
  endtask

  // A repair fills the other way's bucket slot by slot, one moved key after another.
  task repair_into_slots();
    bit [79:0] keys[$];
    int b;
    int c;
    $display("%t repair moves keys into every slot of one bucket", $realtime);
    b = pick_empty(0);
    c = pick_empty(1);
    for (int i = 0; i < SLOTS; i++) keys.push_back(key_at(4'b0011, b, c));
    for (int i = 0; i < SLOTS - 1; i++) ins(keys[i], 32'h6500_0000 + 32'(i));
    inject(2);
    ins(keys[SLOTS - 1], 32'h6500_0000 + 32'(SLOTS - 1));
    present(keys[0]);
    foreach (keys[i]) hot.push_back(keys[i]);
    repair_bucket(0, b);
    foreach (keys[i]) loc(keys[i]);
    foreach (keys[i]) present(keys[i]);
  endtask

  // ---------------------------------------------------------------------------
  // Parking, replay order and rejection

  task test_park();
    int q;
    int r1;
    int r2;
    int r3;
    bit [79:0] fenced_key;
    bit [79:0] keys[$];
    bit [79:0] key;
    bit [7:0] bucket[4];
    int last;
    int parked = 0;
    int full;
    start_up();
    probe_bank();
    wr(A_IRQ_ENABLE, 32'h03);
    q = $urandom_range(255);
    r1 = $urandom_range(255);
    r2 = bucket_with_parity(parity(q));
    r3 = bucket_with_parity(parity(q));

    // fence the bucket
    fenced_key = key_at(4'b0001, q);
    inject(2);
    ins(fenced_key, 32'h7000_0000);
    present(fenced_key);
    check_irq();

    // park 128 updates, deletes among them
    $display("%t parking 128 updates", $realtime);
    for (int i = 0; parked < 128; i++) begin
      if (i % 9 == 8) begin
        del(keys[i - 4], i % 4 == 0);
      end else begin
        key = key_at(4'hF, q, r1, r2, r3);
        keys.push_back(key);
        insert(key, 32'h7100_0000 + i, last, i % 8 == 0);
        if (last >= 0 && last != L_PARKED) fail($sformatf("update %0d not parked", i));
      end
      if (i % 9 == 8) keys.push_back(keys[i - 4]);
      parked++;
    end
    rd_quiet(A_STATUS);
    rd_quiet(A_LAST);

    // a full queue rejects, other updates go on
    $display("%t park queue full", $realtime);
    key = key_at(4'hF, q, r1, r2, r3);
    insert(key, 32'h7200_0000, last);
    if (last != L_REJECTED) fail("update not rejected with the park queue full");
    del(keys[0]);
    rd_quiet(A_REJECT_COUNT);
    rd_quiet(A_IRQ_STATUS);
    check_irq();
    shadow_drop(key);
    do begin
      key = random_key();
      model.buckets(key, bucket);
    end while (bucket[0] inside {q, r1, r2, r3} || bucket[1] inside {q, r1, r2, r3}
               || bucket[2] inside {q, r1, r2, r3} || bucket[3] inside {q, r1, r2, r3});
    ins(key, 32'h7300_0000);
    present(key, 2);
    loc(key);
    rd_quiet(A_STATUS);

    // replay in arrival order after the repair
    $display("%t repair and replay", $realtime);
    plan = '{fenced_key};
    plan_only = 1;
    repair_bucket(0, q);
    rd_quiet(A_STATUS);
    rd_quiet(A_REJECT_COUNT);
    for (int i = 0; i < 40; i++) loc(keys[i]);
    for (int i = 120; i < keys.size(); i++) loc(keys[i]);
    loc(fenced_key);
    wr(A_IRQ_STATUS, 32'h1F);
    rd_quiet(A_IRQ_STATUS);
    check_irq();

    // repairs that find no fence
    full = pick_empty(0);
    fill_bucket(4'b0001, full);
    unfenced_replay(OP_INSERT, full);
    unfenced_replay(OP_DELETE, full);
  endtask

  // An update sent while a repair runs, behind the repair's replay pass
  task test_pass_order();
    start_up();
    probe_bank();
    wr(A_IRQ_ENABLE, 32'h03);
    update_behind_pass(OP_INSERT);
    update_behind_pass(OP_DELETE);
  endtask

  // IRQ_STATUS bits that the repair checks compare
  bit [31:0] repair_irq = 32'h28;

  // Read a register and compare the bits of mask as well as the model's.
  task check_field(bit [11:0] addr, bit [31:0] mask, bit [31:0] expected, string what);
    bit [31:0] value;
    rd(addr, value);
    $display("%t %s: %03h reads %08h", $realtime, what, addr, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s: %03h reads %08h, expected %08h in %08h", what, addr, value, expected, mask));
  endtask

  // Fence bucket b of way 0 through a lookup of an entry stored with two bits flipped.
  task fence_by_lookup(int b);
    bit [79:0] key = key_at(4'b0001, b);
    inject(2);
    ins(key, 32'h7400_0000 | 32'(b));
    present(key);
    rd_quiet(A_FENCE_EVENT0);
  endtask

  task send_update(int op, bit [79:0] key, bit [31:0] result, output int last);
    bit [31:0] value;
    if (op == OP_INSERT) begin
      insert(key, result, last);
      return;
    end
    stage(key);
    wr(A_COMMAND, OP_DELETE);
    rd(A_LAST, value);
    last = int'(value[3:0]);
    shadow_drop(key);
  endtask

  // Send an update while a repair runs, with lookups leaving one idle slot in 128, then repair
  // a bucket that is not fenced. The pass goes ahead of the command at the FIFO head and empties
  // the queue, so the update must complete. One that starts ahead of the pass parks on the index
  // behind the pass's mark instead, with no fence, and only the next repair's pass replays it.
  task update_behind_pass(int op);
    int b = pick_empty(0);
    int a;
    int m;
    int last;
    int cycles;
    bit acked;
    bit [31:0] status;
    bit [79:0] key;
    string name = op == OP_INSERT ? "insert" : "delete";
    $display("%t %s sent during a repair and its replay pass", $realtime, name);
    fence_by_lookup(b);
    do a = pick_empty(0); while (a == b);
    key = key_at(4'b0011, a, b);
    if (op == OP_DELETE) ins(key, 32'h7500_0100);
    for (int i = 0; i < 3; i++) begin
      insert(key_at(4'b0001, b), 32'h7500_0000 + 32'(i), last);
      if (last != L_PARKED) fail("insert into a fenced bucket not parked");
    end
    check_field(A_STATUS, 32'hFF00, 32'h0300, "three inserts parked");

    // keep the lookups off the keys whose state the model may not follow
    live_pct = 0;
    bank_pct = 0;
    wr(A_IRQ_STATUS, repair_irq);
    lkp_mode = 1;
    repair_bucket(0, b, 0);
    send_update(op, key, 32'h7500_0200, last);
    $display("%t %s touching index %02h in way 1 behind the pass: LAST %0d", $realtime, name, b, last);
    if (last != L_DONE) fail($sformatf("%s sent during the repair gave LAST %0d, expected 0", name, last));
    lkp_mode = 0;

    // wait for the pass without the model, which has no update left parked
    for (int tries = 0; tries < 400; tries++) begin
      wait_reg(4);
      reg_access(0, A_STATUS, 0, status, cycles, acked);
      if (!status[1] && status[15:8] <= 1) break;
    end
    wait_core(700);
    reg_access(0, A_STATUS, 0, status, cycles, acked);
    $display("%t after the pass: STATUS %08h, %0d parked", $realtime, status, status[15:8]);
    model.settle_all(vif.cyc);
    model.busy_loose = 0;
    model.park_loose = 0;
    rd_quiet(A_REPAIR_RESULT);
    rd_quiet(A_BANK_VALID);

    // repair an index that holds no entry in any way
    do m = $urandom_range(255);
    while (m == b || !(empty_bucket(0, m) && empty_bucket(1, m) && empty_bucket(2, m) && empty_bucket(3, m)));
    reg_access(0, A_IRQ_STATUS, 0, status, cycles, acked);
    $display("%t before the repair of a bucket not fenced: IRQ_STATUS %08h", $realtime, status);
    wr(A_IRQ_STATUS, 32'h08);
    command({18'b0, 8'(m), 2'd2, 4'(OP_REPAIR)});
    wait_repair();
    check_field(A_REPAIR_RESULT, 32'hFFFF_FFFF, 32'h0001_0000, "repair of a bucket not fenced");
    check_field(A_IRQ_STATUS, repair_irq, repair_irq, "repair of a bucket not fenced");
    check_field(A_STATUS, 32'hFF00, 0, "pass after the repair of a bucket not fenced");
    live_pct = 40;
    bank_pct = 10;
    present(key, 2);
    loc(key);
  endtask

  // Park an update by index behind a head parked on a fence, then repair a bucket that is not
  // fenced. The pass reads the head again, which counts the corrected entry stored in its way-1
  // bucket and stays at the fence. The repair of the fence then replays both.
  task unfenced_replay(int op, int full);
    int b = pick_empty(0);
    int c;
    int a;
    int m;
    int last;
    bit [31:0] count;
    bit [79:0] head;
    bit [79:0] key;
    string name = op == OP_INSERT ? "insert" : "delete";
    $display("%t %s parked behind a fenced head, repair of a bucket not fenced", $realtime, name);

    // store a corrected entry in way 1, behind the full bucket of way 0
    do c = pick_empty(1); while (c == b);
    inject(1);
    ins(key_at(4'b0011, full, c), 32'h7600_0000 | 32'(c));

    // fence the head's bucket, store the key to delete, park the head and the update
    fence_by_lookup(b);
    do a = pick_empty(0); while (a == b);
    key = key_at(4'b0011, a, b);
    if (op == OP_DELETE) ins(key, 32'h7600_0100);
    head = key_at(4'b0011, b, c);
    insert(head, 32'h7600_0200, last);
    if (last != L_PARKED) fail("insert into a fenced bucket not parked");
    send_update(op, key, 32'h7600_0300, last);
    $display("%t %s touching index %02h in way 1: LAST %0d", $realtime, name, b, last);
    if (last != L_PARKED) fail($sformatf("%s on a parked index gave LAST %0d, expected 1", name, last));
    check_field(A_STATUS, 32'hFF00, 32'h0200, "head and update parked");

    // repair an index that holds no entry in any way
    do m = $urandom_range(255);
    while (m == b || !(empty_bucket(0, m) && empty_bucket(1, m) && empty_bucket(2, m) && empty_bucket(3, m)));
    wr(A_IRQ_STATUS, repair_irq);
    check_field(A_IRQ_STATUS, repair_irq, 0, "repair bits cleared");
    rd(A_CORRECTED_COUNT, count);
    command({18'b0, 8'(m), 2'd2, 4'(OP_REPAIR)});
    wait_repair();
    check_field(A_REPAIR_RESULT, 32'hFFFF_FFFF, 32'h0001_0000, "repair of a bucket not fenced");
    check_field(A_IRQ_STATUS, repair_irq, 32'h08, "repair of a bucket not fenced");
    check_field(A_STATUS, 32'hFF00, 32'h0200, "pass after the repair of a bucket not fenced");
    check_field(A_CORRECTED_COUNT, 32'hFFFF, count + 1, "head read again by the pass");
    present(head);
    present(key, 2);
    loc(key);

    // repair the fence, which replays the head and the update
    wr(A_IRQ_STATUS, repair_irq);
    repair_bucket(0, b);
    check_field(A_IRQ_STATUS, repair_irq, repair_irq, "repair of the fence");
    check_field(A_STATUS, 32'hFF00, 0, "pass after the repair of the fence");
    present(head, 2);
    present(key, 2);
    loc(head);
    loc(key);
  endtask

  // ---------------------------------------------------------------------------
  // Aging

  function bit touches(bit [79:0] key, int indices[$]);
    for (int w = 0; w < WAYS; w++)
      foreach (indices[i]) if (bucket_of(w, key) == 8'(indices[i])) return 1;
    return 0;
  endfunction

  // Key in way w at a bucket of the given bank, clear of the guarded indices
  function bit [79:0] key_in_bank(int w, int bank, int lower[3], int indices[$]);
    bit [79:0] key;
    int b;
    for (int tries = 0; tries < 200; tries++) begin
      b = 16 * bank + $urandom_range(15);
      if (w >= 2 && parity(b) != parity(lower[0])) b = b ^ 1;
      if (model.now_view().free_slot(w, b) >= 0 && !(w < 3 && b == lower[w])) begin
        key = key_below(w, b, lower[0], lower[1], lower[2]);
        if (!touches(key, indices)) return key;
      end
    end
    fail($sformatf("no key for bank %0d of way %0d", bank, w));
    return random_key();
  endfunction

  task test_aging();
    bit [79:0] young[$];
    bit [79:0] old[$];
    bit [79:0] guarded;
    bit [79:0] fenced_key;
    bit [79:0] parked;
    bit [79:0] key;
    bit [31:0] value;
    int indices[$];
    int f;
    int g;
    int last;
    int cycles;
    bit acked;
    start_up();
    probe_bank();
    live_pct = 0;
    bank_pct = 0;
    hot_pct = 100;

    // cold entries outlive a sweep with a long interval
    $display("%t sweep interval of 128 cycles", $realtime);
    begin
      bit [79:0] slow[$];
      for (int i = 0; i < 8; i++) begin
        key = random_key();
        ins(key, 32'h8300_0000 + i);
        slow.push_back(key);
      end
      wr(A_SWEEP_INTERVAL, 128);

      // An entry goes only at the second visit of its index, 256 visits after the first.
      wait_core(16000);
      wr(A_SWEEP_INTERVAL, 0);
      foreach (slow[i]) loc(slow[i]);
      foreach (slow[i]) del(slow[i]);
    end

    // a parked insert guards the index of its buckets
    f = $urandom_range(255);
    g = bucket_with_parity(parity(f), f);
    guarded = key_at(4'b0001, g);
    ins(guarded, 32'h8000_0001);
    fenced_key = key_at(4'b0001, f);
    inject(2);
    ins(fenced_key, 32'h8000_0002);
    present(fenced_key);
    parked = key_at(4'b0101, f, 0, g);
    insert(parked, 32'h8000_0003, last);
    if (last != L_PARKED) fail("insert into a fenced bucket not parked");
    for (int w = 0; w < WAYS; w++) indices.push_back(bucket_of(w, parked));

    // hot keys stay, cold keys age out
    for (int i = 0; i < 16; i++) begin
      do key = random_key(); while (touches(key, indices));
      ins(key, 32'h8100_0000 + i);
      if (i < 8) young.push_back(key);
      else old.push_back(key);
    end

    // add a hot and a cold key in every bank of 16 buckets of every way
    begin
      int lower[3];
      lower[0] = -1;
      for (int w = 0; w < 3; w++) begin
        do lower[w] = pick_empty(w, w == 2 ? parity(lower[0]) : -1);
        while (lower[w] inside {indices});
        for (int i = 0; i < SLOTS; i++) begin
          do key = key_below(w, lower[w], lower[0], lower[1], lower[2]); while (touches(key, indices));
          ins(key, 32'h8400_0000 + 32'(4 * w + i));
          young.push_back(key);
        end
      end
      for (int w = 0; w < WAYS; w++)
        for (int bank = 0; bank < 16; bank++) begin
          key = key_in_bank(w, bank, lower, indices);
          ins(key, 32'h8500_0000 + 32'(16 * w + bank));
          young.push_back(key);
          key = key_in_bank(w, bank, lower, indices);
          ins(key, 32'h8600_0000 + 32'(16 * w + bank));
          old.push_back(key);
        end
    end
    hot = young;
    lkp_mode = 2;
    lkp_idle_pct = 50;
    $display("%t sweeping", $realtime);
    wr(A_SWEEP_INTERVAL, 2);
    model.open_version(vif.cyc, "aging", 1);
    foreach (old[i]) begin
      bit [7:0] bucket[4];
      model.buckets(old[i], bucket);
      for (int w = 0; w < WAYS; w++) begin
        int s = model.now_view().find(w, bucket[w], old[i]);
        if (s >= 0) model.clear_entry(w, bucket[w], s);
      end
      shadow_drop(old[i]);
      gone.push_back(old[i]);
    end
    begin
      int age_cycles = 16000;
      void'($value$plusargs("age_cycles=%d", age_cycles));
      wait_core(age_cycles);
    end
    wr(A_SWEEP_INTERVAL, 0);
    wait_core(400);
    rd_quiet(A_STATUS);
    model.settle_all(vif.cyc);
    model.age_count = old.size();
    rd_quiet(A_AGE_COUNT);
    model.age_loose = 1;
    rd(A_AGE_LAST, value);
    model.age_loose = 0;
    begin
      bit match = 0;
      foreach (old[i]) begin
        for (int w = 0; w < WAYS; w++)
          if (value[5:4] == 2'(w) && value[13:6] == bucket_of(w, old[i]) && value[3:0] != 0) match = 1;
      end
      if (!match || value[31:14] != 0) fail($sformatf("AGE_LAST %08h names no aged key", value));
    end
    audit();

    // the fenced bucket's parked insert replays, then its index ages again
    plan = '{fenced_key};
    plan_only = 1;
    repair_bucket(0, f);
    loc(parked);
    loc(guarded);

    // a parked age-out spares an entry hit after it was issued
    $display("%t age-out behind a fence", $realtime);
    begin
      int b = $urandom_range(255);
      int f0 = $urandom_range(255);
      bit [79:0] candidate;
      bit [79:0] bad;
      bit saw_hit = 0;
      bit parked_age = 0;
      int slot = -1;
      foreach (shadow[k]) hot.push_back(k);
      fill_bucket(4'b0001, f0);
      foreach (shadow[k]) hot.push_back(k);
      candidate = key_at(4'b0001, b);
      ins(candidate, 32'h8200_0001);
      bad = key_at(4'b0011, f0, b);
      inject(2);
      ins(bad, 32'h8200_0002);
      watch[candidate] = 1;
      shadow_drop(candidate);
      model.open_version(vif.cyc, "age-out candidate", 1);
      slot = model.now_view().find(0, b, candidate);
      if (slot < 0) fail("age-out candidate not in way 0");
      else model.clear_entry(0, b, slot);
      wr(A_SWEEP_INTERVAL, 2);
      poll_event(1, b);
      for (int i = 0; i < 600; i++) begin
        reg_access(0, A_STATUS, 0, value, cycles, acked);
        if (value[15:8] != 0) begin
          parked_age = 1;
          break;
        end
        reg_access(0, A_AGE_COUNT, 0, value, cycles, acked);
        if (value[15:0] != 16'(model.age_count)) break;
      end
      wr(A_SWEEP_INTERVAL, 0);
      if (parked_age) begin
        $display("%t age-out parked, candidate hit now", $realtime);
        begin
          park_t age;
          age.op = OP_AGE;
          age.key = 0;
          age.result = 0;
          for (int w = 0; w < WAYS; w++) age.bucket[w] = 8'(b);
          age.ways = 4'hF;
          age.seq = 0;
          model.park.push_back(age);
        end
        model.park_loose = 1;
        watched.delete();
        present(candidate, 4);
        wait_core(40);
        present(candidate, 4);
        foreach (watched[i]) if (watched[i].hit) saw_hit = 1;
        if (!saw_hit) fail("age-out candidate gone before its parked age-out replayed");
        plan = '{bad};
        plan_only = 1;
        repair_bucket(1, b);
        watched.delete();
        present(candidate, 2);
        foreach (watched[i])
          if (!watched[i].hit) fail("parked age-out removed an entry hit after it was issued");
        watch.delete(candidate);
        if (slot >= 0) model.now_view().put(0, b, slot, make_entry(candidate, 32'h8200_0001), ST_CLEAN);
        model.mark_hit(candidate);
        shadow_put(candidate, 32'h8200_0001);
        model.settle_all(vif.cyc);
      end else begin
        $display("%t age-out was not parked", $realtime);
        model.note = "the age-out beside a fenced bucket of the same index was not parked";
        model.age_loose = 1;
        plan = '{bad};
        plan_only = 1;
        repair_bucket(1, b);
        watch.delete(candidate);
        gone.push_back(candidate);
        model.settle_all(vif.cyc);
      end
      model.age_loose = 1;
      rd_quiet(A_AGE_COUNT);
      model.age_loose = 0;
      loc(candidate);
    end
    lkp_mode = 0;

    // one hot and one cold entry on every hit bit
    $display("%t every hit bit", $realtime);
    sweep_every_bit();
  endtask

  // Fill ways 0 and 1 so that every hit bit index holds one hot and one cold entry, touch every entry
  // once, and sweep three times. A cold entry has then seen two visits after its last hit.
  task sweep_every_bit();
    bit [79:0] base = random_key();
    bit [79:0] key;
    bit [79:0] hot_keys[$];
    bit [79:0] cold_keys[$];
    bit [79:0] all_keys[$];
    int interval = 32;
    int next = 0;
    int last;
    longint sweep_cycles;
    start_up();
    live_pct = 0;
    bank_pct = 0;
    hot_pct = 0;
    hot.delete();

    // fill way 0, then way 1 behind it
    $display("%t filling ways 0 and 1", $realtime);
    for (int w = 0; w < 2; w++)
      for (int b = 0; b < BUCKETS; b++)
        for (int s = 0; s < SLOTS; s++) begin
          key = key_near(base, w == 0 ? 4'b0001 : 4'b0010, b, b);
          insert(key, 32'h8700_0000 | 32'(w << 16), last, 0);
          all_keys.push_back(key);
          if (((w + b + s) & 1) == 0) hot_keys.push_back(key);
          else cold_keys.push_back(key);
        end
    rd_quiet(A_LAST);
    foreach (all_keys[i]) begin
      bit [7:0] bucket[4];
      int w = i < BUCKETS * SLOTS ? 0 : 1;
      model.buckets(all_keys[i], bucket);
      if (model.now_view().find(w, bucket[w], all_keys[i]) != (i % SLOTS))
        fail($sformatf("key %020h not in slot %0d of way %0d", all_keys[i], i % SLOTS, w));
    end

    // one visit of almost every index without lookups, which ages nothing just written
    $display("%t one visit of 248 indices after the writes", $realtime);
    wr(A_SWEEP_INTERVAL, interval);
    wait_core(248 * interval);
    wr(A_SWEEP_INTERVAL, 0);
    wait_core(100);
    rd_quiet(A_AGE_COUNT);

    // touch every entry
    foreach (all_keys[i]) forced.push_back(all_keys[i]);
    drain();

    // sweep with every hot key looked up several times a pass
    model.open_version(vif.cyc, "hit map sweep", 1);
    foreach (cold_keys[i]) begin
      bit [7:0] bucket[4];
      model.buckets(cold_keys[i], bucket);
      for (int w = 0; w < 2; w++) begin
        int s = model.now_view().find(w, bucket[w], cold_keys[i]);
        if (s >= 0) model.clear_entry(w, bucket[w], s);
      end
      shadow_drop(cold_keys[i]);
    end
    void'($value$plusargs("bit_interval=%d", interval));
    sweep_cycles = 3 * BUCKETS * interval + 2 * interval;
    $display("%t sweeping %0d hot and %0d cold entries, interval %0d", $realtime, hot_keys.size(),
             cold_keys.size(), interval);
    lkp_mode = 2;
    lkp_idle_pct = 50;
    wr(A_SWEEP_INTERVAL, interval);
    for (longint t = 0; t < sweep_cycles; t++) begin
      while (forced.size() < 16) begin
        forced.push_back(hot_keys[next]);
        next = (next + 1) % hot_keys.size();
      end
      wait_core(1);
    end
    wr(A_SWEEP_INTERVAL, 0);
    lkp_mode = 0;
    drain();
    wait_core(400);
    model.settle_all(vif.cyc);

    // every cold entry gone, every hot entry kept
    model.age_count = cold_keys.size();
    rd_quiet(A_AGE_COUNT);
    foreach (all_keys[i]) forced.push_back(all_keys[i]);
    drain();
    $display("%t hit map sweep checked", $realtime);
  endtask

  // ---------------------------------------------------------------------------
  // Command FIFO full and empty, register reset while commands execute

  typedef struct {
    bit [11:0] addr;
    bit [31:0] data;
    bit [79:0] key;
  } command_t;

  // Write without the model, keeping the acknowledge time.
  task raw_write(bit [11:0] addr, bit [31:0] data, output bit acked, input int limit = 4000);
    bit [31:0] rdata;
    int cycles;
    reg_access(1, addr, data, rdata, cycles, acked, limit);
    if (acked) last_ack_time = $realtime;
  endtask

  task raw_stage(bit [79:0] key);
    bit acked;
    raw_write(A_KEY0, key[31:0], acked);
    raw_write(A_KEY1, key[63:32], acked);
    raw_write(A_KEY2, {16'b0, key[79:64]}, acked);
    model.staged = key;
  endtask

  // Raw LOCATE; returns the found bit and the data.
  task raw_locate(bit [79:0] key, output bit found, output bit [31:0] data);
    bit [31:0] where;
    int cycles;
    bit acked;
    raw_stage(key);
    raw_write(A_COMMAND, OP_LOCATE, acked);
    reg_access(0, A_LOCATE_RESULT, 0, where, cycles, acked);
    reg_access(0, A_LOCATE_DATA, 0, data, cycles, acked);
    found = where[0];
  endtask

  task test_fifo();
    bit [31:0] value;
    int cycles;
    bit acked;
    bit [79:0] key;
    int accepted;
    command_t ops[$];
    bit [79:0] keys[$];
    int executed;
    start_up();
    lkp_mode = 2;
    lkp_idle_pct = 30;

    // read with the FIFO empty
    for (int i = 0; i < 4; i++) begin
      wait_reg($urandom_range(12));
      reg_access(0, A_ID, 0, value, cycles, acked);
      if (cycles > 12) fail($sformatf("read with the FIFO empty took %0d cycles", cycles));
    end
    $display("%t read with the FIFO empty acknowledged after %0d cycles", $realtime, cycles);

    // stall the sequencer without idle slots and fill the FIFO
    $display("%t filling the command FIFO", $realtime);
    for (int i = 0; i < 4; i++) ins(random_key(), $urandom);
    lkp_mode = 3;
    key = random_key();
    stage(key);
    set_result(32'h9000_0000);
    wr(A_COMMAND, OP_INSERT);
    shadow_put(key, 32'h9000_0000);
    accepted = 1;
    for (int i = 1; i < 80; i++) begin
      bit done = 0;
      longint issued = vif.cyc;
      fork
        begin
          raw_write(A_RESULT, 32'h9000_0000 + i, acked);
          done = 1;
        end
        begin
          for (int k = 0; k < 60 && !done; k++) wait_reg(1);
          if (!done) begin
            $display("%t FIFO full after %0d commands", $realtime, accepted);
            if (accepted < 64 || accepted > 65) fail($sformatf("FIFO took %0d commands", accepted));
            lkp_mode = 1;
          end
        end
      join
      void'(model.write(A_RESULT, 32'h9000_0000 + i, issued));
      if (lkp_mode == 1) break;
      accepted++;
    end
    if (lkp_mode == 3) fail("command FIFO never fills");
    rd_quiet(A_RESULT);
    rd_quiet(A_LAST);
    lkp_mode = 2;
    present(key, 2);
    loc(key);

    // reset the register port while the core takes commands
    $display("%t register reset while commands execute", $realtime);
    lkp_mode = 1;
    live_pct = 50;
    for (int i = 0; i < 24; i++) begin
      if (i % 6 == 5) ops.push_back('{A_COMMAND, OP_DELETE, keys[i - 3]});
      else if (i % 4 == 3) begin
        ops.push_back('{A_RESULT, 32'h9100_0000 + i, keys[i - 2]});
        ops.push_back('{A_COMMAND, OP_INSERT, keys[i - 2]});
      end else begin
        keys.push_back(random_key());
        ops.push_back('{A_RESULT, 32'h9100_0000 + i, keys[keys.size() - 1]});
        ops.push_back('{A_COMMAND, OP_INSERT, keys[keys.size() - 1]});
      end
      if (i % 6 == 5 || i % 4 == 3) keys.push_back(keys[keys.size() - 1]);
    end
    begin
      bit [79:0] staged = '1;
      foreach (ops[i]) begin
        if (ops[i].key != staged) begin
          raw_stage(ops[i].key);
          staged = ops[i].key;
        end
        raw_write(ops[i].addr, ops[i].data, acked);
      end
    end
    wait_core(1500);
    pulse_reset(0, 1, 40.0);
    lkp_mode = 0;
    wait_core(4000);

    // find the prefix of commands that executed
    begin
      bit found[bit [79:0]];
      bit [31:0] data[bit [79:0]];
      int prefix = -1;
      foreach (keys[i]) begin
        bit f;
        bit [31:0] d;
        raw_locate(keys[i], f, d);
        found[keys[i]] = f;
        data[keys[i]] = d;
      end
      for (int n = ops.size(); n >= 0 && prefix < 0; n--) begin
        bit present_at[bit [79:0]];
        bit [31:0] result_at[bit [79:0]];
        bit [31:0] result = 0;
        bit ok = 1;
        foreach (keys[i]) present_at[keys[i]] = 0;
        for (int i = 0; i < n; i++) begin
          if (ops[i].addr == A_RESULT) result = ops[i].data;
          else if (ops[i].data == OP_INSERT) begin
            present_at[ops[i].key] = 1;
            result_at[ops[i].key] = result;
          end else present_at[ops[i].key] = 0;
        end
        foreach (keys[i]) begin
          if (found[keys[i]] != present_at[keys[i]]) ok = 0;
          else if (found[keys[i]] && data[keys[i]] != result_at[keys[i]]) ok = 0;
        end
        if (ok) prefix = n;
      end
      if (prefix < 0) fail("table after the register reset matches no prefix of the commands");
      else $display("%t %0d of %0d commands executed before the reset", $realtime, prefix, ops.size());

      // feed the executed prefix to the model
      if (prefix < 0) prefix = 0;
      model.result_reg = 0;
      for (int i = 0; i < prefix; i++) begin
        model.staged = ops[i].key;
        void'(model.write(ops[i].addr, ops[i].data, vif.cyc));
        if (ops[i].addr == A_COMMAND && ops[i].data == OP_INSERT) shadow_put(ops[i].key, model.result_reg);
        if (ops[i].addr == A_COMMAND && ops[i].data == OP_DELETE) shadow_drop(ops[i].key);
      end
      model.reset_reg();
      model.settle_all(vif.cyc);
    end
    reg_access(0, A_RESULT, 0, value, cycles, acked);
    model.result_reg = value;
    audit();

    // new commands after the reset execute once
    lkp_mode = 2;
    for (int i = 0; i < 6; i++) ins(random_key(), 32'h9200_0000 + i);
    foreach (keys[i]) if ($urandom_range(1)) ins(keys[i], 32'h9300_0000 + i);
    audit();
    lkp_mode = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  // Sweep a reset over the cycles of a command write and of a read return.
  task reset_sweep(bit core);
    bit [79:0] key;
    bit [31:0] value;
    int cycles;
    bit acked;
    real asserted;
    real acked_at;
    for (int d = 0; d < 8; d++) begin
      key = random_key();
      stage(key);
      set_result(32'hA000_0000 + d);
      acked = 0;
      fork
        begin
          raw_write(A_COMMAND, OP_INSERT, acked);
          acked_at = last_ack_time;
        end
        begin
          @(negedge vif.reg_clk);
          #(REG_PERIOD * d + 0.9);
          asserted = $realtime;
          reset_now(core, !core, 34.0);
        end
      join
      if (core) begin
        wait_init();
        // an acknowledge after the reset means the write entered the FIFO then
        if (acked && acked_at > core_leave_time) begin
          model.staged = key;
          void'(model.write(A_COMMAND, OP_INSERT, vif.cyc));
          shadow_put(key, 0);
          rd_quiet(A_LAST);
        end else gone.push_back(key);
      end else begin
        bit found;
        bit [31:0] data;
        wait_core(300);
        raw_locate(key, found, data);
        model.reset_reg();
        if (found) begin
          if (!acked) fail($sformatf("insert executed without its acknowledge (step %0d)", d));
          if (data != 32'hA000_0000 + d) fail("insert after a register reset stored a wrong result");
          model.staged = key;
          void'(model.write(A_COMMAND, OP_INSERT, vif.cyc));
          shadow_put(key, data);
        end else gone.push_back(key);
        model.reset_reg();
      end
      model.settle_all(vif.cyc);
      rd_quiet(A_STATUS);
      audit();
    end

    for (int d = 0; d < 8; d++) begin
      value = 0;
      acked = 0;
      fork
        begin
          reg_access(0, A_ID, 0, value, cycles, acked);
          acked_at = last_ack_time;
        end
        begin
          @(negedge vif.reg_clk);
          #(REG_PERIOD * d + 0.9);
          asserted = $realtime;
          reset_now(core, !core, 34.0);
        end
      join
      if (acked && core) begin
        if (acked_at < asserted && value != ID_VALUE) fail($sformatf("read returned %08h", value));
        if (acked_at > asserted + 3.0 * REG_PERIOD && value != 32'hFFFF_FFFF)
          fail($sformatf("read pending at a core reset returned %08h", value));
        if (value != ID_VALUE && value != 32'hFFFF_FFFF) fail($sformatf("read returned %08h", value));
      end
      if (acked && !core && value != ID_VALUE) fail($sformatf("read returned %08h", value));
      if (core) wait_init();
      rd_quiet(A_ID);
      rd_quiet(A_RESULT);
    end
  endtask

  task test_reset_core();
    bit [79:0] old[$];
    bit [79:0] key;
    bit [31:0] value;
    int cycles;
    bit acked;
    start_up();
    for (int i = 0; i < 24; i++) ins(random_key(), $urandom);
    foreach (shadow[k]) old.push_back(k);

    // core reset at its minimum length in mid-traffic
    $display("%t core reset in mid-traffic", $realtime);
    live_pct = 60;
    lkp_mode = 3;
    wait_core(300);
    pulse_reset(1, 0, 32.0);
    lkp_mode = 1;
    hot = old;
    hot_pct = 50;
    while ($realtime < ack_ok_time) @(negedge vif.reg_clk);
    rd(A_STATUS, value);
    key = random_key();
    ins(key, 32'hB000_0001);
    wait_init();
    lkp_mode = 1;
    present(key, 3);
    audit();

    // a read pending at the reset returns all ones
    $display("%t read pending at a core reset", $realtime);
    lkp_mode = 3;
    key = random_key();
    stage(key);
    wr(A_COMMAND, OP_INSERT);
    fork
      reg_access(0, A_LAST, 0, value, cycles, acked);
      begin
        wait_reg(12);
        pulse_reset(1, 0, 36.0);
      end
    join
    if (!acked || value != 32'hFFFF_FFFF) fail($sformatf("pending read gave %08h after the core reset", value));
    lkp_mode = 2;
    wait_init();

    // sweep the reset over transfers
    $display("%t core reset over a command write and a read return", $realtime);
    reset_sweep(1);
    lkp_mode = 0;
  endtask

  task test_reset_reg();
    bit [79:0] key;
    bit [31:0] value;
    start_up();
    for (int i = 0; i < 24; i++) ins(random_key(), $urandom);
    wr(A_RESULT, 32'h1357_9BDF);
    wr(A_SWEEP_INTERVAL, 0);
    wr(A_IRQ_ENABLE, 32'h01);

    // raise an interrupt to be cleared by the register reset
    key = key_at(4'b0001, $urandom_range(255));
    inject(2);
    ins(key, 32'hC000_0001);
    present(key);
    check_irq();

    // register reset at its minimum length with lookups running
    $display("%t register reset in mid-traffic", $realtime);
    live_pct = 60;
    lkp_mode = 1;
    wr(A_KEY0, 32'hFFFF_0000);
    fork
      pulse_reset(0, 1, 32.0);
      begin
        wait (vif.reg_rst_n === 1'b0);
        wait_reg(3);
        if (vif.reg_irq !== 1'b0) fail("reg_irq high during the register reset");
      end
    join
    while ($realtime < ack_ok_time) @(negedge vif.reg_clk);
    rd_quiet(A_KEY0);
    rd_quiet(A_KEY1);
    rd_quiet(A_RESULT);
    rd_quiet(A_IRQ_ENABLE);
    rd_quiet(A_IRQ_STATUS);
    check_irq();
    rd_quiet(A_FENCE_EVENT0);
    repair_bucket(0, bucket_of(0, key));
    audit();

    // sweep the reset over transfers
    $display("%t register reset over a command write and a read return", $realtime);
    lkp_mode = 2;
    reset_sweep(0);

    // register reset between the edge that takes a write and the edge that would acknowledge it
    $display("%t register reset before the acknowledge edge", $realtime);
    reset_before_ack(A_KEY0, 32'h2468_ACE0);
    reset_before_ack(A_RESULT, 32'h0BAD_0001);
    rd_quiet(A_KEY0);
    rd_quiet(A_RESULT);

    // a staging write held over the release is acknowledged at the eighth reg_clk edge
    $display("%t staging write held over a register reset release", $realtime);
    request_over_release(32'h1357_0002);
    rd_quiet(A_KEY1);
    lkp_mode = 0;
    first_ack_after_reset();
  endtask

  // Raise a staging write right after a register reset ends and count the reg_clk edges until reg_ack rises.
  // The transfer itself takes place at the edge after that.
  task first_ack_after_reset();
    bit [31:0] rdata;
    int cycles;
    bit acked;
    real last_edge;
    int ack_edge;
    $display("%t first request after a register reset", $realtime);
    pulse_reset(0, 1, 32.0);
    last_edge = vif.reg_rise_time;
    reg_access(1, A_KEY0, 32'h0, rdata, cycles, acked);
    ack_edge = int'((last_ack_time + 0.1 - last_edge) / REG_PERIOD) - 1;
    if (!acked || ack_edge != 8)
      fail($sformatf("first reg_ack after the register reset at reg_clk edge %0d, expected 8", ack_edge));
    rd_quiet(A_KEY0);
  endtask

  // Raise a write of KEY1 inside a register reset and hold it until reg_ack.
  task request_over_release(bit [31:0] data);
    int edges = 0;
    while ($realtime < ack_ok_time) @(negedge vif.reg_clk);
    fork
      begin
        #0.9;
        reset_now(0, 1, 34.0);
      end
      begin
        wait_reg(3);
        vif.reg_req = 1;
        vif.reg_write = 1;
        vif.reg_addr = A_KEY1;
        vif.reg_wdata = data;
      end
    join
    while (vif.reg_ack !== 1'b1 && edges < 20) begin
      @(posedge vif.reg_clk);
      edges++;
      #0.1;
    end
    if (edges != 8) fail($sformatf("held staging write acknowledged at reg_clk edge %0d after the release", edges));
    else model.staged[63:32] = data;
    @(posedge vif.reg_clk);
    @(negedge vif.reg_clk);
    vif.reg_req = 0;
    vif.reg_write = 0;
    vif.reg_addr = 0;
    vif.reg_wdata = 0;
  endtask

  // Drop reg_rst_n 1 ns after the edge that takes a write, with the register port idle before it.
  task reset_before_ack(bit [11:0] addr, bit [31:0] data);
    bit [31:0] rdata;
    int cycles;
    bit acked;
    while ($realtime < ack_ok_time) @(negedge vif.reg_clk);
    fork
      reg_access(1, addr, data, rdata, cycles, acked);
      begin
        @(negedge vif.reg_clk);
        @(posedge vif.reg_clk);
        #1.0;
        reset_now(0, 1, 34.0);
      end
    join
  endtask

  task test_reset_both();
    bit [79:0] key;
    bit [31:0] value;
    int cycles;
    bit acked;

    // random inputs before the first reset
    $display("%t random start", $realtime);
    lkp_mode = 2;
    repeat (40) begin
      @(negedge vif.reg_clk);
      vif.reg_req = $urandom_range(1);
      vif.reg_write = $urandom_range(1);
      vif.reg_addr = 12'($urandom) & 12'h07C;
      vif.reg_wdata = $urandom;
      vif.lkp_valid = $urandom_range(1);
      vif.lkp_key = random_key();
    end
    vif.reg_req = 0;

    // both resets together at their minimum length
    wait_safe();
    vif.core_rst_n = 0;
    vif.reg_rst_n = 0;
    core_assert_books();
    reg_assert_books();
    hold_reset(32.0);
    vif.core_rst_n = 1;
    vif.reg_rst_n = 1;
    core_release_books();
    reg_release_books();
    ack_books();
    lkp_mode = 3;
    fork
      begin
        while ($realtime < ack_ok_time - 4.0 * REG_PERIOD) @(negedge vif.reg_clk);
        reg_access(0, A_ID, 0, value, cycles, acked);
        if (value != ID_VALUE) fail("ID wrong after reset");
      end
    join
    wait_init();
    lkp_mode = 2;
    for (int i = 0; i < 16; i++) ins(random_key(), $urandom);
    live_pct = 60;

    // both in mid-traffic, overlapping
    $display("%t both resets overlapping in mid-traffic", $realtime);
    wait_safe();
    vif.core_rst_n = 0;
    core_assert_books();
    #13.0;
    vif.reg_rst_n = 0;
    reg_assert_books();
    #30.0;
    wait_safe();
    vif.core_rst_n = 1;
    core_release_books();
    #21.0;
    wait_safe();
    vif.reg_rst_n = 1;
    reg_release_books();
    ack_books();
    wait_init();
    for (int i = 0; i < 8; i++) ins(random_key(), $urandom);
    present(live[0], 2);

    // register reset inside a core reset, then the reverse
    pulse_reset(1, 1, 50.0);
    wait_init();
    wait_safe();
    vif.reg_rst_n = 0;
    reg_assert_books();
    #11.0;
    vif.core_rst_n = 0;
    core_assert_books();
    #40.0;
    wait_safe();
    vif.reg_rst_n = 1;
    reg_release_books();
    #7.0;
    wait_safe();
    vif.core_rst_n = 1;
    core_release_books();
    ack_books();
    wait_init();
    for (int i = 0; i < 8; i++) ins(random_key(), $urandom);
    audit();
    lkp_mode = 0;
  endtask

  // Random mix of updates, bank writes, fences and repairs under lookups
  task test_mixed();
    bit [79:0] key;
    int b;
    start_up();
    probe_bank();
    wr(A_IRQ_ENABLE, 32'h1F);
    live_pct = 50;
    bank_pct = 5;
    lkp_mode = 2;
    lkp_idle_pct = 20;
    for (int i = 0; i < 48; i++) ins(random_key(), $urandom);
    for (int round = 0; round < 4; round++) begin
      $display("%t round %0d", $realtime, round);
      for (int i = 0; i < 24; i++) begin
        int r = $urandom_range(99);
        if (r < 45) ins(random_key(), $urandom);
        else if (r < 70) del(live[$urandom_range(live.size() - 1)]);
        else if (r < 85) ins(live[$urandom_range(live.size() - 1)], $urandom);
        else loc(live[$urandom_range(live.size() - 1)]);
      end
      b = $urandom_range(255);
      key = key_at(4'b0001, b);
      inject(2);
      ins(key, 32'hD000_0000 + round);
      for (int i = 0; i < 3; i++) ins(key_at(4'b0001, b), $urandom);
      present(key);
      for (int i = 0; i < 6; i++) ins(random_key(), $urandom);
      repair_bucket(0, b);
    end
    audit();
    lkp_mode = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Drained interrupt

  task expect_drained(bit expected, string what);
    bit [31:0] value;
    rd(A_IRQ_STATUS, value);
    $display("%t %s: IRQ_STATUS %08h", $realtime, what, value);
    if (value[IRQ_DRAINED] !== expected)
      fail($sformatf("%s: drained bit %b, expected %b", what, value[IRQ_DRAINED], expected));
  endtask

  task expect_irq(bit expected, string what);
    check_irq();
    $display("%t %s: reg_irq %b", $realtime, what, vif.reg_irq);
    if (vif.reg_irq !== expected) fail($sformatf("%s: reg_irq %b, expected %b", what, vif.reg_irq, expected));
  endtask

  task expect_register(bit [11:0] addr, bit [31:0] expected, string what);
    bit [31:0] value;
    rd(addr, value);
    $display("%t %s: %03h reads %08h", $realtime, what, addr, value);
    if (value !== expected) fail($sformatf("%s: %03h reads %08h, expected %08h", what, addr, value, expected));
  endtask

  task expect_parked(int count, string what);
    bit [31:0] status;
    rd(A_STATUS, status);
    $display("%t %s: %0d updates parked", $realtime, what, status[15:8]);
    if (status[15:8] != 8'(count))
      fail($sformatf("%s: %0d updates parked, expected %0d", what, status[15:8], count));
  endtask

  // Fence bucket b of way 0 with an entry stored with two bits flipped.
  task fence_bucket(int b);
    bit [79:0] key = corrupt_key(b);
    inject(2);
    ins(key, 32'hE000_0000 | 32'(b));
    present(key);
    rd_quiet(A_FENCE_EVENT0);
  endtask

  // Send an update that must park; check says whether to read LAST.
  task park_update(int op, bit [79:0] key, bit [31:0] result, bit check = 1);
    bit [31:0] last;
    stage(key);
    if (op == OP_INSERT) set_result(result);
    wr(A_COMMAND, op);
    if (!check) return;
    rd(A_LAST, last);
    if (last[3:0] != L_PARKED) fail($sformatf("update %0d of %020h not parked, LAST %0d", op, key, last));
  endtask

  // Count the idle slots of lookup mode 1 from cycle first to cycle last.
  function int idle_slots(longint first, longint last);
    int count = 0;
    for (longint c = first; c <= last; c++) if (c % 128 == 127) count++;
    return count;
  endfunction

  // Clear the drained bit while the replayed updates wait for idle slots, which come once in 128
  // cycles. A register write at the head runs between two replayed updates, and a read of STATUS
  // runs right after the update that is in flight when it arrives. A clear sent after that read
  // therefore follows the next update, ahead of the third with three parked and behind the last
  // with two. No read of STATUS is queued behind the clear to confirm this, because the command
  // FIFO shows its next entry only after the sequencer is idle again, and a replayed update starts
  // first.
  task clear_near_drain(bit ahead);
    int updates = ahead ? 3 : 2;
    int b = pick_empty(0);
    int tries = 0;
    int slots;
    longint polled;
    bit [31:0] status;
    string what = ahead ? "clear ahead of the last replayed update" : "clear queued behind the last replayed update";
    $display("%t %s", $realtime, what);
    fence_bucket(b);
    for (int i = 0; i < updates; i++) begin
      int last;
      insert(key_at(4'b0001, b), 32'hE400_0000 + 32'(i), last);
      if (last != L_PARKED) fail("insert behind a fence not parked");
    end
    wr(A_IRQ_STATUS, 32'h20);
    lkp_mode = 1;
    repair_bucket(0, b, 0);

    // wait for the read that runs right after the first replayed update
    do begin
      rd(A_STATUS, status);
      tries++;
    end while ((status[1] || status[15:8] == 8'(updates)) && tries < 400);
    polled = vif.cyc;
    $display("%t first replayed update done, %0d parked", $realtime, status[15:8]);
    if (status[15:8] != 8'(updates - 1))
      fail($sformatf("%0d updates parked after the first replay, expected %0d", status[15:8], updates - 1));

    // The update after the read needs two idle slots, so it still runs if at most one has come.
    // The read's data takes under 32 core cycles to return, so the update started after polled - 32.
    wr(A_IRQ_STATUS, 32'h20);
    slots = idle_slots(polled - 32, vif.cyc + 8);
    $display("%t clear sent, %0d idle slots since the read", $realtime, slots);
    if (slots > 1) fail($sformatf("clear sent %0d idle slots after the read, the update may have ended", slots));
    lkp_mode = 0;
    wait_repair();
    expect_drained(ahead, what);
  endtask

  task test_drained();
    bit [31:0] patterns[6] = '{32'h20, 32'h3F, 32'h15, 32'h2A, 32'hFFFF_FFC0, 32'hFFFF_FFFF};
    bit [79:0] key;
    bit [79:0] first;
    bit [79:0] second;
    bit [79:0] late;
    int q;
    int full0;
    int y;
    int b[4];
    hot.delete();
    hot_pct = 0;
    live_pct = 40;
    bank_pct = 0;
    start_up();
    probe_bank();

    // read-back with nothing set
    $display("%t IRQ_ENABLE and IRQ_STATUS read-back", $realtime);
    foreach (patterns[i]) begin
      wr(A_IRQ_ENABLE, patterns[i]);
      expect_register(A_IRQ_ENABLE, patterns[i] & 32'h3F, "IRQ_ENABLE read-back");
    end
    expect_irq(0, "every bit enabled, none set");
    wr(A_IRQ_STATUS, 32'hFFFF_FFFF);
    expect_register(A_IRQ_STATUS, 0, "IRQ_STATUS after start-up");

    // a pass that stops at a second fence leaves the bit clear, the next one sets it
    $display("%t drained by replay passes, enabled before the set", $realtime);
    wr(A_IRQ_ENABLE, 32'h20);
    q = pick_empty(0);
    fence_bucket(q);
    do full0 = pick_empty(0); while (full0 == q);
    y = pick_empty(1);
    fill_bucket(4'b0001, full0);
    key = key_at(4'b0011, full0, y);
    inject(2);
    ins(key, 32'hE100_0000);
    present(key);
    rd_quiet(A_FENCE_EVENT0 + 4);
    first = key_at(4'b0001, q);
    second = key_at(4'b0001, q);
    late = key_at(4'b0010, 0, y);
    park_update(OP_INSERT, first, 32'hE100_0001);
    park_update(OP_INSERT, second, 32'hE100_0002);
    park_update(OP_DELETE, first, 0);
    park_update(OP_INSERT, late, 32'hE100_0003);
    shadow_put(second, 32'hE100_0002);
    shadow_put(late, 32'hE100_0003);
    gone.push_back(first);
    expect_parked(4, "behind two fences");
    expect_irq(0, "enabled, queue not drained");
    repair_bucket(0, q);
    expect_parked(1, "after the first pass");
    expect_drained(0, "pass that leaves one update parked");
    expect_irq(0, "pass that leaves one update parked");
    repair_bucket(1, y);
    expect_parked(0, "after the second pass");
    expect_drained(1, "drained by a replay pass");
    expect_irq(1, "enabled before the set");
    audit();

    // write-one-to-clear
    wr(A_IRQ_STATUS, 32'h1F);
    expect_drained(1, "clear of bits 0 to 4");
    wr(A_IRQ_STATUS, 32'hFFFF_FFC0);
    expect_drained(1, "clear of bits 6 to 31");
    wr(A_IRQ_STATUS, 32'h20);
    expect_drained(0, "clear of bit 5");
    expect_irq(0, "after the clear");

    // the last parked insert finds its four buckets full again after the repair
    $display("%t drained by a replayed insert dropped as table full, enabled after the set", $realtime);
    wr(A_IRQ_ENABLE, 0);
    b[0] = pick_empty(0);
    b[1] = pick_empty(1);
    b[2] = pick_empty(2, parity(b[0]));
    b[3] = pick_empty(3, parity(b[0]));
    for (int i = 0; i < 15; i++) ins(key_at(4'hF, b[0], b[1], b[2], b[3]), 32'hE200_0000 + i);
    key = key_at(4'hF, b[0], b[1], b[2], b[3]);
    inject(2);
    ins(key, 32'hE200_000F);
    present(key);
    rd_quiet(A_FENCE_EVENT0 + 12);
    key = key_at(4'hF, b[0], b[1], b[2], b[3]);
    park_update(OP_INSERT, key, 32'hE200_0010);
    gone.push_back(key);
    repair_bucket(3, b[3]);
    expect_parked(0, "after the pass");
    expect_drained(1, "drained by a replayed insert dropped as table full");
    expect_irq(0, "set, not enabled");
    audit();

    // enable after the set, read-back with other bits set
    wr(A_IRQ_STATUS, 32'hFFFF_FFC0);
    expect_drained(1, "clear of bits 6 to 31");
    wr(A_IRQ_STATUS, 32'h1F);
    expect_register(A_IRQ_STATUS, 32'h20, "clear of bits 0 to 4");
    wr(A_IRQ_ENABLE, 32'h1F);
    expect_irq(0, "bits 0 to 4 enabled, bit 5 set");
    wr(A_IRQ_ENABLE, 32'h20);
    expect_register(A_IRQ_ENABLE, 32'h20, "IRQ_ENABLE read-back");
    expect_irq(1, "enabled after the set");
    wr(A_IRQ_ENABLE, 0);
    expect_irq(0, "disabled again");
    wr(A_IRQ_ENABLE, 32'h3F);
    expect_irq(1, "every bit enabled");
    wr(A_IRQ_STATUS, 32'h20);
    expect_register(A_IRQ_STATUS, 0, "IRQ_STATUS after the clear");
    expect_irq(0, "after the clear");

    // clears next to the update that drains the queue
    clear_near_drain(0);
    clear_near_drain(1);

    // register-port resets keep the bit and the enable
    wr(A_IRQ_ENABLE, 32'h20);
    expect_irq(1, "drained bit set and enabled");
    for (int i = 0; i < 2; i++) begin
      $display("%t register reset, then first access to %s", $realtime, i == 0 ? "IRQ_STATUS" : "IRQ_ENABLE");
      fork
        pulse_reset(0, 1, 32.0);
        begin
          wait (vif.reg_rst_n === 1'b0);
          wait_reg(3);
          $display("%t in the register reset: reg_irq %b", $realtime, vif.reg_irq);
          if (vif.reg_irq !== 1'b0) fail("reg_irq high during the register reset");
        end
      join
      if (i == 0) expect_drained(1, "first access after the register reset");
      else expect_register(A_IRQ_ENABLE, 32'h20, "first access after the register reset");
      expect_irq(1, "after the register reset");
    end

    // core reset of a full queue, with the bit set before it
    $display("%t core reset of a full park queue", $realtime);
    q = pick_empty(0);
    fence_bucket(q);
    for (int i = 0; i < 128; i++)
      park_update(i % 5 == 4 ? OP_DELETE : OP_INSERT, key_at(4'b0001, q), 32'hE500_0000 + i, i % 16 == 15);
    expect_parked(128, "queue full");
    expect_drained(1, "before the core reset");
    pulse_reset(1, 0, 40.0);
    expect_drained(0, "first access after the core reset of a full queue");
    expect_register(A_IRQ_ENABLE, 0, "IRQ_ENABLE after the core reset");
    expect_parked(0, "after the core reset");
    wait_init();
    wr(A_IRQ_ENABLE, 32'h20);
    expect_irq(0, "enabled after the core reset");
    wait_core(500);
    expect_drained(0, "core reset of a full queue");

    // core reset of a part-full queue
    $display("%t core reset of a part-full park queue", $realtime);
    q = pick_empty(0);
    fence_bucket(q);
    for (int i = 0; i < 5; i++) park_update(i % 2 ? OP_DELETE : OP_INSERT, key_at(4'b0001, q), 32'hE600_0000 + i);
    expect_parked(5, "part-full queue");
    expect_irq(0, "enabled, queue not drained");
    pulse_reset(1, 0, 40.0);
    wr(A_IRQ_ENABLE, 32'h20);
    $display("%t IRQ_ENABLE written in the first access after the core reset", $realtime);
    expect_register(A_IRQ_ENABLE, 32'h20, "IRQ_ENABLE after the core reset");
    expect_drained(0, "core reset of a part-full queue");
    expect_irq(0, "enabled after the core reset");
    wait_init();
    wait_core(500);
    expect_drained(0, "after table initialization");

    // drained again after the core reset, by a delete that finds no entry
    $display("%t drained by a replayed delete after the core reset", $realtime);
    q = pick_empty(0);
    fence_bucket(q);
    park_update(OP_DELETE, key_at(4'b0001, q), 0);
    expect_irq(0, "enabled, queue not drained");
    repair_bucket(0, q);
    expect_drained(1, "drained by a replayed delete that found no entry");
    expect_irq(1, "enabled before the set");
    wr(A_IRQ_STATUS, 32'h20);
    expect_drained(0, "clear of bit 5");
    expect_irq(0, "after the clear");
    audit();
  endtask

  // ---------------------------------------------------------------------------
  // Repair, bank and register reset rules

  // Print the verdict of one directed check from the errors that it added.
  function void verdict(string what, int errors_before);
    if (errors == errors_before) $display("%t %s: PASS", $realtime, what);
    else $display("%t %s: FAIL (%0d errors)", $realtime, what, errors - errors_before);
  endfunction

  // Look a key up and compare every result with the given outcome, apart from the model.
  task expect_lookups(bit [79:0] key, bit hit, bit [31:0] data, string what, int times = 2);
    int wrong = 0;
    watched.delete();
    watch[key] = 1;
    present(key, times);
    watch.delete(key);
    foreach (watched[i])
      if (watched[i].hit !== hit || watched[i].data !== (hit ? data : 32'b0)) begin
        wrong++;
        $display("%t %s: lookup of %020h gave hit %b data %08h", $realtime, what, key, watched[i].hit,
                 watched[i].data);
      end
    if (wrong > 0)
      fail($sformatf("%s: %0d of %0d lookups of %020h did not give %s", what, wrong, watched.size(), key,
                     hit ? $sformatf("a hit with %08h", data) : "a miss"));
    else $display("%t %s: %0d lookups of %020h give %s", $realtime, what, watched.size(), key,
                  hit ? $sformatf("a hit with %08h", data) : "a miss");
  endtask

  // Fill bucket f0 of way 0 and, behind it, buckets c1, d2 and e3 of ways 1 to 3.
  task fill_behind(int f0, int c1, int d2, int e3, output bit [79:0] fillers[$]);
    int target[4] = '{f0, c1, d2, e3};
    fillers.delete();
    for (int w = 0; w < WAYS; w++)
      for (int s = 0; s < SLOTS; s++) begin
        bit [79:0] key = key_at(4'((1 << (w + 1)) - 1), target[0], target[1], target[2], target[3]);
        ins(key, 32'hF000_0000 | 32'(4 * w + s));
        fillers.push_back(key);
      end
  endtask

  // Pick bucket b of way 0 and full buckets of ways 1 to 3 for keys of b.
  task full_elsewhere(output int b, output int target[4], output bit [79:0] fillers[$]);
    int f0;
    b = pick_empty(0);
    do f0 = pick_empty(0, parity(b)); while (f0 == b);
    target[0] = b;
    target[1] = pick_empty(1);
    target[2] = pick_empty(2, parity(b));
    target[3] = pick_empty(3, parity(b));
    fill_behind(f0, target[1], target[2], target[3], fillers);
  endtask

  // A REPAIR of a bucket that is not fenced, sent right after a hit of a hot key and about 12
  // visits before the sweeper reaches the key's index, must leave the key's hit bit set for that
  // visit. A cold key beside it ages out at the same visit, which shows that the visit came.
  task test_repair_hits();
    int interval = 40;
    int errors_before = errors;
    int b = 32 + $urandom_range(191);
    bit [79:0] hot_key;
    bit [79:0] cold_key;
    longint start;
    longint repair_at;
    longint quiet_end;
    longint next_lookup;
    void'($value$plusargs("hit_bucket=%d", b));
    start_up();
    live_pct = 0;
    bank_pct = 0;
    hot_pct = 0;
    lkp_mode = 0;
    $display("%t REPAIR beside a hot key of bucket %02h", $realtime, b);

    // hot key in slot 0 and cold key in slot 1 of bucket b in way 0
    hot_key = key_at(4'b0001, b);
    cold_key = key_at(4'b0001, b);
    ins(hot_key, 32'hF100_0001);
    ins(cold_key, 32'hF100_0002);
    if (model.now_view().find(0, b, hot_key) != 0 || model.now_view().find(0, b, cold_key) != 1)
      fail("hot and cold keys not in slots 0 and 1 of way 0");

    // sweep from index 0 and hit the hot key every 300 cycles into the second pass
    wr(A_SWEEP_INTERVAL, interval);
    start = vif.cyc;
    repair_at = start + longint'(256 + b - 12) * (interval + 1);
    next_lookup = vif.cyc;
    while (vif.cyc < repair_at) begin
      if (vif.cyc >= next_lookup) begin
        forced.push_back(hot_key);
        next_lookup += 300;
      end
      wait_core(1);
    end

    // last hit, then the REPAIR and 800 cycles without a lookup of the key
    present(hot_key);
    quiet_end = vif.cyc + 800;
    $display("%t REPAIR of way 1 bucket %02h, %0d cycles into the sweep", $realtime, b, vif.cyc - start);
    model.open_version(vif.cyc, "cold key aged out", 1);
    model.clear_entry(0, b, 1);
    model.age_count++;
    model.age_last = {18'b0, 8'(b), 2'd0, 4'b0010};
    shadow_drop(cold_key);
    gone.push_back(cold_key);
    command({18'b0, 8'(b), 2'd1, 4'(OP_REPAIR)});
    check_field(A_REPAIR_RESULT, 32'hFFFF_FFFF, 32'h0001_0000, "REPAIR of a bucket not fenced");
    while (vif.cyc < quiet_end) wait_core(1);
    model.settle_all(vif.cyc);
    model.busy_loose = 0;

    // the visit of index b aged the cold key alone
    check_field(A_AGE_COUNT, 32'hFFFF, 1, "age-outs after the visit of the hot key's index");
    check_field(A_AGE_LAST, 32'hFFFF_FFFF, {18'b0, 8'(b), 2'd0, 4'b0010}, "age-out of the visit");
    expect_lookups(hot_key, 1, 32'hF100_0001, "hot key after the visit");
    wr(A_SWEEP_INTERVAL, 0);
    wait_core(100);
    audit();
    verdict("REPAIR keeps the hit bits of a hot key", errors_before);
  endtask

  // Load one key twice into the bank for a fenced bucket whose keys find no slot in another way,
  // and repair. The key must be written back once, so a DELETE removes it. With spare set, one
  // slot of the keys' way-1 bucket is free and the first bank key moves into it.
  task repair_twice(bit spare);
    int errors_before = errors;
    int b;
    int target[4];
    int last;
    bit [79:0] fillers[$];
    bit [79:0] first;
    bit [79:0] second;
    bit [79:0] bad;
    bit [79:0] twice;
    bit [31:0] expected = spare ? 32'h0000_0211 : 32'h0000_0310;
    string what = spare ? "key loaded twice beside a moved key" : "key loaded twice";
    start_up();
    probe_bank();
    live_pct = 0;
    bank_pct = 0;
    hot_pct = 0;
    lkp_mode = 0;
    full_elsewhere(b, target, fillers);
    $display("%t %s, bucket %02h of way 0", $realtime, what, b);

    // two keys and an entry stored with two bits flipped, fenced by a lookup
    first = key_at(4'hF, target[0], target[1], target[2], target[3]);
    second = key_at(4'hF, target[0], target[1], target[2], target[3]);
    bad = key_at(4'hF, target[0], target[1], target[2], target[3]);
    twice = key_at(4'hF, target[0], target[1], target[2], target[3]);
    ins(first, 32'hF200_0001);
    ins(second, 32'hF200_0002);
    inject(2);
    ins(bad, 32'hF200_0003);
    present(bad);
    rd_quiet(A_FENCE_EVENT0);
    shadow_drop(bad);
    gone.push_back(bad);
    if (spare) del(fillers[SLOTS]);

    // bank entries for both keys and two for the third, then the repair
    shadow_put(twice, 32'hF200_0004);
    plan = '{first, second, twice, twice};
    plan_only = 1;
    repair_bucket(0, b);
    check_field(A_REPAIR_RESULT, 32'hFFFF_FFFF, expected, what);
    expect_lookups(twice, 1, 32'hF200_0004, "key loaded twice, after the repair");

    // one DELETE removes it
    send_update(OP_DELETE, twice, 0, last);
    $display("%t DELETE of the key loaded twice: LAST %0d", $realtime, last);
    if (last != L_DONE) fail($sformatf("DELETE of the key loaded twice gave LAST %0d", last));
    expect_lookups(twice, 0, 0, "key loaded twice, after its DELETE", 3);
    gone.push_back(twice);
    audit();
    verdict(what, errors_before);
  endtask

  task test_repair_twice();
    repair_twice(0);
    repair_twice(1);
  endtask

  // A parked INSERT of a fifth key for a fenced bucket whose keys find no slot elsewhere. The
  // repair writes four keys back and leaves the fifth in the bank, and its replay finds the table
  // full. The key must then go with a DELETE, or with an INSERT into a freed slot, which takes
  // the bank entry with it.
  task bank_leftover(bit refill);
    int errors_before = errors;
    int b;
    int target[4];
    int last;
    bit [79:0] fillers[$];
    bit [79:0] keys[$];
    bit [79:0] bad;
    bit [79:0] left;
    string what = refill ? "key left in the bank, stored again" : "key left in the bank, deleted";
    start_up();
    probe_bank();
    live_pct = 0;
    bank_pct = 0;
    hot_pct = 0;
    lkp_mode = 0;
    full_elsewhere(b, target, fillers);
    $display("%t %s, bucket %02h of way 0", $realtime, what, b);

    // three keys and a bad entry, fenced by a lookup, then the parked insert
    for (int i = 0; i < 3; i++) begin
      keys.push_back(key_at(4'hF, target[0], target[1], target[2], target[3]));
      ins(keys[i], 32'hF300_0000 + 32'(i));
    end
    bad = key_at(4'hF, target[0], target[1], target[2], target[3]);
    inject(2);
    ins(bad, 32'hF300_0003);
    present(bad);
    rd_quiet(A_FENCE_EVENT0);
    left = key_at(4'hF, target[0], target[1], target[2], target[3]);
    insert(left, 32'hF300_0010, last);
    if (last != L_PARKED) fail($sformatf("insert into a fenced bucket gave LAST %0d", last));
    wr(A_IRQ_STATUS, 32'h3F);

    // five bank entries, the parked key last
    plan = '{keys[0], keys[1], keys[2], bad, left};
    plan_only = 1;
    repair_bucket(0, b);
    check_field(A_REPAIR_RESULT, 32'hFFFF_FFFF, 32'h0000_1400, "repair of five keys into four slots");
    check_field(A_IRQ_STATUS, 32'h04, 32'h04, "parked insert replayed into a full table");
    check_field(A_STATUS, 32'hFF00, 0, "after the replay");
    expect_lookups(left, 1, 32'hF300_0010, "key left in the bank");

    // the key goes, with its bank entry
    if (refill) begin
      del(fillers[SLOTS]);
      insert(left, 32'hF300_0020, last);
      $display("%t INSERT of the key into a freed slot: LAST %0d", $realtime, last);
      if (last != L_DONE) fail($sformatf("INSERT into a freed slot gave LAST %0d", last));
      check_field(A_BANK_VALID, 32'hFFFF, 0, "bank after the INSERT");
      expect_lookups(left, 1, 32'hF300_0020, "key after the INSERT");
    end
    send_update(OP_DELETE, left, 0, last);
    $display("%t DELETE of the key: LAST %0d", $realtime, last);
    if (last != L_DONE) fail($sformatf("DELETE of the key gave LAST %0d", last));
    check_field(A_BANK_VALID, 32'hFFFF, 0, "bank after the DELETE");
    expect_lookups(left, 0, 0, "key after its DELETE", 3);
    gone.push_back(left);
    audit();
    verdict(what, errors_before);
  endtask

  task test_bank_delete();
    bank_leftover(0);
    bank_leftover(1);
  endtask

  // Pulse the register reset and read STATUS at once. The read must be the only entry of the
  // command FIFO, so it is answered within a few cycles, or after the job in flight with slack.
  task read_after_reset(string what, output bit [31:0] status, input int slack = 0);
    int cycles;
    bit acked;
    real released;
    pulse_reset(0, 1, 32.0);
    released = $realtime;
    reg_access(0, A_STATUS, 0, status, cycles, acked);
    $display("%t %s: STATUS read after the register reset gives %08h after %0d cycles", $realtime, what,
             status, cycles);
    if (!acked) fail($sformatf("%s: STATUS read after the register reset not acknowledged", what));
    else if (cycles > 20 + slack)
      fail($sformatf("%s: STATUS read after the register reset waited %0d cycles (%0.1f ns)", what, cycles,
                     last_ack_time - released));
  endtask

  // Write a DELETE that the sequencer holds, without the model running it.
  task held_delete(bit [79:0] key);
    bit acked;
    raw_stage(key);
    raw_write(A_COMMAND, OP_DELETE, acked);
    if (!acked) fail("held DELETE not acknowledged");
    model.hold(A_COMMAND, OP_DELETE, vif.cyc);
  endtask

  // Check that stored keys survived the DELETEs that a register reset dropped.
  task expect_kept(bit [79:0] keys[$], string what);
    bit [31:0] where;
    foreach (keys[i]) begin
      locate(keys[i], where);
      if (!where[0]) fail($sformatf("%s: held DELETE of %020h ran after the register reset", what, keys[i]));
    end
  endtask

  // Three DELETEs wait behind a repair that moves a full bank of keys.
  task held_behind_repair();
    int errors_before = errors;
    int b = pick_empty(0);
    int cycles;
    bit acked;
    bit [31:0] status;
    bit [79:0] stored[$];
    bit [79:0] bad = key_at(4'b0001, b);
    string what = "commands held behind a repair";
    $display("%t %s", $realtime, what);
    for (int i = 0; i < 3; i++) begin
      stored.push_back(random_key());
      ins(stored[i], 32'hF400_0000 + 32'(i));
    end
    inject(2);
    ins(bad, 32'hF400_0010);
    present(bad);
    rd_quiet(A_FENCE_EVENT0);

    // Fill the bank for the bucket, each key with a free slot in way 1. Keep the keys to 15,
    // because REPAIR_RESULT counts the moved keys in four bits.
    plan = '{bad};
    for (int i = 1; i < model.bank_entries && i < 15; i++) begin
      bit [79:0] key = key_at(4'b0001, b);
      shadow_put(key, 32'hF400_0100 + 32'(i));
      plan.push_back(key);
    end
    plan_only = 1;
    lkp_mode = 1;
    repair_bucket(0, b, 0);
    reg_access(0, A_STATUS, 0, status, cycles, acked);
    $display("%t repair of %0d keys started: STATUS %08h", $realtime, plan.size(), status);
    if (!status[1]) fail($sformatf("%s: repair ended before the commands were sent", what));

    // three DELETEs, then the register reset 150 ns later
    foreach (stored[i]) held_delete(stored[i]);
    #150.0;
    read_after_reset(what, status);
    if (!status[1]) fail($sformatf("%s: STATUS %08h after the register reset, repair no longer busy", what, status));
    wait_repair();
    model.run_held();
    lkp_mode = 0;
    expect_kept(stored, what);
    if (errors == errors_before) audit();
    verdict(what, errors_before);
  endtask

  // A DELETE waits behind the replay pass of 20 parked inserts.
  task held_behind_pass();
    int errors_before = errors;
    int q = pick_empty(0);
    int tries = 0;
    int cycles;
    int last;
    bit acked;
    bit [31:0] status;
    bit [79:0] stored[$];
    bit [79:0] bad = key_at(4'b0001, q);
    string what = "command held behind a replay pass";
    $display("%t %s", $realtime, what);
    stored.push_back(random_key());
    ins(stored[0], 32'hF500_0000);
    inject(2);
    ins(bad, 32'hF500_0001);
    present(bad);
    rd_quiet(A_FENCE_EVENT0);
    for (int i = 0; i < 20; i++) begin
      insert(key_at(4'b0001, q), 32'hF500_0100 + 32'(i), last);
      if (last != L_PARKED) fail($sformatf("insert %0d behind the fence gave LAST %0d", i, last));
    end

    // repair, and wait for the pass to start
    plan = '{bad};
    plan_only = 1;
    lkp_mode = 1;
    repair_bucket(0, q, 0);
    do begin
      wait_reg(4);
      reg_access(0, A_STATUS, 0, status, cycles, acked);
      tries++;
    end while (status[1] && tries < 400);
    $display("%t repair done, pass under way: STATUS %08h", $realtime, status);
    if (status[15:8] < 8) fail($sformatf("%s: %0d updates left in the pass", what, status[15:8]));

    // One DELETE, then the register reset 150 ns later. The read after it still waits for the
    // replayed update in flight, which takes two idle slots of one in 128 cycles.
    held_delete(stored[0]);
    #150.0;
    read_after_reset(what, status, int'(2 * 128 * vif.period_ns / REG_PERIOD) + 1);
    if (status[15:8] == 0) fail($sformatf("%s: STATUS %08h after the register reset, pass over", what, status));
    wait_repair();
    model.run_held();
    lkp_mode = 0;
    expect_kept(stored, what);
    if (errors == errors_before) audit();
    verdict(what, errors_before);
  endtask

  // A COMMAND with a bad opcode waits for table initialization after a core reset.
  task held_during_init();
    int errors_before = errors;
    bit acked;
    bit [31:0] status;
    bit [31:0] last;
    real cycles;
    string what = "command held during initialization";
    $display("%t %s", $realtime, what);
    pulse_reset(1, 0, 40.0);
    raw_write(A_COMMAND, 32'h0000_000F, acked);
    cycles = (last_ack_time - core_leave_time) / vif.period_ns;
    $display("%t bad command acknowledged %0.0f core cycles after the core left reset", $realtime, cycles);
    if (!acked || cycles > 150.0) fail($sformatf("%s: bad command not held by initialization", what));
    model.hold(A_COMMAND, 32'h0000_000F, vif.cyc);
    read_after_reset(what, status);
    wait_init();
    model.run_held();
    rd(A_LAST, last);
    $display("%t after initialization: LAST %0d", $realtime, last);
    if (last != L_DONE) fail($sformatf("%s: LAST %0d after initialization, the held command ran", what, last));
    verdict(what, errors_before);
  endtask

  task test_held_commands();
    start_up();
    probe_bank();

    // random lookups only, since a dropped DELETE that ran would fail every lookup of its key
    live_pct = 0;
    bank_pct = 0;
    hot_pct = 0;
    held_behind_repair();
    held_behind_pass();
    held_during_init();
  endtask

  // Check the result of this cycle and present the next key.
  function void core_cycle();
    bit expect_result;
    lookup_t l;
    string why;

    // drop results of lookups that a core reset killed
    if (core_kill_time >= 0.0 && vif.core_rise_time > core_kill_time) begin
      pending.delete();
      core_kill_time = -1.0;
    end

    if (!monitor_on) pending.delete();
    expect_result = pending.size() > 0 && pending[0].cyc == vif.cyc - LATENCY;
    if (pending.size() > 0 && pending[0].cyc < vif.cyc - LATENCY) begin
      fail($sformatf("lookup of cycle %0d lost", pending[0].cyc));
      void'(pending.pop_front());
    end
    if (core_kill_time >= 0.0) begin
      // the reset came after this cycle's edge, so the result is free
      if (expect_result) void'(pending.pop_front());
    end else if (!monitor_on) begin
    end else if (vif.res_valid !== expect_result) begin
      fail($sformatf("res_valid %b, expected %b", vif.res_valid, expect_result));
      if (expect_result) void'(pending.pop_front());
    end else if (expect_result) begin
      l = pending.pop_front();
      results++;
      if (watch.exists(l.key)) begin
        watched.push_back('{l.cyc, l.key, vif.res_hit, vif.res_fence_hit, vif.res_data});
        if (vif.res_hit) begin
          model.hit_loose = 1;
          model.mark_hit(l.key);
        end
      end else if (!model.check_lookup(l.key, l.cyc, vif.res_hit, vif.res_fence_hit, vif.res_data, why)) begin
        fail($sformatf("lookup %020h of cycle %0d: hit %b fence %b data %08h, model%s", l.key, l.cyc,
                       vif.res_hit, vif.res_fence_hit, vif.res_data, why));
      end
      checked++;
      if (vif.res_hit) hits_seen++;
      if (vif.res_fence_hit) fences_seen++;
    end
    if (monitor_on && vif.res_valid !== 1'b1 && {vif.res_hit, vif.res_fence_hit, vif.res_data} !== '0)
      fail($sformatf("result outputs not zero without res_valid: %b %b %08h", vif.res_hit, vif.res_fence_hit,
                     vif.res_data));
    if (vif.cyc % 64 == 0) model.prune(vif.cyc);

    // present the next key
    if (forced.size() > 0 && (lkp_mode == 0 || lookup_slot())) begin
      vif.lkp_valid = 1;
      vif.lkp_key = forced.pop_front();
    end else if (lookup_slot()) begin
      vif.lkp_valid = 1;
      vif.lkp_key = pick_key();
    end else begin
      vif.lkp_valid = 0;
      vif.lkp_key = random_key();
    end
    if (vif.res_valid === 1'b1) res_count++;
    if (vif.lkp_valid) begin
      presented++;
      if (!core_in_reset && vif.cyc >= core_first_ok) pending.push_back('{vif.cyc, vif.lkp_key});
    end
  endfunction

  bit ack_before = 0;
  bit both_up_before = 0;
  bit regs_were_reset = 0;
  real first_ack_edge = 0.0;

  // Check the register port outputs before each rising edge.
  function void reg_cycle();
    bit ack_rose = vif.reg_ack === 1'b1 && !ack_before;
    bit both_up = vif.reg_rst_n === 1'b1 && vif.core_rst_n === 1'b1;
    ack_before = vif.reg_ack === 1'b1;

    // Take the eighth reg_clk edge after the later release as the first that may acknowledge, once
    // the register side has been reset. The next edge is the first after the release.
    if (vif.reg_rst_n !== 1'b1) regs_were_reset = 1;
    if (both_up && !both_up_before && regs_were_reset) begin
      first_ack_edge = $realtime + 0.1 + 7.0 * REG_PERIOD;
      regs_were_reset = 0;
    end
    both_up_before = both_up;
    if (!monitor_on) return;
    if (ack_rose && vif.reg_rise_time < first_ack_edge - 0.05)
      fail($sformatf("reg_ack rose at reg_clk edge %0d after the release", 8 - int'((first_ack_edge - vif.reg_rise_time) / REG_PERIOD)));

    // The register side is in reset from the fall of reg_rst_n, so no acknowledge may rise at a later edge.
    if (ack_rose && reg_in_reset && vif.reg_rise_time > reg_fall_time)
      fail($sformatf("reg_ack rose at the reg_clk edge %0.3f ns after reg_rst_n fell", vif.reg_rise_time - reg_fall_time));
    // The acknowledge of a request cut by a reset may stay up until the
    // second reg_clk edge after the reset is asserted.
    if (vif.reg_ack === 1'b1 && vif.reg_req !== 1'b1 && $realtime > ack_grace_until) fail("reg_ack without reg_req");
    if (vif.reg_ack !== 1'b1 || vif.reg_write !== 1'b0)
      if (vif.reg_rdata !== 32'b0) fail($sformatf("reg_rdata %08h outside a read acknowledge", vif.reg_rdata));
    if (vif.reg_ack === 1'b1 && $realtime > ack_grace_until && $realtime < ack_ok_time)
      fail("reg_ack during or right after a reset");
    if ($isunknown({vif.reg_ack, vif.reg_irq}) && !core_in_reset && !reg_in_reset && $realtime > ack_ok_time)
      fail("register port outputs unknown");

    // Expect reg_irq low from the second reg_clk edge in a register reset. The netlist's reset synchronizer
    // takes one edge more than the RTL's.
    if (vif.reg_rst_n === 1'b0 && vif.reg_rise_time > reg_fall_time + REG_PERIOD && vif.reg_irq !== 1'b0)
      fail($sformatf("reg_irq %b during the register reset", vif.reg_irq));
  endfunction

  task select(string test);
    case (test)
      "workload": test_workload();
      "registers": test_registers();
      "fence": test_fence();
      "repair": test_repair();
      "park": test_park();
      "pass_order": test_pass_order();
      "aging": test_aging();
      "fifo": test_fifo();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "reset_both": test_reset_both();
      "mixed": test_mixed();
      "code": code_sweep();
      "drained": test_drained();
      "repair_hits": test_repair_hits();
      "repair_twice": test_repair_twice();
      "bank_delete": test_bank_delete();
      "held_commands": test_held_commands();
      default: fail({"unknown test ", test});
    endcase
  endtask

  // Run one test, and those that +then lists after it, and report
  task run(string test);
    string then = "";
    $display("%t test %s, core period %0.3f ns", $realtime, test, vif.period_ns);
    select(test);
    void'($value$plusargs("then=%s", then));
    while (then != "") begin
      int cut = 0;
      string next;
      while (cut < then.len() && then[cut] != ",") cut++;
      next = then.substr(0, cut - 1);
      then = cut < then.len() - 1 ? then.substr(cut + 1, then.len() - 1) : "";
      lkp_mode = 0;
      drain();
      $display("%t test %s", $realtime, next);
      select(next);
    end
    lkp_mode = 0;
    drain();
    if (model.note != "") $display("%t note: %s", $realtime, model.note);
    $display("%t %0d results checked, %0d hits, %0d fence hits", $realtime, checked, hits_seen, fences_seen);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask
endclass
