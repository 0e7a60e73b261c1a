// Park queue memory

module emt_park_ram (
    input  logic         clk,
    input  logic         test_enable,
    input  logic         write_enable,
    input  logic [6:0]   write_address,
    input  logic [127:0] write_data,
    input  logic         read_enable,
    input  logic [6:0]   read_address,
    output logic [127:0] read_data
);

    // Clock each port only in the cycles that use it. The files hold their
    // words and their read data without a clock edge, so a gate closed by
    // its own enable changes nothing that the port shows. The test enable
    // opens both gates while scan shifts.
    logic write_clk;
    logic read_clk;

    emt_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (test_enable),
        .gated_clk   (write_clk)
    );

    emt_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_enable),
        .test_enable (test_enable),
        .gated_clk   (read_clk)
    );

    // Low half
    fakeregfile_128x64 u_ram_low (
        .wclk      (write_clk),
        .rclk      (read_clk),
        .wen_in    (write_enable),
        .ren_in    (read_enable),
        .waddr_in  (write_address),
        .raddr_in  (read_address),
        .wdata_in  (write_data[63:0]),
        .wmask_in  ({64{1'b1}}),
        .rdata_out (read_data[63:0])
    );

    // High half
    fakeregfile_128x64 u_ram_high (
        .wclk      (write_clk),
        .rclk      (read_clk),
        .wen_in    (write_enable),
        .ren_in    (read_enable),
        .waddr_in  (write_address),
        .raddr_in  (read_address),
        .wdata_in  (write_data[127:64]),
        .wmask_in  ({64{1'b1}}),
        .rdata_out (read_data[127:64])
    );

endmodule
