// Table way partition

module emt_way (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [1:0]  way_id,
  input  logic        lkp_valid,
  input  logic [79:0] lkp_key,
  input  logic [2:0]  upd_op,
  input  logic [1:0]  upd_way,
  input  logic [7:0]  upd_bucket,
  input  logic [3:0]  upd_mask,
  input  logic        upd_valid,
  input  logic [79:0] upd_key,
  input  logic [31:0] upd_result,
  input  logic [1:0]  upd_inject,
  output logic        res_hit,
  output logic        res_fence_hit,
  output logic        res_refused,
  output logic [1:0]  res_slot,
  output logic [3:0]  res_mask,
  output logic [7:0]  res_bucket,
  output logic [31:0] res_data,
  output logic        evt_fence,
  output logic        evt_corrected,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam logic [2:0] OP_READ_KEY    = 3'd1;
  localparam logic [2:0] OP_SWEEP       = 3'd2;
  localparam logic [2:0] OP_WRITE       = 3'd3;
  localparam logic [2:0] OP_AGE         = 3'd4;
  localparam logic [2:0] OP_SCRUB       = 3'd5;
  localparam logic [2:0] OP_WRITEBACK   = 3'd6;
  localparam logic [2:0] OP_CLEAR_FENCE = 3'd7;

  // Scan chains are stitched after placement
  assign scan_out = 4'd0;

  // Input registers (E1)
  logic [1:0]  way_id_q;
  logic        lookup_q;
  logic [79:0] key_q;
  logic [2:0]  op_q;
  logic [1:0]  target_q;
  logic [7:0]  bucket_q;
  logic [3:0]  mask_q;
  logic        valid_q;
  logic [31:0] result_q;
  logic [1:0]  inject_q;

  // Clock gates of the pipeline
  // Each group of data registers loads only at an edge that brings a lookup
  // or an operation into its stage, and holds its value otherwise. The tags
  // that say whether a stage holds work (lookup_q, op_q, the *_at flags) and
  // the two event outputs stay on the free clock, so that they clear. Every
  // gate is open in reset, so that its registers take their reset, and while
  // scan shifts.
  logic       live;
  logic       live_at [2:5];
  logic       input_clk;
  logic [2:5] stage_clk;
  logic       word_clk;
  logic       syndrome_clk;
  logic       match_clk;
  logic       output_clk;

  emt_clock_gate u_input_gate (
    .clk         (core_clk),
    .enable      (lkp_valid | (|upd_op) | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  // Share one key register, since a lookup never comes with an operation
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      way_id_q <= '0;
      lookup_q <= 1'b0;
      op_q     <= '0;
    end else begin
      way_id_q <= way_id;
      lookup_q <= lkp_valid;
      op_q     <= upd_op;
    end
  end

  always_ff @(posedge input_clk) begin
    if (!core_rst_n) begin
      key_q    <= '0;
      target_q <= '0;
      bucket_q <= '0;
      mask_q   <= '0;
      valid_q  <= 1'b0;
      result_q <= '0;
      inject_q <= '0;
    end else begin
      key_q    <= lkp_valid ? lkp_key : upd_key;
      target_q <= upd_way;
      bucket_q <= upd_bucket;
      mask_q   <= upd_mask;
      valid_q  <= upd_valid;
      result_q <= upd_result;
      inject_q <= upd_inject;
    end
  end

  // A lookup or an operation holds the stage
  assign live = lookup_q | (|op_q);

  // Decode the operation
  logic op_read_key;
  logic op_sweep;
  logic op_write;
  logic op_age;
  logic op_scrub;
  logic op_writeback;
  logic op_clear_fence;
  logic own;
  logic key_read;
  logic read;
  logic answer;

  assign op_read_key    = op_q == OP_READ_KEY;
  assign op_sweep       = op_q == OP_SWEEP;
  assign op_write       = op_q == OP_WRITE;
  assign op_age         = op_q == OP_AGE;
  assign op_scrub       = op_q == OP_SCRUB;
  assign op_writeback   = op_q == OP_WRITEBACK;
  assign op_clear_fence = op_q == OP_CLEAR_FENCE;

  assign own = target_q == way_id_q;
  assign key_read = lookup_q | op_read_key;
  assign read = key_read | op_sweep;
  assign answer = read | (own & (op_q >= OP_WRITE));

  // Operation tags, indexed by edge
  logic        read_at     [2:5];
  logic        mem_read_at [2:5];
  logic        key_read_at [2:5];
  logic        lookup_at   [2:5];
  logic        sweep_at    [2:5];
  logic        fenced_at   [2:5];
  logic        answer_at   [2:5];
  logic        refused_at  [2:5];
  logic [2:5][7:0]  bucket_at;
  logic [2:5][3:0]  hits_at;
  logic [2:4][79:0] key_at;

  // Hash the key and pick the bucket
  logic [7:0] hash;
  logic       key_bucket;
  logic [7:0] bucket;

  emt_way_hash u_hash (
    .key    (key_q),
    .way_id (way_id_q),
    .bucket (hash)
  );

  assign key_bucket = key_read | op_write;
  assign bucket = key_bucket ? hash : bucket_q;

  // Fence and hit maps
  logic       fenced;
  logic [3:0] bucket_hits;
  logic [3:0] stored_hits;
  logic       fence_set;
  logic [7:0] fence_set_bucket;
  logic       hit_write;
  logic [3:0] hit_write_slots;
  logic       hit_write_value;
  logic       hit_set;
  logic [7:0] hit_set_bucket;
  logic [3:0] hit_set_slots;

  emt_way_fence_map u_fence_map (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .hash_bucket  (hash),
    .given_bucket (bucket_q),
    .use_hash     (key_bucket),
    .read_fenced  (fenced),
    .set_enable   (fence_set),
    .set_bucket   (fence_set_bucket),
    .clear_enable (own & op_clear_fence),
    .clear_bucket (bucket_q)
  );

  // Collect the hit bit writes of entry writes, scrubs and sweeps
  // A sweep clears the slots in its mask. The sweeper's visit gives all four,
  // and the repair engine's read of a bucket gives none, so that it leaves
  // the hit bits to the next visit.
  assign hit_write = (own & (op_write | op_writeback | op_scrub)) | op_sweep;
  assign hit_write_value = (op_write | op_writeback) & valid_q;

  always_comb begin
    if (op_scrub)
      hit_write_slots = 4'hF;
    else
      hit_write_slots = mask_q & {4{op_writeback | !fenced}};
  end

  // Land the hit bit write of an operation at E3, one edge after its memory
  // write. Its slots depend on the fence bit of the hashed bucket, which
  // leaves no time to reach the hit map by E2.
  logic       hit_write_e2;
  logic [3:0] hit_write_slots_e2;
  logic       hit_write_value_e2;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      hit_write_e2       <= 1'b0;
      hit_write_slots_e2 <= '0;
      hit_write_value_e2 <= 1'b0;
    end else begin
      hit_write_e2       <= hit_write;
      hit_write_slots_e2 <= hit_write_slots;
      hit_write_value_e2 <= hit_write_value;
    end
  end

  emt_way_hit_map u_hit_map (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .read_bucket  (bucket_q),
    .read_hits    (stored_hits),
    .write_enable (hit_write_e2),
    .write_bucket (bucket_at[2]),
    .write_slots  (hit_write_slots_e2),
    .write_value  (hit_write_value_e2),
    .set_enable   (hit_set),
    .set_bucket   (hit_set_bucket),
    .set_slots    (hit_set_slots)
  );

  // Bypass the hit bit write still on its way to the map, so that an age-out
  // or sweep right behind an entry write sees its hit bit
  logic       hit_bypass;
  logic [3:0] bypass_slots;

  assign hit_bypass = hit_write_e2 & (bucket_at[2] == bucket_q);
  assign bypass_slots = {4{hit_bypass}} & hit_write_slots_e2;
  assign bucket_hits = (stored_hits & ~bypass_slots) | ({4{hit_write_value_e2}} & bypass_slots);

  // Write path into the memories
  logic [3:0]   ram_enable;
  logic [3:0]   ram_write;
  logic [127:0] ram_data;
  logic         refused;

  emt_way_write u_write (
    .own         (own),
    .fenced      (fenced),
    .read        (read),
    .entry_write (op_write),
    .writeback   (op_writeback),
    .age         (op_age),
    .scrub       (op_scrub),
    .mask        (mask_q),
    .hits        (bucket_hits),
    .valid       (valid_q),
    .result      (result_q),
    .key         (key_q),
    .inject      (inject_q),
    .ram_enable  (ram_enable),
    .ram_write   (ram_write),
    .ram_data    (ram_data),
    .refused     (refused)
  );

  // Table memories (E2)
  logic [127:0] ram_read [4];

  for (genvar s = 0; s < 4; s++) begin : g_slot_ram
    emt_table_ram u_ram (
      .clk          (core_clk),
      .enable       (ram_enable[s]),
      .write_enable (ram_write[s]),
      .address      (bucket),
      .write_data   (ram_data),
      .read_data    (ram_read[s])
    );
  end

  // Shift the operation tags down the pipeline
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int e = 2; e <= 5; e++) begin
        live_at[e]     <= 1'b0;
        read_at[e]     <= 1'b0;
        mem_read_at[e] <= 1'b0;
        key_read_at[e] <= 1'b0;
        lookup_at[e]   <= 1'b0;
        sweep_at[e]    <= 1'b0;
        fenced_at[e]   <= 1'b0;
        answer_at[e]   <= 1'b0;
        refused_at[e]  <= 1'b0;
      end
    end else begin
      live_at[2]     <= live;
      read_at[2]     <= read;
      mem_read_at[2] <= read & !fenced;
      key_read_at[2] <= key_read;
      lookup_at[2]   <= lookup_q;
      sweep_at[2]    <= op_sweep;
      fenced_at[2]   <= read & fenced;
      answer_at[2]   <= answer;
      refused_at[2]  <= refused;
      for (int e = 3; e <= 5; e++) begin
        live_at[e]     <= live_at[e - 1];
        read_at[e]     <= read_at[e - 1];
        mem_read_at[e] <= mem_read_at[e - 1];
        key_read_at[e] <= key_read_at[e - 1];
        lookup_at[e]   <= lookup_at[e - 1];
        sweep_at[e]    <= sweep_at[e - 1];
        fenced_at[e]   <= fenced_at[e - 1];
        answer_at[e]   <= answer_at[e - 1];
        refused_at[e]  <= refused_at[e - 1];
      end
    end
  end

  // Bucket, hit bits and key of each stage, loaded as the work moves in.
  // A key is needed only by a key read, whose compare takes it at E4.
  emt_clock_gate u_stage2_gate (
    .clk         (core_clk),
    .enable      (live | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[2])
  );

  for (genvar e = 3; e <= 5; e++) begin : g_stage_gate
    emt_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (live_at[e - 1] | ~core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[e])
    );
  end

  always_ff @(posedge stage_clk[2]) begin
    if (!core_rst_n) begin
      bucket_at[2] <= '0;
      hits_at[2]   <= '0;
      key_at[2]    <= '0;
    end else begin
      bucket_at[2] <= bucket;
      hits_at[2]   <= bucket_hits;
      key_at[2]    <= key_q;
    end
  end

  for (genvar e = 3; e <= 5; e++) begin : g_stage
    always_ff @(posedge stage_clk[e]) begin
      if (!core_rst_n) begin
        bucket_at[e] <= '0;
        hits_at[e]   <= '0;
      end else begin
        bucket_at[e] <= bucket_at[e - 1];
        hits_at[e]   <= hits_at[e - 1];
      end
    end
  end

  for (genvar e = 3; e <= 4; e++) begin : g_key_stage
    always_ff @(posedge stage_clk[e]) begin
      if (!core_rst_n)
        key_at[e] <= '0;
      else
        key_at[e] <= key_at[e - 1];
    end
  end

  // Read data registers (E3), pad bits left out
  // Loaded only by an edge that brings memory read data
  logic [120:0] word_e3 [4];

  emt_clock_gate u_word_gate (
    .clk         (core_clk),
    .enable      (mem_read_at[2] | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!core_rst_n)
        word_e3[s] <= '0;
      else
        word_e3[s] <= ram_read[s][120:0];
    end
  end

  // Syndrome registers (E4)
  logic [6:0]   syndrome     [4];
  logic         parity       [4];
  logic [6:0]   syndrome_e4  [4];
  logic         parity_e4    [4];
  logic [112:0] data_e4      [4];

  for (genvar s = 0; s < 4; s++) begin : g_syndrome
    emt_way_syndrome u_syndrome (
      .word     (word_e3[s]),
      .syndrome (syndrome[s]),
      .parity   (parity[s])
    );
  end

  emt_clock_gate u_syndrome_gate (
    .clk         (core_clk),
    .enable      (mem_read_at[3] | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (syndrome_clk)
  );

  always_ff @(posedge syndrome_clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!core_rst_n) begin
        syndrome_e4[s] <= '0;
        parity_e4[s]   <= 1'b0;
        data_e4[s]     <= '0;
      end else begin
        syndrome_e4[s] <= syndrome[s];
        parity_e4[s]   <= parity[s];
        data_e4[s]     <= word_e3[s][112:0];
      end
    end
  end

  // Correct and compare each entry
  logic [3:0]  valid;
  logic [3:0]  match;
  logic [31:0] result [4];
  logic [3:0]  corrected;
  logic [3:0]  uncorrectable;

  for (genvar s = 0; s < 4; s++) begin : g_correct
    emt_way_correct u_correct (
      .data          (data_e4[s]),
      .syndrome      (syndrome_e4[s]),
      .parity        (parity_e4[s]),
      .key           (key_at[4]),
      .valid         (valid[s]),
      .match         (match[s]),
      .result        (result[s]),
      .corrected     (corrected[s]),
      .uncorrectable (uncorrectable[s])
    );
  end

  // Fence the bucket at E5 on an uncorrectable entry
  assign fence_set = mem_read_at[4] & (|uncorrectable);
  assign fence_set_bucket = bucket_at[4];

  // Match registers (E5)
  logic [3:0]  valid_e5;
  logic [3:0]  match_e5;
  logic [31:0] result_e5 [4];
  logic        corrected_e5;
  logic        uncorrectable_e5;

  // Every use of these registers at E6 is qualified by mem_read_at[5]
  emt_clock_gate u_match_gate (
    .clk         (core_clk),
    .enable      (mem_read_at[4] | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (match_clk)
  );

  always_ff @(posedge match_clk) begin
    if (!core_rst_n) begin
      valid_e5         <= '0;
      match_e5         <= '0;
      corrected_e5     <= 1'b0;
      uncorrectable_e5 <= 1'b0;
      for (int s = 0; s < 4; s++)
        result_e5[s] <= '0;
    end else begin
      valid_e5         <= valid;
      match_e5         <= match;
      corrected_e5     <= |corrected;
      uncorrectable_e5 <= |uncorrectable;
      for (int s = 0; s < 4; s++)
        result_e5[s] <= result[s];
    end
  end

  // Select the hit
  logic [3:0]  first;
  logic [1:0]  slot;
  logic [31:0] data;
  logic        read_good;
  logic        found;

  emt_way_select u_select (
    .match  (match_e5),
    .result (result_e5),
    .first  (first),
    .slot   (slot),
    .data   (data)
  );

  assign read_good = mem_read_at[5] & !uncorrectable_e5;
  assign found = read_good & key_read_at[5] & (|match_e5);

  // Set the hit bit of a lookup hit at E6
  assign hit_set = found & lookup_at[5];
  assign hit_set_bucket = bucket_at[5];
  assign hit_set_slots = first;

  // Form the answer
  logic [3:0] answer_mask;

  always_comb begin
    if (!read_good)
      answer_mask = 4'd0;
    else if (key_read_at[5])
      answer_mask = ~valid_e5;
    else if (sweep_at[5])
      answer_mask = valid_e5 & ~hits_at[5];
    else
      answer_mask = 4'd0;
  end

  // Output registers (E6)
  // The answer loads at each edge that ends a lookup or an operation in
  // this partition, and holds in a cycle that ends none; the top reads it
  // only in the cycle after such an edge. The events are pulses and stay
  // on the free clock.
  emt_clock_gate u_output_gate (
    .clk         (core_clk),
    .enable      (live_at[5] | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!core_rst_n) begin
      res_hit       <= 1'b0;
      res_fence_hit <= 1'b0;
      res_refused   <= 1'b0;
      res_slot      <= '0;
      res_mask      <= '0;
      res_bucket    <= '0;
      res_data      <= '0;
    end else begin
      res_hit       <= found;
      res_fence_hit <= read_at[5] & (fenced_at[5] | (mem_read_at[5] & uncorrectable_e5));
      res_refused   <= refused_at[5];
      res_slot      <= found ? slot : 2'd0;
      res_mask      <= answer_mask;
      res_bucket    <= answer_at[5] ? bucket_at[5] : 8'd0;
      res_data      <= found ? data : 32'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      evt_fence     <= 1'b0;
      evt_corrected <= 1'b0;
    end else begin
      evt_fence     <= mem_read_at[5] & uncorrectable_e5;
      evt_corrected <= read_good & corrected_e5;
    end
  end

endmodule
