// Key and update registers

module emt_key_stage (
    input  logic            core_clk,
    input  logic            core_rst_n,
    input  logic            scan_en,

    // Lookup pins
    input  logic            lkp_valid,
    input  logic [79:0]     lkp_key,

    // Initialization
    input  logic            init_active,
    input  logic [7:0]      init_bucket,

    // Operation request
    input  logic            op_req,
    input  logic [2:0]      op_code,
    input  logic [1:0]      op_way,
    input  logic [7:0]      op_bucket,
    input  logic [3:0]      op_mask,
    input  logic            op_valid,
    input  logic [79:0]     op_key,
    input  logic [31:0]     op_result,
    input  logic [1:0]      op_inject,
    output logic            op_sent,
    output logic            op_read,

    // To the partitions and the bank
    output logic            key_valid,
    output logic            key_read,
    output logic [79:0]     key_value,
    output logic [79:0]     compare_key,
    output logic [2:0]      upd_op,
    output logic [3:0][1:0] upd_way,
    output logic [7:0]      upd_bucket,
    output logic [3:0]      upd_mask,
    output logic            upd_valid,
    output logic [79:0]     upd_key,
    output logic [31:0]     upd_result,
    output logic [1:0]      upd_inject
);

    localparam logic [2:0] OP_NONE     = 3'd0;
    localparam logic [2:0] OP_READ_KEY = 3'd1;
    localparam logic [2:0] OP_SWEEP    = 3'd2;
    localparam logic [2:0] OP_SCRUB    = 3'd5;

    logic send;
    logic fields_enable;
    logic fields_clk;

    // Send an operation only in an idle slot, once
    assign send = op_req & ~op_sent & ~lkp_valid & ~init_active;

    // Key register, loaded from the pins alone to keep the input path short
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            key_valid <= 1'b0;
            key_read  <= 1'b0;
            key_value <= '0;
        end else begin
            key_valid <= lkp_valid;
            key_read  <= lkp_valid & ~init_active;
            key_value <= lkp_key;
        end
    end

    // Compare the bank with the key of the operation in its slot
    assign compare_key = op_sent ? upd_key : key_value;

    // Operation code and its tags
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            upd_op  <= OP_NONE;
            op_sent <= 1'b0;
            op_read <= 1'b0;
        end else begin
            upd_op  <= init_active ? OP_SCRUB : (send ? op_code : OP_NONE);
            op_sent <= send;
            op_read <= send & ((op_code == OP_READ_KEY) | (op_code == OP_SWEEP));
        end
    end

    // Load the operation fields while a request or initialization is pending
    assign fields_enable = op_req | init_active | ~core_rst_n;

    emt_clock_gate u_fields_gate (
        .clk         (core_clk),
        .enable      (fields_enable),
        .test_enable (scan_en),
        .gated_clk   (fields_clk)
    );

    // Give each partition its own way number during initialization, so that
    // the scrub of one bucket index clears all four ways in one cycle
    always_ff @(posedge fields_clk) begin
        if (!core_rst_n) begin
            upd_way    <= '0;
            upd_key    <= '0;
            upd_bucket <= 8'd0;
            upd_mask   <= 4'd0;
            upd_valid  <= 1'b0;
            upd_result <= 32'd0;
            upd_inject <= 2'd0;
        end else if (init_active) begin
            upd_way    <= {2'd3, 2'd2, 2'd1, 2'd0};
            upd_key    <= '0;
            upd_bucket <= init_bucket;
            upd_mask   <= 4'd0;
            upd_valid  <= 1'b0;
            upd_result <= 32'd0;
            upd_inject <= 2'd0;
        end else begin
            upd_way    <= {4{op_way}};
            upd_key    <= op_key;
            upd_bucket <= op_bucket;
            upd_mask   <= op_mask;
            upd_valid  <= op_valid;
            upd_result <= op_result;
            upd_inject <= op_inject;
        end
    end

endmodule
