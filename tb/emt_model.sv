// Exact-match slice reference model
`timescale 1ns / 1ps

package emt_model_pkg;

  localparam int WAYS = 4;
  localparam int BUCKETS = 256;
  localparam int SLOTS = 4;
  localparam int BANK_MAX = 16;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // register addresses
  localparam bit [11:0] A_KEY0 = 12'h000;
  localparam bit [11:0] A_KEY1 = 12'h004;
  localparam bit [11:0] A_KEY2 = 12'h008;
  localparam bit [11:0] A_ID = 12'h010;
  localparam bit [11:0] A_RESULT = 12'h014;
  localparam bit [11:0] A_COMMAND = 12'h018;
  localparam bit [11:0] A_STATUS = 12'h01C;
  localparam bit [11:0] A_LAST = 12'h020;
  localparam bit [11:0] A_LOCATE_RESULT = 12'h024;
  localparam bit [11:0] A_LOCATE_DATA = 12'h028;
  localparam bit [11:0] A_IRQ_STATUS = 12'h02C;
  localparam bit [11:0] A_IRQ_ENABLE = 12'h030;
  localparam bit [11:0] A_SWEEP_INTERVAL = 12'h034;
  localparam bit [11:0] A_CORRECTED_COUNT = 12'h038;
  localparam bit [11:0] A_AGE_COUNT = 12'h03C;
  localparam bit [11:0] A_AGE_LAST = 12'h040;
  localparam bit [11:0] A_REJECT_COUNT = 12'h044;
  localparam bit [11:0] A_REPAIR_RESULT = 12'h048;
  localparam bit [11:0] A_FENCE_EVENT0 = 12'h050;
  localparam bit [11:0] A_BANK_VALID = 12'h060;
  localparam bit [31:0] ID_VALUE = 32'h454D_5401;

  // opcodes
  localparam int OP_INSERT = 1;
  localparam int OP_DELETE = 2;
  localparam int OP_LOCATE = 3;
  localparam int OP_BANK_WRITE = 4;
  localparam int OP_BANK_CLEAR = 5;
  localparam int OP_REPAIR = 6;
  localparam int OP_INJECT = 7;
  localparam int OP_AGE = 8;

  // LAST codes
  localparam int L_DONE = 0;
  localparam int L_PARKED = 1;
  localparam int L_REJECTED = 2;
  localparam int L_FULL = 3;
  localparam int L_NOT_FOUND = 4;
  localparam int L_BAD = 5;

  // IRQ_STATUS bits
  localparam int IRQ_FENCE = 0;
  localparam int IRQ_REJECT = 1;
  localparam int IRQ_FULL = 2;
  localparam int IRQ_REPAIR = 3;
  localparam int IRQ_CORRECTED = 4;
  localparam int IRQ_DRAINED = 5;

  // entry status after decode
  localparam byte ST_CLEAN = 0;
  localparam byte ST_CORRECTED = 1;
  localparam byte ST_BAD = 2;

  function automatic bit [7:0] poly(int way);
    case (way)
      0: return 8'h07;
      1: return 8'h1D;
      2: return 8'h2F;
      default: return 8'h9B;
    endcase
  endfunction

  function automatic bit [7:0] bucket_of(int way, bit [79:0] key);
    bit [7:0] r = 0;
    bit [7:0] p = poly(way);
    bit feedback;
    for (int i = 79; i >= 0; i--) begin
      feedback = r[7] ^ key[i];
      r = r << 1;
      if (feedback) r = r ^ p;
    end
    return r;
  endfunction

  // Check bits c[6:0] are the XOR of the codeword positions of the set data bits.
  function automatic bit [7:0] check_bits(bit [112:0] d);
    bit [7:0] c = 0;
    int j = 0;
    for (int pos = 1; pos <= 120; pos++) begin
      if ((pos & (pos - 1)) == 0) continue;
      if (d[j]) c[6:0] = c[6:0] ^ 7'(pos);
      j++;
    end
    c[7] = (^d) ^ (^c[6:0]);
    return c;
  endfunction

  function automatic bit [127:0] encode(bit [112:0] d);
    return {7'b0, check_bits(d), d};
  endfunction

  function automatic int data_index(int pos);
    int powers = 0;
    for (int k = 1; k <= pos; k = k * 2) powers++;
    return pos - 1 - powers;
  endfunction

  function automatic void decode(bit [127:0] word, output bit [112:0] d, output byte status);
    bit [7:0] again = check_bits(word[112:0]);
    bit [6:0] s = word[119:113] ^ again[6:0];
    bit p = ^word[120:0];
    d = word[112:0];
    status = ST_CLEAN;
    if (!p && s == 0) return;
    if (!p || s > 120) begin
      status = ST_BAD;
      return;
    end
    status = ST_CORRECTED;
    if (s != 0 && (s & (s - 1)) != 0) d[data_index(s)] = ~d[data_index(s)];
  endfunction

  function automatic bit [112:0] make_entry(bit [79:0] key, bit [31:0] result);
    return {1'b1, result, key};
  endfunction

  // Solve for a key near base whose buckets match target in the ways of mask.
  function automatic bit solve_key(bit [79:0] base, bit [3:0] mask, bit [7:0] target[4],
                                   output bit [79:0] key);
    bit [79:0] rows[32];
    bit rhs[32];
    int pivot[32];
    int n = 0;
    int r = 0;
    bit [79:0] flips = 0;
    bit [79:0] row;
    bit [7:0] delta;
    bit [7:0] column[80];
    key = base;
    for (int w = 0; w < WAYS; w++) begin
      if (!mask[w]) continue;
      for (int i = 0; i < 80; i++) column[i] = bucket_of(w, 80'(1) << i);
      delta = bucket_of(w, base) ^ target[w];
      for (int j = 0; j < 8; j++) begin
        row = 0;
        for (int i = 0; i < 80; i++) row[i] = column[i][j];
        rows[n] = row;
        rhs[n] = delta[j];
        n++;
      end
    end

    // reduce to row echelon form
    for (int c = 0; c < 80 && r < n; c++) begin
      int p = -1;
      bit t;
      for (int k = r; k < n; k++)
        if (rows[k][c]) begin
          p = k;
          break;
        end
      if (p < 0) continue;
      row = rows[r];
      rows[r] = rows[p];
      rows[p] = row;
      t = rhs[r];
      rhs[r] = rhs[p];
      rhs[p] = t;
      for (int k = 0; k < n; k++)
        if (k != r && rows[k][c]) begin
          rows[k] = rows[k] ^ rows[r];
          rhs[k] = rhs[k] ^ rhs[r];
        end
      pivot[r] = c;
      r++;
    end
    for (int k = r; k < n; k++) if (rhs[k]) return 0;
    for (int k = 0; k < r; k++) flips[pivot[k]] = rhs[k];
    key = base ^ flips;
    return 1;
  endfunction

  typedef struct {
    bit hit;
    bit fence_hit;
    bit [31:0] data;
  } outcome_t;

  typedef struct {
    int op;
    bit [79:0] key;
    bit [31:0] result;
    bit [7:0] bucket[4];
    bit [3:0] ways;
    longint seq;
  } park_t;

  typedef struct {
    bit [11:0] addr;
    bit [31:0] data;
    bit [79:0] key;
    bit [31:0] result;
    longint issued;
  } held_t;

  // Table contents as a lookup sees them
  class emt_view;
    // dynamic arrays copy as a whole, indexed by at() and fence_at()
    bit [112:0] entries[];
    byte states[];
    bit hits[];
    bit fences[];
    bit bank_valid[];
    bit [79:0] bank_key[];
    bit [31:0] bank_result[];
    bit [1:0] bank_way[];
    bit [7:0] bank_bucket[];
    longint issued;
    longint settle;
    bit manual;
    string label;

    function new(bit empty = 1);
      issued = 0;
      settle = 0;
      manual = 0;
      if (!empty) return;
      entries = new[WAYS * BUCKETS * SLOTS];
      states = new[WAYS * BUCKETS * SLOTS];
      hits = new[WAYS * BUCKETS * SLOTS];
      fences = new[WAYS * BUCKETS];
      bank_valid = new[BANK_MAX];
      bank_key = new[BANK_MAX];
      bank_result = new[BANK_MAX];
      bank_way = new[BANK_MAX];
      bank_bucket = new[BANK_MAX];
    endfunction

    function emt_view copy();
      emt_view v = new(0);
      v.entries = entries;
      v.states = states;
      v.hits = hits;
      v.fences = fences;
      v.bank_valid = bank_valid;
      v.bank_key = bank_key;
      v.bank_result = bank_result;
      v.bank_way = bank_way;
      v.bank_bucket = bank_bucket;
      return v;
    endfunction

    function int at(int w, int b, int s);
      return (w * BUCKETS + b) * SLOTS + s;
    endfunction

    function bit [112:0] entry(int w, int b, int s);
      return entries[at(w, b, s)];
    endfunction

    function byte status(int w, int b, int s);
      return states[at(w, b, s)];
    endfunction

    function bit hit(int w, int b, int s);
      return hits[at(w, b, s)];
    endfunction

    function void set_hit(int w, int b, int s, bit value);
      hits[at(w, b, s)] = value;
    endfunction

    function bit fence(int w, int b);
      return fences[w * BUCKETS + b];
    endfunction

    function void set_fence(int w, int b, bit value);
      fences[w * BUCKETS + b] = value;
    endfunction

    function void put(int w, int b, int s, bit [112:0] value, byte state);
      entries[at(w, b, s)] = value;
      states[at(w, b, s)] = state;
    endfunction

    function bit corrupt(int w, int b);
      for (int s = 0; s < SLOTS; s++) if (status(w, b, s) == ST_BAD) return 1;
      return 0;
    endfunction

    // Treat an undetected uncorrectable entry as fenced, because the first read fences it.
    function bit fenced(int w, int b);
      return fence(w, b) || corrupt(w, b);
    endfunction

    function bit used(int w, int b, int s);
      return status(w, b, s) != ST_BAD && entry(w, b, s)[112];
    endfunction

    function int find(int w, int b, bit [79:0] key);
      if (fenced(w, b)) return -1;
      for (int s = 0; s < SLOTS; s++) if (used(w, b, s) && entry(w, b, s)[79:0] == key) return s;
      return -1;
    endfunction

    function int free_slot(int w, int b);
      if (fenced(w, b)) return -1;
      for (int s = 0; s < SLOTS; s++) if (!used(w, b, s)) return s;
      return -1;
    endfunction

    function int bank_find(bit [79:0] key, int entries);
      for (int i = 0; i < entries; i++) if (bank_valid[i] && bank_key[i] == key) return i;
      return -1;
    endfunction

    // Several copies with different results make the returned result free.
    function void outcome(bit [79:0] key, bit [7:0] bucket[4], int entries,
                          output outcome_t o, output bit many);
      int n = 0;
      o.hit = 0;
      o.fence_hit = 0;
      o.data = 0;
      many = 0;
      for (int w = 0; w < WAYS; w++) begin
        int s = find(w, bucket[w], key);
        if (fenced(w, bucket[w])) o.fence_hit = 1;
        if (s >= 0) begin
          if (o.hit && o.data != entry(w, bucket[w], s)[111:80]) many = 1;
          o.hit = 1;
          o.data = entry(w, bucket[w], s)[111:80];
        end
      end
      for (int i = 0; i < entries; i++)
        if (bank_valid[i] && bank_key[i] == key) begin
          if (o.hit && o.data != bank_result[i]) many = 1;
          o.hit = 1;
          o.data = bank_result[i];
        end
      if (o.hit) o.fence_hit = 0;
    endfunction
  endclass

  // Slice state, registers and commands
  class emt_model;
    emt_view views[$];
    int bank_entries = 12;

    bit [79:0] staged;
    bit [31:0] result_reg;
    bit [31:0] sweep_interval;
    bit [5:0] irq_enable;
    bit [5:0] irq_status;
    bit [5:0] irq_maybe;
    int corrected_count;
    bit corrected_loose;
    int age_count;
    bit [31:0] age_last;
    bit age_loose;
    bit age_last_free;
    int reject_count;
    bit [31:0] repair_result;
    bit [31:0] locate_result;
    bit [31:0] locate_data;
    bit [15:0] last_ok;
    bit [31:0] fence_event[WAYS];
    bit fence_loose;
    int inject;
    park_t park[$];
    longint park_seq;
    bit park_loose;
    bit drain_pass;
    bit busy_loose;

    // hit bits set by lookups whose version was free, and the sweeper's next index (-1 once the
    // sweeper ran outside a whole pass)
    bit hit_loose;
    int sweep_next;
    bit pass_open;

    // bucket fenced between an update's read and its write
    int late_way;
    int late_bucket;

    // pending update whose parking the slice may choose
    bit pending_valid;
    int pending_op;
    bit [79:0] pending_key;
    bit [31:0] pending_result;

    // commands that wait at the FIFO head while the sequencer is busy
    held_t waiting[$];

    int errors;
    string note;

    function new();
      reset_core(0);
      reset_reg();
      errors = 0;
    endfunction

    function void reset_core(longint now);
      emt_view v = new();
      v.issued = now;
      v.settle = now;
      v.label = "core reset";
      views.delete();
      views.push_back(v);
      result_reg = 0;
      sweep_interval = 0;
      irq_enable = 0;
      irq_status = 0;
      irq_maybe = 0;
      corrected_count = 0;
      corrected_loose = 0;
      age_count = 0;
      age_last = 0;
      age_loose = 0;
      age_last_free = 0;
      hit_loose = 0;
      sweep_next = 0;
      pass_open = 0;
      late_way = -1;
      late_bucket = 0;
      reject_count = 0;
      repair_result = 0;
      locate_result = 0;
      locate_data = 0;
      last_ok = 16'h0001;
      for (int w = 0; w < WAYS; w++) fence_event[w] = 0;
      fence_loose = 0;
      inject = 0;
      park.delete();
      park_seq = 0;
      park_loose = 0;
      drain_pass = 0;
      busy_loose = 0;
      pending_valid = 0;
      waiting.delete();
    endfunction

    // A register reset also drops the commands that the sequencer has not started.
    function void reset_reg();
      staged = 0;
      waiting.delete();
    endfunction

    // Keep a command that waits at the FIFO head, with the key and result in force.
    function void hold(bit [11:0] addr, bit [31:0] data, longint issued);
      held_t h;
      h.addr = addr;
      h.data = data;
      h.key = staged;
      h.result = result_reg;
      h.issued = issued;
      waiting.push_back(h);
    endfunction

    // Run the held commands once the sequencer is free, each with the key and result of its write.
    function void run_held();
      bit [79:0] key = staged;
      bit [31:0] result = result_reg;
      while (waiting.size() > 0) begin
        held_t h = waiting.pop_front();
        staged = h.key;
        result_reg = h.result;
        void'(write(h.addr, h.data, h.issued));
      end
      staged = key;
      result_reg = result;
    endfunction

    function emt_view now_view();
      return views[views.size() - 1];
    endfunction

    // Open a new table version; lookups between issued and settle may see either.
    function void open_version(longint issued, string label, bit manual = 0);
      emt_view v = now_view().copy();
      v.issued = issued;
      v.settle = NEVER;
      v.manual = manual;
      v.label = label;
      views.push_back(v);
    endfunction

    function void settle_commands(longint issue_limit, longint when);
      foreach (views[i])
        if (views[i].settle == NEVER && !views[i].manual && views[i].issued <= issue_limit)
          views[i].settle = when;
    endfunction

    function void settle_all(longint when);
      foreach (views[i]) if (views[i].settle == NEVER) views[i].settle = when;
    endfunction

    function void prune(longint now);
      while (views.size() > 1 && views[1].settle <= now - 64) void'(views.pop_front());
    endfunction

    function void buckets(bit [79:0] key, output bit [7:0] bucket[4]);
      for (int w = 0; w < WAYS; w++) bucket[w] = bucket_of(w, key);
    endfunction

    // Check one result against every version that the lookup may have seen.
    function bit check_lookup(bit [79:0] key, longint presented, bit hit, bit fence_hit,
                              bit [31:0] data, output string why);
      bit [7:0] bucket[4];
      outcome_t o;
      bit many;
      int seen = 0;
      int matched = -1;
      buckets(key, bucket);
      why = "";
      for (int i = views.size() - 1; i >= 0; i--) begin
        if (views[i].issued > presented) continue;
        views[i].outcome(key, bucket, bank_entries, o, many);
        seen++;
        if (o.hit == hit && o.fence_hit == fence_hit && (o.data == data || (many && hit))) begin
          matched = i;
          break;
        end
        why = {why, $sformatf(" [%s: hit %0d fence %0d data %08h]", views[i].label, o.hit,
                              o.fence_hit, o.data)};
        if (views[i].settle <= presented) break;
      end
      if (matched < 0) return 0;

      // Apply read side effects only where the version seen is certain.
      if (seen == 1 && views[matched].settle <= presented) lookup_effects(key, bucket, matched);
      else if (hit) hit_loose = 1;
      return 1;
    endfunction

    function void lookup_effects(bit [79:0] key, bit [7:0] bucket[4], int from);
      emt_view v = views[from];
      for (int w = 0; w < WAYS; w++) begin
        int s;
        if (v.fence(w, bucket[w])) continue;
        if (v.corrupt(w, bucket[w])) begin
          raise_fence(w, bucket[w], from);
          continue;
        end
        count_corrected(v, w, bucket[w]);

        // set the hit bit in every later version that still holds the entry there
        s = v.find(w, bucket[w], key);
        if (s < 0) continue;
        for (int i = from; i < views.size(); i++)
          if (views[i].find(w, bucket[w], key) == s) views[i].set_hit(w, bucket[w], s, 1);
      end
    endfunction

    // Set the hit bit of a key that a watched lookup found, in every version that holds it. The
    // lookup went unchecked, but the slice keeps the entry through the next sweep visit.
    function void mark_hit(bit [79:0] key);
      bit [7:0] bucket[4];
      buckets(key, bucket);
      foreach (views[i])
        for (int w = 0; w < WAYS; w++) begin
          int s = views[i].find(w, bucket[w], key);
          if (s >= 0) views[i].set_hit(w, bucket[w], s, 1);
        end
    endfunction

    // Count one for the way, however many of its entries were corrected.
    function void count_corrected(emt_view v, int w, int b);
      for (int s = 0; s < SLOTS; s++)
        if (v.status(w, b, s) == ST_CORRECTED) begin
          corrected_count++;
          irq_status[IRQ_CORRECTED] = 1;
          return;
        end
    endfunction

    // Set the fence bit from version from on and log the event.
    function void raise_fence(int w, int b, int from = -1);
      if (from < 0) from = views.size() - 1;
      if (now_view().fence(w, b)) return;
      for (int i = from; i < views.size(); i++) views[i].set_fence(w, b, 1);
      if (!fence_event[w][31]) fence_event[w] = {1'b1, 23'b0, 8'(b)};
      else if (fence_event[w][7:0] != 8'(b)) fence_event[w][30] = 1;
      irq_status[IRQ_FENCE] = 1;
    endfunction

    // Read the key's four buckets as the sequencer does.
    function bit read_buckets(bit [79:0] key, bit [7:0] bucket[4], bit count = 1);
      emt_view v = now_view();
      bit any = 0;
      for (int w = 0; w < WAYS; w++) begin
        if (v.fenced(w, bucket[w])) begin
          raise_fence(w, bucket[w]);
          any = 1;
        end else if (count) count_corrected(v, w, bucket[w]);
      end
      return any;
    endfunction

    function void write_entry(int w, int b, int s, bit [112:0] d, bit insert);
      emt_view v = now_view();
      bit [127:0] word = encode(d);
      bit [112:0] value;
      byte state;
      if (insert && inject == 1) word[0] = ~word[0];
      if (insert && inject == 2) word[1:0] = ~word[1:0];
      if (insert) inject = 0;
      decode(word, value, state);
      v.put(w, b, s, value, state);
      v.set_hit(w, b, s, d[112]);
    endfunction

    function void clear_entry(int w, int b, int s);
      emt_view v = now_view();
      v.put(w, b, s, 0, ST_CLEAN);
      v.set_hit(w, b, s, 0);
    endfunction

    function bit conflict_strict(bit [7:0] bucket[4]);
      foreach (park[i])
        for (int w = 0; w < WAYS; w++) if (park[i].ways[w] && park[i].bucket[w] == bucket[w]) return 1;
      return 0;
    endfunction

    function bit conflict_index(bit [7:0] bucket[4]);
      foreach (park[i])
        for (int w = 0; w < WAYS; w++)
          for (int u = 0; u < WAYS; u++) if (park[i].ways[u] && park[i].bucket[u] == bucket[w]) return 1;
      return 0;
    endfunction

    function void push_park(int op, bit [79:0] key, bit [31:0] result);
      park_t p;
      p.op = op;
      p.key = key;
      p.result = result;
      buckets(key, p.bucket);
      p.ways = 4'hF;
      p.seq = park_seq++;
      park.push_back(p);
    endfunction

    function int park_or_reject(int op, bit [79:0] key, bit [31:0] result);
      if (park.size() >= 128) begin
        reject_count++;
        irq_status[IRQ_REJECT] = 1;
        return L_REJECTED;
      end
      push_park(op, key, result);
      return L_PARKED;
    endfunction

    // Invalidate every bank entry that holds the key; returns 1 if there was one.
    function bit bank_drop(bit [79:0] key);
      emt_view v = now_view();
      bit any = 0;
      for (int i = 0; i < bank_entries; i++)
        if (v.bank_valid[i] && v.bank_key[i] == key) begin
          v.bank_valid[i] = 0;
          any = 1;
        end
      return any;
    endfunction

    // Carry out an insert or delete on an unfenced set of buckets. Either one also clears the
    // key's bank entries, an insert only once it has written the key into a way.
    function int execute(int op, bit [79:0] key, bit [31:0] result, bit [7:0] bucket[4]);
      emt_view v = now_view();
      int s;
      if (op == OP_INSERT) begin
        for (int w = 0; w < WAYS; w++) begin
          s = v.find(w, bucket[w], key);
          if (s >= 0) begin
            write_entry(w, bucket[w], s, make_entry(key, result), 1);
            void'(bank_drop(key));
            return L_DONE;
          end
        end
        for (int w = 0; w < WAYS; w++) begin
          s = v.free_slot(w, bucket[w]);
          if (s >= 0) begin
            write_entry(w, bucket[w], s, make_entry(key, result), 1);
            void'(bank_drop(key));
            return L_DONE;
          end
        end
        irq_status[IRQ_FULL] = 1;
        return L_FULL;
      end
      for (int w = 0; w < WAYS; w++) begin
        s = v.find(w, bucket[w], key);
        if (s >= 0) begin
          clear_entry(w, bucket[w], s);
          void'(bank_drop(key));
          return L_DONE;
        end
      end
      return bank_drop(key) ? L_DONE : L_NOT_FOUND;
    endfunction

    // Name the bucket that a read will fence after the next update's read and before its write.
    function void late_fence(int w, int b);
      late_way = w;
      late_bucket = b;
    endfunction

    // Way that an insert or delete writes, or -1 for none
    function int target(int op, bit [79:0] key, bit [7:0] bucket[4]);
      emt_view v = now_view();
      for (int w = 0; w < WAYS; w++) if (v.find(w, bucket[w], key) >= 0) return w;
      if (op != OP_INSERT) return -1;
      for (int w = 0; w < WAYS; w++) if (v.free_slot(w, bucket[w]) >= 0) return w;
      return -1;
    endfunction

    // Returns 1 when the slice may either park or carry out the update.
    function bit update(int op, bit [79:0] key, bit [31:0] result, longint issued);
      bit [7:0] bucket[4];
      bit fenced;
      int late = late_way;
      int w;
      late_way = -1;
      buckets(key, bucket);
      open_version(issued, op == OP_INSERT ? "insert" : "delete");
      fenced = read_buckets(key, bucket);
      if (fenced || conflict_strict(bucket)) begin
        if (late >= 0) raise_fence(late, late_bucket);
        last_ok = 16'(1) << park_or_reject(op, key, result);
        return 0;
      end
      if (conflict_index(bucket)) begin
        if (late >= 0) raise_fence(late, late_bucket);
        pending_valid = 1;
        pending_op = op;
        pending_key = key;
        pending_result = result;
        return 1;
      end

      // A fence raised after the read refuses a write into its bucket, and the update parks.
      if (late >= 0) begin
        w = target(op, key, bucket);
        raise_fence(late, late_bucket);
        if (w == late && bucket[w] == 8'(late_bucket)) begin
          last_ok = 16'(1) << park_or_reject(op, key, result);
          return 0;
        end
      end
      last_ok = 16'(1) << execute(op, key, result, bucket);
      return 0;
    endfunction

    // Follow the slice's choice for an update that met a parked index in another way.
    function void resolve(int last);
      bit [7:0] bucket[4];
      if (!pending_valid) return;
      pending_valid = 0;
      buckets(pending_key, bucket);
      if (last == L_PARKED || last == L_REJECTED) begin
        last_ok = 16'(1) << park_or_reject(pending_op, pending_key, pending_result);
        note = "update parked on a parked index of another way";
      end else begin
        last_ok = 16'(1) << execute(pending_op, pending_key, pending_result, bucket);
        note = "update proceeded past a parked index of another way";
      end
    endfunction

    function void locate(bit [79:0] key, longint issued);
      bit [7:0] bucket[4];
      emt_view v;
      bit fenced;
      int bank;
      open_version(issued, "locate");
      buckets(key, bucket);
      fenced = read_buckets(key, bucket);
      v = now_view();
      locate_result = 0;
      locate_data = 0;
      for (int w = 0; w < WAYS; w++) begin
        int s = v.find(w, bucket[w], key);
        if (s >= 0 && !locate_result[0]) begin
          locate_result[0] = 1;
          locate_result[2:1] = 2'(w);
          locate_result[4:3] = 2'(s);
          locate_result[15:8] = bucket[w];
          locate_data = v.entry(w, bucket[w], s)[111:80];
        end
      end
      bank = v.bank_find(key, bank_entries);
      if (bank >= 0) begin
        locate_result[5] = 1;
        if (!locate_result[0]) locate_data = v.bank_result[bank];
      end
      locate_result[6] = fenced;

      // A key held in the bank alone may report done or not found
      if (locate_result[0]) last_ok = 16'(1) << L_DONE;
      else if (locate_result[5]) last_ok = (16'(1) << L_DONE) | (16'(1) << L_NOT_FOUND);
      else last_ok = 16'(1) << L_NOT_FOUND;
    endfunction

    function void repair(int w, int b, longint issued);
      emt_view v;
      int moved = 0;
      int dropped = 0;
      int written = 0;
      int left = 0;
      int back[$];
      bit retire[BANK_MAX];
      open_version(issued, "repair", 1);
      v = now_view();
      last_ok = 16'(1) << L_DONE;
      busy_loose = 1;

      // Leave the hit bits alone, since only a sweep visit clears them.
      if (!v.fenced(w, b)) begin
        repair_result = 32'h0001_0000;
        irq_status[IRQ_REPAIR] = 1;
        replay();
        return;
      end
      raise_fence(w, b);
      foreach (retire[i]) retire[i] = 0;

      // move each bank key of the bucket
      for (int i = 0; i < bank_entries; i++) begin
        bit [7:0] bucket[4];
        bit held = 0;
        bit placed = 0;
        if (!v.bank_valid[i] || v.bank_way[i] != 2'(w) || v.bank_bucket[i] != 8'(b)) continue;
        buckets(v.bank_key[i], bucket);

        // a key already queued for write-back or left in the bank is stored once
        foreach (back[j]) if (v.bank_key[back[j]] == v.bank_key[i]) held = 1;
        for (int u = 0; u < WAYS; u++) begin
          if (u == w) continue;
          if (v.fenced(u, bucket[u])) begin
            raise_fence(u, bucket[u]);
            continue;
          end
          count_corrected(v, u, bucket[u]);
          if (v.find(u, bucket[u], v.bank_key[i]) >= 0) held = 1;
        end
        if (held) begin
          dropped++;
          retire[i] = 1;
          continue;
        end
        for (int u = 0; u < WAYS && !placed; u++) begin
          int s;
          if (u == w) continue;
          s = v.free_slot(u, bucket[u]);
          if (s >= 0) begin
            write_entry(u, bucket[u], s, make_entry(v.bank_key[i], v.bank_result[i]), 0);
            placed = 1;
          end
        end
        if (placed) begin
          moved++;
          retire[i] = 1;
        end else back.push_back(i);
      end

      // scrub, write back, clear the fence
      for (int s = 0; s < SLOTS; s++) clear_entry(w, b, s);
      foreach (back[j]) begin
        if (j < SLOTS) begin
          write_entry(w, b, j, make_entry(v.bank_key[back[j]], v.bank_result[back[j]]), 0);
          written++;
          retire[back[j]] = 1;
        end else left++;
      end
      v.set_fence(w, b, 0);
      for (int i = 0; i < BANK_MAX; i++) if (retire[i]) v.bank_valid[i] = 0;
      repair_result = {15'b0, 1'b0, 4'(left), 4'(written), 4'(dropped), 4'(moved)};
      irq_status[IRQ_REPAIR] = 1;
      replay();
    endfunction

    // Replay the park queue from its head after a repair.
    function void replay();
      bit parked = park.size() > 0;
      drain_pass = 0;
      while (park.size() > 0) begin
        park_t p = park[0];
        bit fenced;
        int code;
        if (p.op == OP_AGE) begin
          void'(park.pop_front());
          park_loose = 1;
          continue;
        end
        fenced = read_buckets(p.key, p.bucket);
        if (fenced) break;
        open_version(now_view().issued, "replay", 1);
        void'(park.pop_front());
        code = execute(p.op, p.key, p.result, p.bucket);
        park_loose = 1;

        // LAST and the table-full interrupt may or may not show a replay
        last_ok = last_ok | (16'(1) << code);
        if (code == L_FULL) begin
          irq_maybe[IRQ_FULL] = 1;
          irq_status[IRQ_FULL] = 0;
        end
      end

      // The update that empties the queue sets the drained bit, whatever its outcome
      if (parked && park.size() == 0) begin
        irq_status[IRQ_DRAINED] = 1;
        drain_pass = 1;
      end
    endfunction

    // Age every bucket index once, as a whole pass of the sweeper from its next index does.
    function void begin_pass(longint issued);
      emt_view v;
      int start = sweep_next < 0 ? 0 : sweep_next;
      open_version(issued, "sweep pass", 1);
      v = now_view();
      pass_open = 1;

      // Hits of lookups whose version was free, and indices that the park map may hold, leave
      // the age-outs unknown.
      if (hit_loose || park.size() > 0 || park_loose) age_loose = 1;
      if (sweep_next < 0) age_last_free = 1;
      for (int i = 0; i < BUCKETS; i++) begin
        int b = (start + i) % BUCKETS;
        for (int w = 0; w < WAYS; w++) begin
          bit [3:0] mask = 0;
          if (v.fence(w, b)) continue;
          for (int s = 0; s < SLOTS; s++) begin
            if (v.used(w, b, s) && !v.hit(w, b, s)) mask[s] = 1;
            v.set_hit(w, b, s, 0);
          end
          if (v.corrupt(w, b)) begin
            raise_fence(w, b);
            continue;
          end
          count_corrected(v, w, b);
          if (mask == 0) continue;
          for (int s = 0; s < SLOTS; s++) if (mask[s]) clear_entry(w, b, s);
          age_count += $countones(mask);
          age_last = {18'b0, 8'(b), 2'(w), mask};
        end
      end
    endfunction

    function void end_pass(longint when);
      settle_all(when);
      pass_open = 0;
    endfunction

    // The pass that drained the queue may still run, so the drained bit is not yet known.
    function bit drain_loose();
      return park_loose && drain_pass;
    endfunction

    // Apply a command or register write; returns 1 when resolve() must follow.
    function bit write(bit [11:0] addr, bit [31:0] data, longint issued);
      case (addr)
        A_KEY0: staged[31:0] = data;
        A_KEY1: staged[63:32] = data;
        A_KEY2: staged[79:64] = data[15:0];
        A_RESULT: result_reg = data;
        A_IRQ_STATUS: begin
          // A clear that may run ahead of the draining update leaves the bit either way
          if (drain_loose() && data[IRQ_DRAINED]) irq_maybe[IRQ_DRAINED] = 1;
          irq_status = irq_status & ~data[5:0];
        end
        A_IRQ_ENABLE: irq_enable = data[5:0];
        A_SWEEP_INTERVAL: begin
          sweep_interval = data;
          if (data != 0 && !pass_open) sweep_next = -1;
        end
        A_COMMAND: return command(data, issued);
        default: ;
      endcase
      return 0;
    endfunction

    function bit command(bit [31:0] data, longint issued);
      int op = int'(data[3:0]);
      int index = int'(data[17:14]);
      emt_view v;
      case (op)
        OP_INSERT, OP_DELETE: return update(op, staged, result_reg, issued);
        OP_LOCATE: locate(staged, issued);
        OP_BANK_WRITE: begin
          if (index >= bank_entries) last_ok = 16'(1) << L_BAD;
          else begin
            open_version(issued, "bank write");
            v = now_view();
            v.bank_valid[index] = 1;
            v.bank_key[index] = staged;
            v.bank_result[index] = result_reg;
            v.bank_way[index] = data[5:4];
            v.bank_bucket[index] = data[13:6];
            last_ok = 16'(1) << L_DONE;
          end
        end
        OP_BANK_CLEAR: begin
          // An index past the bank may report done or bad command
          if (index >= bank_entries) last_ok = (16'(1) << L_BAD) | (16'(1) << L_DONE);
          else begin
            open_version(issued, "bank clear");
            v = now_view();
            v.bank_valid[index] = 0;
            last_ok = 16'(1) << L_DONE;
          end
        end
        OP_REPAIR: repair(int'(data[5:4]), int'(data[13:6]), issued);
        OP_INJECT: begin
          if (data[19:18] == 1 || data[19:18] == 2) begin
            inject = int'(data[19:18]);
            last_ok = 16'(1) << L_DONE;
          end else last_ok = 16'(1) << L_BAD;
        end
        default: last_ok = 16'(1) << L_BAD;
      endcase
      return 0;
    endfunction

    function bit [31:0] saturate(int count);
      return count > 16'hFFFF ? 32'hFFFF : 32'(count);
    endfunction

    // Expected read data and the bits that are certain.
    function void expect_read(bit [11:0] addr, bit init_done, bit init_loose, output bit [31:0] value,
                              output bit [31:0] care);
      emt_view v = now_view();
      value = 0;
      care = 32'hFFFF_FFFF;
      case (addr)
        A_KEY0: value = staged[31:0];
        A_KEY1: value = staged[63:32];
        A_KEY2: begin
          value = {16'b0, staged[79:64]};
          care = 32'h0000_FFFF;
        end
        A_ID: value = ID_VALUE;
        A_RESULT: value = result_reg;
        A_STATUS: begin
          value = {16'b0, 8'(park.size()), 6'b0, 1'b0, init_done};
          if (init_loose) care[0] = 0;
          if (busy_loose) care[1] = 0;
          if (park_loose) care[15:8] = 0;
        end
        A_LAST: begin
          care = 32'hFFFF_FFF0;
        end
        A_LOCATE_RESULT: begin
          value = locate_result;
          if (!locate_result[0]) care[15:8] = 0;
          if (!locate_result[0]) care[4:1] = 0;
        end
        A_LOCATE_DATA: value = locate_data;
        A_IRQ_STATUS: begin
          value = {26'b0, irq_status};
          care = ~{26'b0, irq_maybe};
          if (corrected_loose) care[IRQ_CORRECTED] = 0;
          if (fence_loose) care[IRQ_FENCE] = 0;
          if (drain_loose()) care[IRQ_DRAINED] = 0;
        end
        A_IRQ_ENABLE: value = {26'b0, irq_enable};
        A_SWEEP_INTERVAL: value = sweep_interval;
        A_CORRECTED_COUNT: begin
          value = saturate(corrected_count);
          if (corrected_loose) care = 0;
        end
        A_AGE_COUNT: begin
          value = saturate(age_count);
          if (age_loose) care = 0;
        end
        A_AGE_LAST: begin
          value = age_last;
          if (age_loose || age_last_free) care = 0;
        end
        A_REJECT_COUNT: value = saturate(reject_count);
        A_REPAIR_RESULT: value = repair_result;
        A_FENCE_EVENT0, A_FENCE_EVENT0 + 4, A_FENCE_EVENT0 + 8, A_FENCE_EVENT0 + 12: begin
          value = fence_event[(addr - A_FENCE_EVENT0) / 4];
          if (fence_loose) care = 0;
        end
        A_BANK_VALID: for (int i = 0; i < bank_entries; i++) value[i] = v.bank_valid[i];
        default: value = 0;
      endcase
    endfunction

    // Take the read's side effects and adopt the values that were free.
    function void after_read(bit [11:0] addr, bit [31:0] value);
      case (addr)
        A_IRQ_STATUS: begin
          bit [5:0] adopt = irq_maybe;

          // keep the drained bit free until the pass has ended
          if (drain_loose()) adopt[IRQ_DRAINED] = 0;
          irq_status = (irq_status & ~adopt) | (value[5:0] & adopt);
          irq_maybe = irq_maybe & ~adopt;
          if (corrected_loose) irq_status[IRQ_CORRECTED] = value[IRQ_CORRECTED];
          if (fence_loose) irq_status[IRQ_FENCE] = value[IRQ_FENCE];
        end
        A_LAST: last_ok = 16'(1) << value[3:0];
        A_CORRECTED_COUNT: if (corrected_loose) corrected_count = int'(value[15:0]);
        A_AGE_COUNT: if (age_loose) age_count = int'(value[15:0]);
        A_AGE_LAST: begin
          if (age_loose || age_last_free) age_last = value;
          age_last_free = 0;
        end
        A_FENCE_EVENT0, A_FENCE_EVENT0 + 4, A_FENCE_EVENT0 + 8, A_FENCE_EVENT0 + 12:
          fence_event[(addr - A_FENCE_EVENT0) / 4] = 0;
        default: ;
      endcase
    endfunction

    function bit last_allowed(bit [31:0] value);
      return value[31:4] == 0 && last_ok[value[3:0]];
    endfunction

    function bit irq_expected();
      return |(irq_status & irq_enable);
    endfunction
  endclass

endpackage
