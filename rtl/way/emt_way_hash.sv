// Bucket hash

module emt_way_hash (
  input  logic [79:0] key,
  input  logic [1:0]  way_id,
  output logic [7:0]  bucket
);

  localparam logic [7:0] POLYNOMIAL [4] = '{8'h07, 8'h1D, 8'h2F, 8'h9B};

  // Return the CRC-8 of a single key bit, one column of the hash matrix
  function automatic logic [7:0] column(input logic [7:0] polynomial, input int key_bit);
    logic [7:0] state;
    logic       feedback;
    state = 8'h00;
    for (int i = 79; i >= 0; i--) begin
      feedback = state[7] ^ (i == key_bit);
      state = {state[6:0], 1'b0};
      if (feedback)
        state = state ^ polynomial;
    end
    return state;
  endfunction

  // Collect the key bits that feed each bucket bit
  function automatic logic [79:0] row(input logic [7:0] polynomial, input int bucket_bit);
    logic [79:0] taps;
    logic [7:0]  value;
    for (int k = 0; k < 80; k++) begin
      value = column(polynomial, k);
      taps[k] = value[bucket_bit];
    end
    return taps;
  endfunction

  logic [7:0] way_bucket [4];

  // Reduce each row as a balanced XOR tree
  for (genvar w = 0; w < 4; w++) begin : g_way
    for (genvar b = 0; b < 8; b++) begin : g_bit
      localparam logic [79:0] TAPS = row(POLYNOMIAL[w], b);
      assign way_bucket[w][b] = ^(key & TAPS);
    end
  end

  assign bucket = way_bucket[way_id];

endmodule
