// Four-state reset check

`timescale 1ns/1ps

module emt_reset_xcheck_tb;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic lkp_valid = 1'b0;
  logic [79:0] lkp_key = '0;
  logic res_valid;
  logic res_hit;
  logic res_fence_hit;
  logic [31:0] res_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_irq;
  logic scan_en = 1'b0;
  logic [20:0] scan_in = '0;
  logic [20:0] scan_out;
  int unknown_count = 0;
  int checked_cycles = 0;
  bit checking = 1'b0;

  emt_slice dut (.*);

  // Clocks
  always #0.4165 core_clk = ~core_clk;
  always #2.0 reg_clk = ~reg_clk;

  // Count unknown control outputs
  always @(negedge core_clk) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown({res_valid, res_hit, res_fence_hit, res_data})) begin
        if (unknown_count < 10)
          $display("%t unknown result outputs: valid %b hit %b fence %b", $realtime, res_valid, res_hit, res_fence_hit);
        unknown_count++;
      end
    end
  end

  always @(negedge reg_clk) begin
    if (checking) begin
      if ($isunknown({reg_ack, reg_irq, reg_rdata})) begin
        if (unknown_count < 10)
          $display("%t unknown register outputs: ack %b irq %b", $realtime, reg_ack, reg_irq);
        unknown_count++;
      end
    end
  end

  // Read one register
  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = address;
    do @(posedge reg_clk); while (reg_ack !== 1'b1);
    data = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
  endtask

  initial begin
    logic [31:0] data;

    // Hold both resets with every register still unknown
    $display("reset check: both resets low for 40 ns");
    #40.3;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    checking = 1'b1;

    // Watch the outputs through initialization with lookups running
    $display("reset check: lookups through table initialization");
    repeat (400) begin
      @(negedge core_clk);
      lkp_valid = $urandom_range(1);
      lkp_key = {$urandom, $urandom, $urandom};
    end
    lkp_valid = 1'b0;

    // Read the status over the register port
    read_register(12'h01C, data);
    $display("reset check: STATUS %h", data);
    if (data[0] !== 1'b1) begin
      $display("reset check: initialization not done");
      unknown_count++;
    end
    repeat (20) @(negedge core_clk);

    $display("reset check: %0d core cycles checked, %0d unknown outputs", checked_cycles, unknown_count);
    if (unknown_count == 0)
      $display("RESET CHECK PASS");
    else
      $error("RESET CHECK FAIL");
    $finish;
  end

  // Stop a hung run
  initial begin
    #20000;
    $error("reset check: watchdog");
    $finish;
  end

endmodule
