// Entry encoder

module emt_way_encoder (
  input  logic [112:0] data,
  output logic [120:0] word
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

  // Select the data bits that reach the overall parity an odd number of times
  function automatic logic [112:0] parity_taps();
    logic [112:0] mask;
    logic [6:0]   position;
    for (int j = 0; j < 113; j++) begin
      position = 7'(data_position(j));
      mask[j] = !(^position);
    end
    return mask;
  endfunction

  localparam logic [112:0] PARITY_TAPS = parity_taps();

  logic [6:0] check;
  logic       parity;

  emt_way_check_bits u_check_bits (
    .data  (data),
    .check (check)
  );

  // Fold the check bits into the parity taps to keep one tree deep
  assign parity = ^(data & PARITY_TAPS);

  assign word = {parity, check, data};

endmodule
