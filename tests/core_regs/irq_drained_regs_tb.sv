// Queue-drained bit of the core registers

module irq_drained_regs_tb;

  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h02C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h030;

  logic        core_clk = 0;
  logic        core_rst_n = 0;
  logic        access_read = 0;
  logic        access_write = 0;
  logic [11:0] access_addr = 0;
  logic [31:0] access_wdata = 0;
  logic        park_drained = 0;
  logic [31:0] read_data;
  logic [31:0] result_value;
  logic [31:0] sweep_interval;
  logic        irq_level;
  int          errors = 0;

  emt_core_regs dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (1'b0),
    .access_read    (access_read),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_key     (80'd0),
    .read_data      (read_data),
    .init_done      (1'b1),
    .repair_busy    (1'b0),
    .park_count     (8'd0),
    .park_drained   (park_drained),
    .bank_valid     ('0),
    .last_write     (1'b0),
    .last_code      (4'd0),
    .locate_write   (1'b0),
    .locate_result  (16'd0),
    .locate_data    (32'd0),
    .age_write      (1'b0),
    .age_last       (14'd0),
    .age_slots      (3'd0),
    .reject_event   (1'b0),
    .full_event     (1'b0),
    .repair_done    (1'b0),
    .repair_result  (17'd0),
    .evt_fence      (4'd0),
    .evt_bucket     ('0),
    .evt_corrected  (4'd0),
    .result_value   (result_value),
    .sweep_interval (sweep_interval),
    .irq_level      (irq_level)
  );

  always #416 core_clk = ~core_clk;

  // Drive one cycle's inputs ahead of the rising edge
  task automatic cycle(input logic write, input logic [11:0] addr, input logic [31:0] data,
                       input logic drained, input logic reset_n = 1);
    @(negedge core_clk);
    core_rst_n   = reset_n;
    access_write = write;
    access_addr  = addr;
    access_wdata = data;
    park_drained = drained;
    @(posedge core_clk);
    #1;
    access_write = 0;
    park_drained = 0;
  endtask

  task automatic expect_bit(input string name, input logic [11:0] addr, input logic value);
    @(negedge core_clk);
    access_addr = addr;
    #1;
    $display("irq drained: %s: %h reads %h", name, addr, read_data);
    if (read_data[5] !== value) begin
      $display("ERROR %s: bit 5 is %b, expected %b", name, read_data[5], value);
      errors++;
    end
  endtask

  task automatic expect_level(input string name, input logic value);
    if (irq_level !== value) begin
      $display("ERROR %s: irq_level %b, expected %b", name, irq_level, value);
      errors++;
    end
  endtask

  initial begin
    repeat (3) cycle(0, 0, 0, 0, 0);
    cycle(0, 0, 0, 0, 1);
    expect_bit("after reset", ADDR_IRQ_STATUS, 0);

    // Set, then clear by a write of one
    cycle(0, 0, 0, 1);
    expect_bit("drained", ADDR_IRQ_STATUS, 1);
    expect_level("drained, not enabled", 0);
    cycle(1, ADDR_IRQ_ENABLE, 32'h20, 0);
    expect_bit("enable written", ADDR_IRQ_ENABLE, 1);
    expect_level("drained and enabled", 1);
    cycle(1, ADDR_IRQ_STATUS, 32'h1F, 0);
    expect_bit("write of one to bits 4 to 0", ADDR_IRQ_STATUS, 1);
    cycle(1, ADDR_IRQ_STATUS, 32'h20, 0);
    expect_bit("write of one to bit 5", ADDR_IRQ_STATUS, 0);
    expect_level("cleared", 0);

    // A clear in the cycle of a set leaves the bit set
    cycle(0, 0, 0, 1);
    cycle(1, ADDR_IRQ_STATUS, 32'h20, 1);
    expect_bit("clear in the cycle of a set, bit set before", ADDR_IRQ_STATUS, 1);
    cycle(1, ADDR_IRQ_STATUS, 32'h20, 0);
    expect_bit("clear alone", ADDR_IRQ_STATUS, 0);
    cycle(1, ADDR_IRQ_STATUS, 32'h20, 1);
    expect_bit("clear in the cycle of a set, bit clear before", ADDR_IRQ_STATUS, 1);
    expect_level("set by the same cycle's event", 1);

    // A core reset clears the bit even with the event in the same cycle
    cycle(0, 0, 0, 1, 0);
    cycle(0, 0, 0, 1, 0);
    cycle(0, 0, 0, 0, 1);
    expect_bit("core reset with the event", ADDR_IRQ_STATUS, 0);
    expect_bit("core reset, enable", ADDR_IRQ_ENABLE, 0);
    expect_level("after core reset", 0);

    if (errors == 0)
      $display("IRQ DRAINED CHECK PASS");
    else
      $display("IRQ DRAINED CHECK FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
