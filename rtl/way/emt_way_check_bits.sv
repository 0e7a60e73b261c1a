// SEC-DED check bits

module emt_way_check_bits (
  input  logic [112:0] data,
  output logic [6:0]   check
);

  // Return the codeword position of a data bit, skipping powers of two
  function automatic int data_position(input int index);
    int position;
    position = 2;
    for (int count = 0; count <= index; count++) begin
      position++;
      if ((position & (position - 1)) == 0)
        position++;
    end
    return position;
  endfunction

  // Select the data bits whose position has a given bit set
  function automatic logic [112:0] taps(input int check_bit);
    logic [112:0] mask;
    int           position;
    for (int j = 0; j < 113; j++) begin
      position = data_position(j);
      mask[j] = position[check_bit];
    end
    return mask;
  endfunction

  for (genvar i = 0; i < 7; i++) begin : g_check
    localparam logic [112:0] TAPS = taps(i);
    assign check[i] = ^(data & TAPS);
  end

endmodule
