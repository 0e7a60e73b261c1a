// Age sweeper

module emt_sweeper (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic [31:0] interval,
    input  logic        take,
    output logic        due,
    output logic [7:0]  bucket
);

    logic [31:0] count;

    // Count down from the interval, holding at one while a visit waits
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            count  <= 32'd0;
            due    <= 1'b0;
            bucket <= 8'd0;
        end else if (interval == 32'd0) begin
            count <= 32'd0;
            due   <= 1'b0;
        end else if (take) begin
            due    <= 1'b0;
            bucket <= bucket + 8'd1;
        end else if (!due) begin
            if (count == 32'd0) begin
                count <= interval;
            end else if (count == 32'd1) begin
                due   <= 1'b1;
                count <= interval;
            end else begin
                count <= count - 32'd1;
            end
        end
    end

endmodule
