// Table memory simulation model

// Read flips set by the bench
// A read of flip_address returns the stored word XOR flip_mask, but only in
// the memory that holds mark_word at mark_address. The bench names the memory
// by a word that it stored there, because the model sees no instance name
// that holds in both the RTL and the netlists. With flip_mask zero, every
// read returns the stored word.
package fakeram_fault_pkg;
  bit [127:0] flip_mask = '0;
  bit [7:0]   flip_address = '0;
  bit [7:0]   mark_address = '0;
  bit [127:0] mark_word = '0;
endpackage

// Read data changes only after an enabled read. It holds through idle
// cycles (ce_in low) and through writes, so the stage after it sees a
// stable value whenever the memory is not read.
module fakeram_256x128 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [127:0] wd_in,
  output reg [127:0] rd_out
);

  reg [127:0] mem [0:255];

  // Write or read one word
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      else if (fakeram_fault_pkg::flip_mask != 0 && addr_in == fakeram_fault_pkg::flip_address
               && mem[fakeram_fault_pkg::mark_address] == fakeram_fault_pkg::mark_word)
        rd_out <= mem[addr_in] ^ fakeram_fault_pkg::flip_mask;
      else
        rd_out <= mem[addr_in];
    end
  end

endmodule
