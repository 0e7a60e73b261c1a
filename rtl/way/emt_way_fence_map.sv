// Fence map

module emt_way_fence_map (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [7:0] hash_bucket,
  input  logic [7:0] given_bucket,
  input  logic       use_hash,
  output logic       read_fenced,
  input  logic       set_enable,
  input  logic [7:0] set_bucket,
  input  logic       clear_enable,
  input  logic [7:0] clear_bucket
);

  logic [255:0] fence;

  // Read at both buckets and choose late, since the hash arrives last
  assign read_fenced = use_hash ? fence[hash_bucket] : fence[given_bucket];

  // Gate each bank of 64 buckets
  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic bank_enable;
    logic bank_clk;
    logic [63:0] bank_fence;

    assign bank_enable = (set_enable & (set_bucket[7:6] == k))
                       | (clear_enable & (clear_bucket[7:6] == k))
                       | !rst_n;

    emt_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_enable),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    assign fence[64 * k +: 64] = bank_fence;

    for (genvar b = 0; b < 64; b++) begin : g_bucket
      logic set_here;
      logic clear_here;

      assign set_here = set_enable & (set_bucket == 8'(64 * k + b));
      assign clear_here = clear_enable & (clear_bucket == 8'(64 * k + b));

      // Let a new fence win over a clear in the same cycle
      always_ff @(posedge bank_clk) begin
        if (!rst_n)
          bank_fence[b] <= 1'b0;
        else if (set_here)
          bank_fence[b] <= 1'b1;
        else if (clear_here)
          bank_fence[b] <= 1'b0;
      end
    end
  end

endmodule
