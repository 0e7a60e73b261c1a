// Command FIFO memory

module emt_cmd_ram (
    input  logic         write_clk,
    input  logic         write_enable,
    input  logic [5:0]   write_address,
    input  logic [127:0] write_data,
    input  logic         read_clk,
    input  logic         read_enable,
    input  logic [5:0]   read_address,
    output logic [127:0] read_data,
    input  logic         test_enable
);

    // Clock each port only in the cycles that use it, each gate in its
    // port's own clock domain and enabled by that port's enable. The files
    // hold their words and their read data without a clock edge. The test
    // enable opens both gates while scan shifts.
    logic write_gated_clk;
    logic read_gated_clk;

    emt_clock_gate u_write_gate (
        .clk         (write_clk),
        .enable      (write_enable),
        .test_enable (test_enable),
        .gated_clk   (write_gated_clk)
    );

    emt_clock_gate u_read_gate (
        .clk         (read_clk),
        .enable      (read_enable),
        .test_enable (test_enable),
        .gated_clk   (read_gated_clk)
    );

    // Low half
    fakeregfile_64x64 u_ram_low (
        .wclk      (write_gated_clk),
        .rclk      (read_gated_clk),
        .wen_in    (write_enable),
        .ren_in    (read_enable),
        .waddr_in  (write_address),
        .raddr_in  (read_address),
        .wdata_in  (write_data[63:0]),
        .wmask_in  ({64{1'b1}}),
        .rdata_out (read_data[63:0])
    );

    // High half
    fakeregfile_64x64 u_ram_high (
        .wclk      (write_gated_clk),
        .rclk      (read_gated_clk),
        .wen_in    (write_enable),
        .ren_in    (read_enable),
        .waddr_in  (write_address),
        .raddr_in  (read_address),
        .wdata_in  (write_data[127:64]),
        .wmask_in  ({64{1'b1}}),
        .rdata_out (read_data[127:64])
    );

endmodule
