// Read clear in a core reset

`timescale 1ps / 1ps

module read_clear_tb;

  localparam int REG_PERIOD   = 4000;
  localparam int OFFSET_STEP  = 50;
  localparam int PATH_MARGIN  = 300;
  localparam int LEAD_WINDOW  = 5;
  localparam int RESET_LENGTH = 32000;
  localparam int CLEAR_LIMIT  = 40;
  localparam longint TIME_LIMIT = 2_000_000_000;
  localparam logic [11:0] READ_ADDRESS = 12'h010;

  int          core_period;
  logic        reg_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic        core_reset_n;
  logic        cmd_valid;
  logic        cmd_write;
  logic [11:0] cmd_addr;
  logic [31:0] cmd_wdata;
  logic [79:0] cmd_key;
  logic        cmd_done;
  logic [31:0] read_value = '0;

  int          errors = 0;
  int          resets = 0;
  longint      worst_margin;
  int          worst_offset;
  int          worst_lead;
  longint      worst_clear;
  longint      worst_reg_edge;

  emt_reg_port dut (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (1'b0),
    .reg_req      (reg_req),
    .reg_write    (1'b0),
    .reg_addr     (READ_ADDRESS),
    .reg_wdata    (32'd0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .reg_irq      (reg_irq),
    .core_reset_n (core_reset_n),
    .cmd_valid    (cmd_valid),
    .cmd_write    (cmd_write),
    .cmd_addr     (cmd_addr),
    .cmd_wdata    (cmd_wdata),
    .cmd_key      (cmd_key),
    .cmd_done     (cmd_done),
    .cmd_rdata    (read_value),
    .irq_level    (1'b0)
  );

  // Finish each command in its first cycle
  assign cmd_done = cmd_valid;

  // Clocks
  always #(REG_PERIOD / 2) reg_clk = ~reg_clk;

  initial begin
    if (!$value$plusargs("core_period_ps=%d", core_period) || core_period < 100) begin
      $display("RESET CLEAR CHECK FAIL (no core period, give +core_period_ps=PS)");
      $fatal(1, "reset clear: no core period");
    end
    forever begin
      core_clk = 1'b1;
      #(core_period / 2);
      core_clk = 1'b0;
      #(core_period - core_period / 2);
    end
  end

  function automatic real ns(input longint picoseconds);
    return picoseconds / 1000.0;
  endfunction

  // Count every failure and report the first few
  task automatic report_error(input string message);
    errors++;
    if (errors <= 5)
      $error("reset clear: %s", message);
  endtask

  // Read one register and expect the core's value
  task automatic read_register(input logic [31:0] value);
    int cycles = 0;

    read_value = value;
    @(negedge reg_clk);
    reg_req = 1'b1;
    do begin
      @(negedge reg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 100);
    reg_req = 1'b0;

    if (reg_ack !== 1'b1) begin
      $display("RESET CLEAR CHECK FAIL (no acknowledge in %0d reg_clk cycles at %0.3f ns)", cycles, ns($time));
      $fatal(1, "reset clear: read timed out");
    end
    if (reg_rdata !== value)
      report_error($sformatf("read gave %h, expected %h at %0.3f ns", reg_rdata, value, ns($time)));
  endtask

  // Wait for the reg_clk edge that gives the wanted offset and core lead
  task automatic wait_for_phase(input int offset, input int lead_target, output int lead);
    int cycles = 0;

    do begin
      @(posedge reg_clk);
      cycles++;
      lead = core_period - int'(($time + offset) % core_period);
    end while ((lead < lead_target || lead >= lead_target + LEAD_WINDOW) && cycles < 1000);

    if (cycles >= 1000) begin
      $display("RESET CLEAR CHECK FAIL (no reg_clk edge gives a core lead of %0d ps)", lead_target);
      $fatal(1, "reset clear: phase not found");
    end
  endtask

  // Find the third reg_clk edge after the fall. A read can still take the
  // held data at that edge when the synchronizer misses the reset at the
  // first one.
  task automatic third_reg_edge(input longint fall, output longint edge_time);
    int count = 0;

    while (count < 3) begin
      @(posedge reg_clk);
      if ($time > fall)
        count++;
    end
    edge_time = $time;

    #1;
    if (dut.core_reset_seen_n !== 1'b0)
      report_error($sformatf("register side still out of reset after the third reg_clk edge at %0.3f ns", ns($time)));
  endtask

  // Find the core_clk edge that clears the held data
  task automatic clear_edge(input logic [31:0] value, output longint edge_time);
    int edges = 0;

    do begin
      @(posedge core_clk);
      edges++;
      if (dut.u_read_return.held_data !== value)
        report_error($sformatf("held data %h before the clear edge at %0.3f ns", dut.u_read_return.held_data, ns($time)));
    end while (dut.read_clear !== 1'b1 && edges < CLEAR_LIMIT);
    edge_time = $time;

    if (dut.read_clear !== 1'b1) begin
      $display("RESET CLEAR CHECK FAIL (no read clear in %0d core_clk edges)", edges);
      $fatal(1, "reset clear: no clear");
    end

    #1;
    if (dut.u_read_return.held_data !== '0)
      report_error($sformatf("held data %h after the clear edge at %0.3f ns", dut.u_read_return.held_data, ns($time)));
  endtask

  // Drop the core reset once and measure its margin
  task automatic reset_once(input int offset, input int lead_target, inout longint group_worst);
    logic [31:0] value;
    int          lead;
    longint      fall;
    longint      clear_time;
    longint      reg_edge;
    longint      margin;

    value = 32'hC1EA_0000 | resets;
    read_register(value);

    wait_for_phase(offset, lead_target, lead);
    #(offset);
    core_rst_n = 1'b0;
    fall = $time;

    fork
      clear_edge(value, clear_time);
      third_reg_edge(fall, reg_edge);
    join

    margin = clear_time - (reg_edge + PATH_MARGIN);
    if (margin < 0)
      report_error($sformatf("offset %0d ps, core lead %0d ps: clear %0.3f ns after the fall, third reg_clk edge %0.3f ns, margin %0.3f ns",
                             offset, lead, ns(clear_time - fall), ns(reg_edge - fall), ns(margin)));

    if (resets == 0 || margin < worst_margin) begin
      worst_margin   = margin;
      worst_offset   = offset;
      worst_lead     = lead;
      worst_clear    = clear_time - fall;
      worst_reg_edge = reg_edge - fall;
    end
    if (margin < group_worst)
      group_worst = margin;
    resets++;

    #(fall + RESET_LENGTH - $time);
    core_rst_n = 1'b1;
  endtask

  initial begin
    int     leads [4];
    longint group_worst;

    #1;
    leads = '{1, core_period / 4, core_period / 2, 3 * core_period / 4};
    $display("reset clear: core_clk %0d ps, reg_clk %0d ps, held data path margin %0d ps", core_period, REG_PERIOD, PATH_MARGIN);

    // Both resets low, then both released
    #40000;
    reg_rst_n  = 1'b1;
    core_rst_n = 1'b1;

    // Sweep the fall across a reg_clk period for each core lead
    foreach (leads[index]) begin
      group_worst = REG_PERIOD * 100;
      for (int offset = 0; offset < REG_PERIOD; offset += OFFSET_STEP)
        reset_once(offset, leads[index], group_worst);
      $display("reset clear: core lead %0d ps, offsets 0 to %0d ps, worst margin %0.3f ns",
               leads[index], REG_PERIOD - OFFSET_STEP, ns(group_worst));
    end

    // Read once more after the last reset
    read_register(32'h5EED_0001);

    $display("reset clear: %0d resets, worst margin %0.3f ns at offset %0d ps and core lead %0d ps (clear %0.3f ns, third reg_clk edge %0.3f ns after the fall)",
             resets, ns(worst_margin), worst_offset, worst_lead, ns(worst_clear), ns(worst_reg_edge));
    if (errors == 0)
      $display("RESET CLEAR CHECK PASS");
    else
      $display("RESET CLEAR CHECK FAIL (%0d errors in %0d resets)", errors, resets);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(TIME_LIMIT);
    $display("RESET CLEAR CHECK FAIL (time-out)");
    $fatal(1, "reset clear: time-out");
  end

endmodule
