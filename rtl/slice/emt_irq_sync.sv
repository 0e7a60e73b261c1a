// Interrupt into reg_clk

module emt_irq_sync (
    input  logic core_clk,
    input  logic core_reset_n,
    input  logic irq_level,
    input  logic reg_clk,
    input  logic reg_reset_n,
    output logic reg_irq
);

    logic irq_core;
    logic irq_reg;

    // Register the level before it crosses
    always_ff @(posedge core_clk) begin
        if (!core_reset_n)
            irq_core <= 1'b0;
        else
            irq_core <= irq_level;
    end

    emt_sync u_irq_sync (
        .clk (reg_clk),
        .d   (irq_core),
        .q   (irq_reg)
    );

    always_ff @(posedge reg_clk) begin
        if (!reg_reset_n)
            reg_irq <= 1'b0;
        else
            reg_irq <= irq_reg;
    end

endmodule
