// Exact-match slice testbench signals
`timescale 1ns / 1ps

interface emt_if;
  logic core_clk = 0;
  logic reg_clk = 0;
  logic core_rst_n;
  logic reg_rst_n;
  logic lkp_valid = 0;
  logic [79:0] lkp_key = 0;
  logic res_valid;
  logic res_hit;
  logic res_fence_hit;
  logic [31:0] res_data;
  logic reg_req = 0;
  logic reg_write = 0;
  logic [11:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_irq;

  // clock bookkeeping kept by the testbench
  longint cyc = 0;
  real core_rise_time = 0.0;
  real reg_rise_time = 0.0;
  real period_ns = 0.833;
endinterface
