// Hit select

module emt_way_select (
  input  logic [3:0]  match,
  input  logic [31:0] result [4],
  output logic [3:0]  first,
  output logic [1:0]  slot,
  output logic [31:0] data
);

  // Keep the lowest matching slot
  assign first[0] = match[0];
  assign first[1] = match[1] & !match[0];
  assign first[2] = match[2] & !(|match[1:0]);
  assign first[3] = match[3] & !(|match[2:0]);

  assign slot = {first[3] | first[2], first[3] | first[1]};

  assign data = ({32{first[0]}} & result[0])
              | ({32{first[1]}} & result[1])
              | ({32{first[2]}} & result[2])
              | ({32{first[3]}} & result[3]);

endmodule
