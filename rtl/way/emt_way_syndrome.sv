// Entry syndrome

module emt_way_syndrome (
  input  logic [120:0] word,
  output logic [6:0]   syndrome,
  output logic         parity
);

  logic [6:0] check;

  emt_way_check_bits u_check_bits (
    .data  (word[112:0]),
    .check (check)
  );

  assign syndrome = word[119:113] ^ check;
  assign parity = ^word;

endmodule
