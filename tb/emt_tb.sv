// Exact-match slice testbench
`timescale 1ns / 1ps

module emt_tb;
  import emt_model_pkg::*;

  localparam real REG_PERIOD = 4.0;
  localparam real REG_PHASE = 1.337;

  emt_if bus ();
  event reg_sample;
  logic [20:0] scan_out;
  logic core_rst_n;
  logic reg_rst_n;
  logic lkp_valid;
  logic [79:0] lkp_key;
  logic reg_req;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  emt_env env;
  string test = "workload";

  emt_slice dut (
    .core_clk(bus.core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(bus.reg_clk),
    .reg_rst_n(reg_rst_n),
    .lkp_valid(lkp_valid),
    .lkp_key(lkp_key),
    .res_valid(bus.res_valid),
    .res_hit(bus.res_hit),
    .res_fence_hit(bus.res_fence_hit),
    .res_data(bus.res_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(bus.reg_ack),
    .reg_rdata(bus.reg_rdata),
    .reg_irq(bus.reg_irq),
    .scan_en(1'b0),
    .scan_in(21'b0),
    .scan_out(scan_out)
  );

  // Hold both resets from time zero, except for the random start
  initial begin
    void'($value$plusargs("test=%s", test));
    bus.core_rst_n = test == "reset_both";
    bus.reg_rst_n = test == "reset_both";
    env = new(bus);
  end

  // Generate both clocks from the core period plusarg
  initial begin
    real period;
    real high;
    if (!$value$plusargs("period_ns=%f", period)) period = 0.833;
    bus.period_ns = period;
    high = $floor(period * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period - high) bus.core_clk = 1;
      #(high) bus.core_clk = 0;
    end
  end

  initial begin
    #(REG_PHASE);
    forever begin
      bus.reg_clk = 0;
      #(REG_PERIOD / 2.0 - 0.1);
      ->reg_sample;
      #0.1 bus.reg_clk = 1;
      #(REG_PERIOD / 2.0);
    end
  end

  always @(posedge bus.core_clk) begin
    bus.cyc <= bus.cyc + 1;
    bus.core_rise_time = $realtime;
  end

  always @(posedge bus.reg_clk) bus.reg_rise_time = $realtime;

  // Check results and drive lookups mid-cycle
  always @(negedge bus.core_clk) if (env != null) env.core_cycle();

  always @(reg_sample) if (env != null) env.reg_cycle();

  // Watchdog
  initial begin
    real limit_us;
    if (!$value$plusargs("limit_us=%f", limit_us)) limit_us = 200.0;
    #(limit_us * 1000.0);
    $display("%t ERROR watchdog expired", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  // Select the test
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    #0.01;
    env.run(test);
  end

  // Copy the stimulus to the inputs in the same time step
  // The environment writes the inputs through a virtual interface, and logic
  // fed only by such writes is not re-evaluated in Verilator. The inputs are
  // driven from this process so that every write is seen as a change. Keep it
  // last, because the processes take their random seeds in declaration order.
  always begin
    core_rst_n = bus.core_rst_n;
    reg_rst_n = bus.reg_rst_n;
    lkp_valid = bus.lkp_valid;
    lkp_key = bus.lkp_key;
    reg_req = bus.reg_req;
    reg_write = bus.reg_write;
    reg_addr = bus.reg_addr;
    reg_wdata = bus.reg_wdata;
    @(bus.core_rst_n, bus.reg_rst_n, bus.lkp_valid, bus.lkp_key, bus.reg_req, bus.reg_write, bus.reg_addr,
      bus.reg_wdata);
  end

endmodule
