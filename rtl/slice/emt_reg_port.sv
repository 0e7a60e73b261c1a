// Register port

module emt_reg_port (
    input  logic        reg_clk,
    input  logic        reg_rst_n,
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        scan_en,

    // Register port
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [11:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    output logic        reg_irq,

    // Core side
    output logic        core_reset_n,
    output logic        cmd_valid,
    output logic        cmd_write,
    output logic [11:0] cmd_addr,
    output logic [31:0] cmd_wdata,
    output logic [79:0] cmd_key,
    input  logic        cmd_take,
    input  logic        cmd_done,
    input  logic [31:0] cmd_rdata,
    input  logic        irq_level
);

    logic         reg_reset_n;
    logic         core_reset_seen_n;
    logic         reg_reset_seen_n;
    logic         reg_hold;
    logic         core_hold;
    logic         write_clear;
    logic         read_clear;
    logic         push;
    logic [124:0] push_data;
    logic         full;
    logic         read_done;
    logic         return_valid;
    logic [31:0]  return_data;

    // Own resets
    emt_reset_sync u_reg_reset_sync (
        .clk       (reg_clk),
        .rst_n_in  (reg_rst_n),
        .rst_n_out (reg_reset_n)
    );

    emt_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .rst_n_out (core_reset_n)
    );

    // Each reset pin into the other domain
    emt_sync u_core_reset_to_reg (
        .clk (reg_clk),
        .d   (core_rst_n),
        .q   (core_reset_seen_n)
    );

    emt_sync u_reg_reset_to_core (
        .clk (core_clk),
        .d   (reg_rst_n),
        .q   (reg_reset_seen_n)
    );

    assign reg_hold  = ~reg_reset_n | ~core_reset_seen_n;
    assign core_hold = ~core_reset_n | ~reg_reset_seen_n;

    // Clear the write pointer at the third reg_clk edge of a reset. The
    // core side sees a reg_clk reset within two core_clk periods (1.7 ns)
    // and stops popping, long before this edge (8 ns at the earliest), so
    // the pointer's jump to zero never reaches a live read end.
    emt_hold_timer #(.EDGES(3)) u_write_clear (
        .clk   (reg_clk),
        .hold  (reg_hold),
        .clear (write_clear)
    );

    // Clear the pop pointer and read return at the eighteenth core_clk edge
    // (14.1 ns at the earliest at 833 ps, 13.0 ns at 769 ps). The register
    // side sees a core_clk reset within three reg_clk edges (12 ns, counting
    // a metastable miss at the first) and ignores both by then, so a read
    // acknowledged at that edge still takes the real data. Both cleared
    // pointers have crossed before a 32 ns reset ends.
    emt_hold_timer #(.EDGES(18)) u_read_clear (
        .clk   (core_clk),
        .hold  (core_hold),
        .clear (read_clear)
    );

    emt_reg_front u_front (
        .reg_clk           (reg_clk),
        .reg_reset_n       (reg_reset_n),
        .core_reset_seen_n (core_reset_seen_n),
        .scan_en           (scan_en),
        .reg_req           (reg_req),
        .reg_write         (reg_write),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_ack           (reg_ack),
        .reg_rdata         (reg_rdata),
        .push              (push),
        .push_data         (push_data),
        .full              (full),
        .return_valid      (return_valid),
        .return_data       (return_data)
    );

    emt_cmd_fifo u_cmd_fifo (
        .reg_clk      (reg_clk),
        .scan_en      (scan_en),
        .write_clear  (write_clear),
        .push         (push),
        .push_data    (push_data),
        .full         (full),
        .core_clk     (core_clk),
        .core_reset_n (core_reset_n),
        .core_hold    (core_hold),
        .read_clear   (read_clear),
        .cmd_valid    (cmd_valid),
        .cmd_write    (cmd_write),
        .cmd_addr     (cmd_addr),
        .cmd_wdata    (cmd_wdata),
        .cmd_key      (cmd_key),
        .cmd_take     (cmd_take),
        .cmd_done     (cmd_done),
        .read_done    (read_done)
    );

    emt_read_return u_read_return (
        .core_clk     (core_clk),
        .read_clear   (read_clear),
        .read_done    (read_done),
        .cmd_rdata    (cmd_rdata),
        .reg_clk      (reg_clk),
        .reg_reset_n  (reg_reset_n),
        .reg_hold     (reg_hold),
        .return_valid (return_valid),
        .return_data  (return_data)
    );

    emt_irq_sync u_irq_sync (
        .core_clk     (core_clk),
        .core_reset_n (core_reset_n),
        .irq_level    (irq_level),
        .reg_clk      (reg_clk),
        .reg_reset_n  (reg_reset_n),
        .reg_irq      (reg_irq)
    );

endmodule
