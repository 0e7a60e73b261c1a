// Table initialization

module emt_table_init (
    input  logic       core_clk,
    input  logic       core_rst_n,
    output logic       init_active,
    output logic [7:0] init_bucket
);

    // Step through the bucket indices once after reset
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            init_active <= 1'b1;
            init_bucket <= 8'd0;
        end else if (init_active) begin
            init_bucket <= init_bucket + 8'd1;
            if (init_bucket == 8'hFF)
                init_active <= 1'b0;
        end
    end

endmodule
