// Hit map

module emt_way_hit_map (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [7:0] read_bucket,
  output logic [3:0] read_hits,
  input  logic       write_enable,
  input  logic [7:0] write_bucket,
  input  logic [3:0] write_slots,
  input  logic       write_value,
  input  logic       set_enable,
  input  logic [7:0] set_bucket,
  input  logic [3:0] set_slots
);

  logic [1023:0] hits;

  assign read_hits = hits[4 * read_bucket +: 4];

  // Gate each bank of 16 buckets
  for (genvar k = 0; k < 16; k++) begin : g_bank
    logic bank_enable;
    logic bank_clk;
    logic [63:0] bank_hits;

    assign bank_enable = (write_enable & (write_bucket[7:4] == k))
                       | (set_enable & (set_bucket[7:4] == k))
                       | !rst_n;

    emt_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_enable),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    assign hits[64 * k +: 64] = bank_hits;

    for (genvar b = 0; b < 16; b++) begin : g_bucket
      logic write_here;
      logic set_here;

      assign write_here = write_enable & (write_bucket == 8'(16 * k + b));
      assign set_here = set_enable & (set_bucket == 8'(16 * k + b));

      // Let an operation win over a lookup hit of an older read
      for (genvar s = 0; s < 4; s++) begin : g_slot
        always_ff @(posedge bank_clk) begin
          if (!rst_n)
            bank_hits[4 * b + s] <= 1'b0;
          else if (write_here & write_slots[s])
            bank_hits[4 * b + s] <= write_value;
          else if (set_here & set_slots[s])
            bank_hits[4 * b + s] <= 1'b1;
        end
      end
    end
  end

endmodule
