// Result merge

module emt_merge (
    input  logic             core_clk,
    input  logic             core_rst_n,
    input  logic             scan_en,

    // Tags from the key stage
    input  logic             key_valid,
    input  logic             key_read,
    input  logic             op_sent,
    input  logic             op_read,

    // Overflow bank result, registered at E1
    input  logic             bank_hit,
    input  logic [31:0]      bank_data,

    // Partition outputs
    input  logic [3:0]       way_hit,
    input  logic [3:0]       way_fence,
    input  logic [3:0]       way_refused,
    input  logic [3:0][1:0]  way_slot,
    input  logic [3:0][3:0]  way_mask,
    input  logic [3:0][7:0]  way_bucket,
    input  logic [3:0][31:0] way_data,
    input  logic [3:0]       way_evt_fence,
    input  logic [3:0]       way_evt_corrected,

    // Events, from the merge inputs
    output logic [3:0]       evt_fence,
    output logic [3:0][7:0]  evt_bucket,
    output logic [3:0]       evt_corrected,

    // Answer to the sequencer and the repair engine
    output logic             ans_valid,
    output logic [3:0]       ans_hit,
    output logic [3:0]       ans_fence,
    output logic [3:0]       ans_refused,
    output logic [3:0][1:0]  ans_slot,
    output logic [3:0][3:0]  ans_mask,
    output logic [3:0][7:0]  ans_bucket,
    output logic [31:0]      ans_data,
    output logic             ans_bank_hit,

    // Result pins
    output logic             res_valid,
    output logic             res_hit,
    output logic             res_fence_hit,
    output logic [31:0]      res_data
);

    // Tag pipeline, E1 to E7
    logic [7:1]        valid_pipe;
    logic [7:1]        read_pipe;
    logic [7:1]        sent_pipe;
    logic [7:1]        op_read_pipe;

    // Bank result, E2 to E7
    logic [7:2]        bank_hit_pipe;
    logic [7:2][31:0]  bank_data_pipe;

    // Merge inputs, E7
    logic [3:0]        in_hit;
    logic [3:0]        in_fence;
    logic [3:0]        in_refused;
    logic [3:0][1:0]   in_slot;
    logic [3:0][3:0]   in_mask;
    logic [3:0][7:0]   in_bucket;
    logic [3:0][31:0]  in_data;
    logic [3:0]        in_evt_fence;
    logic [3:0]        in_evt_corrected;

    // Merged, E8 and E9
    logic              merged_valid;
    logic              merged_hit;
    logic              merged_fence;
    logic [31:0]       merged_data;
    logic              spare_valid;
    logic              spare_hit;
    logic              spare_fence;
    logic [31:0]       spare_data;

    logic              answer_enable;
    logic              answer_clk;
    logic              asked;
    logic              way_any;
    logic [3:0]        way_first;
    logic [31:0]       way_pick;
    logic              hit_next;
    logic              fence_next;
    logic [31:0]       data_next;

    // Carry the tags and the bank result to the merge inputs
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            valid_pipe     <= '0;
            read_pipe      <= '0;
            sent_pipe      <= '0;
            op_read_pipe   <= '0;
            bank_hit_pipe  <= '0;
        end else begin
            valid_pipe     <= {valid_pipe[6:1], key_valid};
            read_pipe      <= {read_pipe[6:1], key_read};
            sent_pipe      <= {sent_pipe[6:1], op_sent};
            op_read_pipe   <= {op_read_pipe[6:1], op_read};
            bank_hit_pipe  <= {bank_hit_pipe[6:2], bank_hit};
        end
    end

    // The bank's result is read only with its hit, so each stage loads it
    // only at an edge that brings a hit in, behind a gate of its own, and
    // holds it otherwise. Every gate is open in reset and while scan shifts.
    logic [7:2] bank_clk;
    logic [6:1] bank_hit_at;

    assign bank_hit_at = {bank_hit_pipe[6:2], bank_hit};

    for (genvar e = 2; e <= 7; e++) begin : g_bank_stage
        emt_clock_gate u_bank_gate (
            .clk         (core_clk),
            .enable      (bank_hit_at[e - 1] | ~core_rst_n),
            .test_enable (scan_en),
            .gated_clk   (bank_clk[e])
        );

        if (e == 2) begin : g_first
            always_ff @(posedge bank_clk[e]) begin
                if (!core_rst_n)
                    bank_data_pipe[e] <= '0;
                else
                    bank_data_pipe[e] <= bank_data;
            end
        end else begin : g_next
            always_ff @(posedge bank_clk[e]) begin
                if (!core_rst_n)
                    bank_data_pipe[e] <= '0;
                else
                    bank_data_pipe[e] <= bank_data_pipe[e - 1];
            end
        end
    end

    // Register the partition outputs
    // The answers load at each edge that brings a lookup or an operation to
    // the merge, and hold otherwise; every use below is qualified by that
    // lookup's or operation's tag. The events are pulses and stay on the
    // free clock.
    logic answer_in_enable;
    logic answer_in_clk;

    assign answer_in_enable = read_pipe[6] | sent_pipe[6] | ~core_rst_n;

    emt_clock_gate u_input_gate (
        .clk         (core_clk),
        .enable      (answer_in_enable),
        .test_enable (scan_en),
        .gated_clk   (answer_in_clk)
    );

    always_ff @(posedge answer_in_clk) begin
        if (!core_rst_n) begin
            in_hit           <= '0;
            in_fence         <= '0;
            in_refused       <= '0;
            in_slot          <= '0;
            in_mask          <= '0;
            in_bucket        <= '0;
            in_data          <= '0;
        end else begin
            in_hit           <= way_hit;
            in_fence         <= way_fence;
            in_refused       <= way_refused;
            in_slot          <= way_slot;
            in_mask          <= way_mask;
            in_bucket        <= way_bucket;
            in_data          <= way_data;
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            in_evt_fence     <= '0;
            in_evt_corrected <= '0;
        end else begin
            in_evt_fence     <= way_evt_fence;
            in_evt_corrected <= way_evt_corrected;
        end
    end

    assign evt_fence     = in_evt_fence;
    assign evt_bucket    = in_bucket;
    assign evt_corrected = in_evt_corrected;

    // Merge the ways, lowest way first, then the bank
    always_comb begin
        logic above;
        above    = 1'b0;
        way_pick = '0;
        for (int w = 0; w < 4; w++) begin
            way_first[w] = in_hit[w] & ~above;
            above        = above | in_hit[w];
            way_pick     = way_pick | ({32{way_first[w]}} & in_data[w]);
        end
        way_any = above;
    end

    assign asked      = read_pipe[7] | sent_pipe[7];
    assign hit_next   = asked & (way_any | bank_hit_pipe[7]);
    assign fence_next = asked & ~way_any & ~bank_hit_pipe[7] & (|in_fence);
    assign data_next  = ~asked ? 32'd0 : (way_any ? way_pick : (bank_hit_pipe[7] ? bank_data_pipe[7] : 32'd0));

    // Merged result, E8
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            merged_valid <= 1'b0;
            merged_hit   <= 1'b0;
            merged_fence <= 1'b0;
            merged_data  <= '0;
            ans_valid    <= 1'b0;
            ans_bank_hit <= 1'b0;
            ans_refused  <= '0;
        end else begin
            merged_valid <= valid_pipe[7];
            merged_hit   <= hit_next;
            merged_fence <= fence_next;
            merged_data  <= data_next;
            ans_valid    <= sent_pipe[7];
            ans_bank_hit <= asked & bank_hit_pipe[7];
            if (sent_pipe[7])
                ans_refused <= in_refused;
        end
    end

    assign ans_data = merged_data;

    // Hold the answer of a read operation until the next one
    assign answer_enable = op_read_pipe[7] | ~core_rst_n;

    emt_clock_gate u_answer_gate (
        .clk         (core_clk),
        .enable      (answer_enable),
        .test_enable (scan_en),
        .gated_clk   (answer_clk)
    );

    always_ff @(posedge answer_clk) begin
        if (!core_rst_n) begin
            ans_hit    <= '0;
            ans_fence  <= '0;
            ans_slot   <= '0;
            ans_mask   <= '0;
            ans_bucket <= '0;
        end else begin
            ans_hit    <= in_hit;
            ans_fence  <= in_fence;
            ans_slot   <= in_slot;
            ans_mask   <= in_mask;
            ans_bucket <= in_bucket;
        end
    end

    // Spare stage, E9, and result registers, E10
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            spare_valid   <= 1'b0;
            spare_hit     <= 1'b0;
            spare_fence   <= 1'b0;
            spare_data    <= '0;
            res_valid     <= 1'b0;
            res_hit       <= 1'b0;
            res_fence_hit <= 1'b0;
            res_data      <= '0;
        end else begin
            spare_valid   <= merged_valid;
            spare_hit     <= merged_valid & merged_hit;
            spare_fence   <= merged_valid & merged_fence;
            spare_data    <= merged_valid ? merged_data : 32'd0;
            res_valid     <= spare_valid;
            res_hit       <= spare_hit;
            res_fence_hit <= spare_fence;
            res_data      <= spare_data;
        end
    end

endmodule
