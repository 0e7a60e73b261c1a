// Write path

module emt_way_write (
  input  logic         own,
  input  logic         fenced,
  input  logic         read,
  input  logic         entry_write,
  input  logic         writeback,
  input  logic         age,
  input  logic         scrub,
  input  logic [3:0]   mask,
  input  logic [3:0]   hits,
  input  logic         valid,
  input  logic [31:0]  result,
  input  logic [79:0]  key,
  input  logic [1:0]   inject,
  output logic [3:0]   ram_enable,
  output logic [3:0]   ram_write,
  output logic [127:0] ram_data,
  output logic         refused
);

  logic         entry;
  logic [112:0] data;
  logic [120:0] word;
  logic [1:0]   flip;
  logic [3:0]   forced;
  logic [3:0]   fenceable_write;
  logic [3:0]   fenceable_enable;

  // Encode the entry
  assign data = {valid, result, key};

  emt_way_encoder u_encoder (
    .data (data),
    .word (word)
  );

  // Clear the word for age and scrub after the encoder, which maps zero to
  // zero, so that the operation decode stays off the encoder trees
  assign entry = entry_write | writeback;
  assign flip[0] = inject != 2'b00;
  assign flip[1] = inject[1];
  assign ram_data = {7'd0, {121{entry}} & {word[120:2], word[1:0] ^ flip}};

  // Refuse a write or age-out into a fenced bucket
  assign refused = own & (entry_write | age) & fenced;

  // Split the slot enables into those that a fence stops and those it does
  // not, so that the late fence bit passes one gate to the memory pins
  assign forced = {4{own}} & (({4{writeback}} & mask) | {4{scrub}});
  assign fenceable_write = {4{own}} & (({4{entry_write}} & mask) | ({4{age}} & mask & ~hits));
  assign fenceable_enable = fenceable_write | {4{read}};

  assign ram_write = forced | (fenceable_write & {4{!fenced}});
  assign ram_enable = forced | (fenceable_enable & {4{!fenced}});

endmodule
