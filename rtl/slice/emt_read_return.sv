// Read data return to reg_clk

module emt_read_return (
    // Core side
    input  logic        core_clk,
    input  logic        read_clear,
    input  logic        read_done,
    input  logic [31:0] cmd_rdata,

    // Register side
    input  logic        reg_clk,
    input  logic        reg_reset_n,
    input  logic        reg_hold,
    output logic        return_valid,
    output logic [31:0] return_data
);

    logic        toggle;
    logic        toggle_reg;
    logic        toggle_seen;
    logic [31:0] held_data;

    // Hold the data and flip the toggle for each read. The toggle clears
    // late in a reset, so that the register side already ignores it then.
    always_ff @(posedge core_clk) begin
        if (read_clear) begin
            toggle    <= 1'b0;
            held_data <= '0;
        end else if (read_done) begin
            toggle    <= ~toggle;
            held_data <= cmd_rdata;
        end
    end

    emt_sync u_toggle_sync (
        .clk (reg_clk),
        .d   (toggle),
        .q   (toggle_reg)
    );

    // Follow the toggle, and report a change outside a reset
    always_ff @(posedge reg_clk) begin
        if (!reg_reset_n)
            toggle_seen <= 1'b0;
        else
            toggle_seen <= toggle_reg;
    end

    assign return_valid = (toggle_reg != toggle_seen) & ~reg_hold;
    assign return_data  = held_data;

endmodule
