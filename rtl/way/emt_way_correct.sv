// Entry correction and compare

module emt_way_correct (
  input  logic [112:0] data,
  input  logic [6:0]   syndrome,
  input  logic         parity,
  input  logic [79:0]  key,
  output logic         valid,
  output logic         match,
  output logic [31:0]  result,
  output logic         corrected,
  output logic         uncorrectable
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

  logic [112:0] flip;
  logic [112:0] fixed;

  // Flip the data bit that the syndrome points at
  for (genvar j = 0; j < 113; j++) begin : g_flip
    localparam logic [6:0] POSITION = 7'(data_position(j));
    assign flip[j] = parity & (syndrome == POSITION);
  end

  assign fixed = data ^ flip;

  // Classify the error
  assign corrected = parity & (syndrome <= 7'd120);
  assign uncorrectable = parity ? (syndrome > 7'd120) : (syndrome != 7'd0);

  // Compare the corrected entry
  assign valid = fixed[112];
  assign result = fixed[111:80];
  assign match = valid & (fixed[79:0] == key);

endmodule
