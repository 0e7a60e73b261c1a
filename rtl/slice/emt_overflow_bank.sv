// Overflow bank

module emt_overflow_bank #(
    parameter int ENTRIES = 12
) (
    input  logic                     core_clk,
    input  logic                     core_rst_n,
    input  logic                     scan_en,

    // Lookup compare
    input  logic [79:0]              key,
    output logic                     hit,
    output logic [31:0]              data,
    output logic [ENTRIES-1:0]       match,

    // Command write and clear
    input  logic                     write_enable,
    input  logic                     clear_enable,
    input  logic [3:0]               index,
    input  logic [79:0]              write_key,
    input  logic [31:0]              write_result,
    input  logic [1:0]               write_way,
    input  logic [7:0]               write_bucket,

    // Repair retire, and removal of every entry that matches the key
    input  logic                     retire_enable,
    input  logic [ENTRIES-1:0]       retire_mask,
    input  logic                     purge_enable,

    // Contents
    output logic [ENTRIES-1:0]       entry_valid,
    output logic [ENTRIES-1:0][79:0] entry_key,
    output logic [ENTRIES-1:0][31:0] entry_result,
    output logic [ENTRIES-1:0][1:0]  entry_way,
    output logic [ENTRIES-1:0][7:0]  entry_bucket
);

    logic [ENTRIES-1:0] first;
    logic               hit_next;
    logic [31:0]        data_next;

    // Entries
    for (genvar i = 0; i < ENTRIES; i++) begin : gen_entry
        logic        selected;
        logic        entry_enable;
        logic        entry_clk;
        logic        stored_valid;
        logic [79:0] stored_key;
        logic [31:0] stored_result;
        logic [1:0]  stored_way;
        logic [7:0]  stored_bucket;

        assign selected     = index == 4'(i);
        assign entry_enable = (write_enable & selected) | ~core_rst_n;

        emt_clock_gate u_gate (
            .clk         (core_clk),
            .enable      (entry_enable),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        // Store the key, result and tag
        always_ff @(posedge entry_clk) begin
            if (!core_rst_n) begin
                stored_key    <= '0;
                stored_result <= '0;
                stored_way    <= '0;
                stored_bucket <= '0;
            end else begin
                stored_key    <= write_key;
                stored_result <= write_result;
                stored_way    <= write_way;
                stored_bucket <= write_bucket;
            end
        end

        // Set on a write, clear on a clear, a retire or a purge
        always_ff @(posedge core_clk) begin
            if (!core_rst_n)
                stored_valid <= 1'b0;
            else if (write_enable & selected)
                stored_valid <= 1'b1;
            else if ((clear_enable & selected) | (retire_enable & retire_mask[i]) | (purge_enable & match[i]))
                stored_valid <= 1'b0;
        end

        assign entry_valid[i]  = stored_valid;
        assign entry_key[i]    = stored_key;
        assign entry_result[i] = stored_result;
        assign entry_way[i]    = stored_way;
        assign entry_bucket[i] = stored_bucket;
        assign match[i]        = stored_valid & (stored_key == key);
    end

    // Pick the lowest matching entry, each from an OR of the lower matches
    always_comb begin
        data_next = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            first[i]  = match[i] & ~(|(match & ENTRIES'((1 << i) - 1)));
            data_next = data_next | ({32{first[i]}} & entry_result[i]);
        end
    end

    assign hit_next = |match;

    // Register the result with the partition inputs
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            hit  <= 1'b0;
            data <= '0;
        end else begin
            hit  <= hit_next;
            data <= data_next;
        end
    end

endmodule
