// Clock gates of the partition's hit and fence maps

`timescale 1ns / 1ps

module map_gate_tb;

  localparam real HALF_PERIOD = 0.4165;
  localparam int CYCLES = 6000;

  logic       clk = 0;
  logic       rst_n = 0;
  logic [7:0] read_bucket = 0;
  logic [3:0] read_hits;
  logic       write_enable = 0;
  logic [7:0] write_bucket = 0;
  logic [3:0] write_slots = 0;
  logic       write_value = 0;
  logic       set_enable = 0;
  logic [7:0] set_bucket = 0;
  logic [3:0] set_slots = 0;
  logic [7:0] hash_bucket = 0;
  logic       read_fenced;
  logic       fence_set = 0;
  logic [7:0] fence_set_bucket = 0;
  logic       fence_clear = 0;
  logic [7:0] fence_clear_bucket = 0;

  logic [1023:0] hits_expected;
  logic [255:0]  fence_expected;
  real           last_rise = -1.0;
  int            errors = 0;
  int            gated_edges = 0;

  emt_way_hit_map u_hit_map (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .read_bucket  (read_bucket),
    .read_hits    (read_hits),
    .write_enable (write_enable),
    .write_bucket (write_bucket),
    .write_slots  (write_slots),
    .write_value  (write_value),
    .set_enable   (set_enable),
    .set_bucket   (set_bucket),
    .set_slots    (set_slots)
  );

  emt_way_fence_map u_fence_map (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .hash_bucket  (hash_bucket),
    .given_bucket (8'd0),
    .use_hash     (1'b1),
    .read_fenced  (read_fenced),
    .set_enable   (fence_set),
    .set_bucket   (fence_set_bucket),
    .clear_enable (fence_clear),
    .clear_bucket (fence_clear_bucket)
  );

  always #HALF_PERIOD clk = ~clk;

  always @(posedge clk) last_rise = $realtime;

  task automatic fail(string message);
    errors++;
    if (errors <= 10) $display("%t ERROR %s", $realtime, message);
  endtask

  // Check that a gated clock rises only with clk, and that its gate takes the enable while clk is low
  task automatic check_rise(string name, int bank);
    realtime rise_time = $realtime;
    gated_edges++;
    #0.001;
    if (last_rise != rise_time)
      fail($sformatf("%s bank %0d: gated clock rose at %0.3f ns, not at a rising edge of clk", name, bank, rise_time));
  endtask

  task automatic check_latch(string name, int bank);
    if (clk !== 1'b0 && $realtime > 0)
      fail($sformatf("%s bank %0d: gate took its enable while clk was high", name, bank));
  endtask

  for (genvar k = 0; k < 16; k++) begin : g_hit_bank
    always @(posedge u_hit_map.g_bank[k].bank_clk) check_rise("hit map", k);
    always @(u_hit_map.g_bank[k].u_gate.u_icg.enable_latched) check_latch("hit map", k);
  end

  for (genvar k = 0; k < 4; k++) begin : g_fence_bank
    always @(posedge u_fence_map.g_bank[k].bank_clk) check_rise("fence map", k);
    always @(u_fence_map.g_bank[k].u_gate.u_icg.enable_latched) check_latch("fence map", k);
  end

  // Follow the maps' rules at each rising edge, with the inputs set up before it
  always @(posedge clk) begin
    for (int b = 0; b < 256; b++) begin
      for (int s = 0; s < 4; s++) begin
        if (!rst_n)
          hits_expected[4 * b + s] <= 1'b0;
        else if (write_enable && write_bucket == 8'(b) && write_slots[s])
          hits_expected[4 * b + s] <= write_value;
        else if (set_enable && set_bucket == 8'(b) && set_slots[s])
          hits_expected[4 * b + s] <= 1'b1;
      end
      if (!rst_n)
        fence_expected[b] <= 1'b0;
      else if (fence_set && fence_set_bucket == 8'(b))
        fence_expected[b] <= 1'b1;
      else if (fence_clear && fence_clear_bucket == 8'(b))
        fence_expected[b] <= 1'b0;
    end
  end

  // Compare both maps a little after every edge of clk
  always @(clk) begin
    #0.1;
    if (u_hit_map.hits !== hits_expected)
      fail($sformatf("hit map differs from its rules after the %s edge", clk ? "rising" : "falling"));
    if (u_fence_map.fence !== fence_expected)
      fail($sformatf("fence map differs from its rules after the %s edge", clk ? "rising" : "falling"));
  end

  // Change the inputs shortly after each rising edge, as registers would
  task automatic drive(int cycle);
    write_enable = $urandom_range(3) == 0;
    write_bucket = 8'($urandom);
    write_slots = 4'($urandom);
    write_value = 1'($urandom);
    set_enable = $urandom_range(2) == 0;
    set_bucket = $urandom_range(3) == 0 ? write_bucket ^ 8'(1 << $urandom_range(7)) : 8'($urandom);
    set_slots = 4'($urandom);
    read_bucket = 8'($urandom);
    hash_bucket = 8'($urandom);
    fence_set = $urandom_range(4) == 0;
    fence_set_bucket = 8'($urandom);
    fence_clear = $urandom_range(2) == 0;
    fence_clear_bucket = $urandom_range(1) ? fence_set_bucket : 8'($urandom);
    rst_n = !(cycle < 4 || (cycle >= 3000 && cycle < 3003));
  endtask

  initial begin
    $display("map gate check: %0d cycles of clk with random writes, sets, clears and two resets", CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      #0.05;
      drive(cycle);
      if (cycle % 2000 == 1999) $display("%t map gate check: %0d cycles, %0d gated edges", $realtime, cycle + 1, gated_edges);
    end
    @(posedge clk);
    #0.2;
    if (gated_edges < CYCLES) fail($sformatf("only %0d gated edges seen", gated_edges));
    if (errors == 0) $display("MAP GATE CHECK PASS");
    else $display("MAP GATE CHECK FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
