// Repair engine

module emt_repair #(
    parameter int ENTRIES = 12
) (
    input  logic                     core_clk,
    input  logic                     core_rst_n,
    input  logic                     scan_en,

    // Start
    input  logic                     start,
    input  logic [1:0]               start_way,
    input  logic [7:0]               start_bucket,
    output logic                     busy,

    // Way operations
    output logic                     op_req,
    output logic [2:0]               op_code,
    output logic [1:0]               op_way,
    output logic [7:0]               op_bucket,
    output logic [3:0]               op_mask,
    output logic [79:0]              op_key,
    output logic [31:0]              op_result,
    input  logic                     op_sent,

    // Answers
    input  logic                     ans_valid,
    input  logic [3:0]               ans_hit,
    input  logic [3:0]               ans_fence,
    input  logic [3:0]               ans_refused,
    input  logic [3:0][3:0]          ans_mask,

    // Overflow bank
    input  logic [ENTRIES-1:0]       entry_valid,
    input  logic [ENTRIES-1:0][79:0] entry_key,
    input  logic [ENTRIES-1:0][31:0] entry_result,
    input  logic [ENTRIES-1:0][1:0]  entry_way,
    input  logic [ENTRIES-1:0][7:0]  entry_bucket,
    input  logic [ENTRIES-1:0]       compare_match,
    output logic                     retire,
    output logic [ENTRIES-1:0]       retire_mask,

    // Outcome
    output logic                     done,
    output logic [16:0]              result
);

    localparam logic [2:0] OP_READ_KEY    = 3'd1;
    localparam logic [2:0] OP_SWEEP       = 3'd2;
    localparam logic [2:0] OP_WRITE       = 3'd3;
    localparam logic [2:0] OP_SCRUB       = 3'd5;
    localparam logic [2:0] OP_WRITEBACK   = 3'd6;
    localparam logic [2:0] OP_CLEAR_FENCE = 3'd7;

    typedef enum logic [3:0] {
        R_IDLE,
        R_CONFIRM,
        R_CONFIRM_WAIT,
        R_NEXT,
        R_READ,
        R_READ_WAIT,
        R_WRITE,
        R_WRITE_WAIT,
        R_SCRUB,
        R_SCRUB_WAIT,
        R_BACK,
        R_BACK_WAIT,
        R_CLEAR,
        R_CLEAR_WAIT
    } state_t;

    state_t              state;
    logic [1:0]          way;
    logic [7:0]          bucket;
    logic [ENTRIES-1:0]  pending;
    logic [3:0]          current;
    logic [1:0]          target_way;
    logic [3:0]          target_mask;
    logic [3:0][3:0]     back_list;
    logic [2:0]          back_count;
    logic [1:0]          back_next;
    logic [3:0]          moved;
    logic [3:0]          dropped;
    logic [3:0]          left;
    logic [ENTRIES-1:0]  kept;
    logic                kept_copy;

    logic [ENTRIES-1:0]  matching;
    logic [3:0]          pending_first;
    logic [3:0]          other_ways;
    logic [3:0]          usable;
    logic [1:0]          usable_first;
    logic [3:0]          free_first;
    logic                held;

    // Entries matching with the bucket under repair
    always_comb begin
        for (int i = 0; i < ENTRIES; i++)
            matching[i] = entry_valid[i] & (entry_way[i] == start_way) & (entry_bucket[i] == start_bucket);
    end

    // Lowest pending entry
    always_comb begin
        pending_first = 4'd0;
        for (int i = ENTRIES - 1; i >= 0; i--)
            if (pending[i])
                pending_first = 4'(i);
    end

    // Choose the lowest other way with no fence and a free slot
    assign other_ways = ~(4'b0001 << way);
    assign held       = |(ans_hit & other_ways);
    assign usable     = {|ans_mask[3], |ans_mask[2], |ans_mask[1], |ans_mask[0]} & ~ans_fence & other_ways;

    always_comb begin
        usable_first = 2'd0;
        for (int v = 3; v >= 0; v--)
            if (usable[v])
                usable_first = 2'(v);
    end

    always_comb begin
        free_first = 4'd0;
        for (int s = 3; s >= 0; s--)
            if (ans_mask[usable_first][s])
                free_first = 4'b0001 << s;
    end

    // The engine's registers change only while it runs, at the edge that
    // starts it, and at the edge after it ends, which clears done. A gate
    // closes their clock otherwise. It is open in reset and while scan
    // shifts.
    logic engine_clk;

    emt_clock_gate u_engine_gate (
        .clk         (core_clk),
        .enable      (start | busy | done | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (engine_clk)
    );

    // Sequence of operations
    always_ff @(posedge engine_clk) begin
        if (!core_rst_n) begin
            state       <= R_IDLE;
            way         <= 2'd0;
            bucket      <= 8'd0;
            pending     <= '0;
            current     <= 4'd0;
            target_way  <= 2'd0;
            target_mask <= 4'd0;
            back_list   <= '0;
            back_count  <= 3'd0;
            back_next   <= 2'd0;
            moved       <= 4'd0;
            dropped     <= 4'd0;
            left        <= 4'd0;
            retire_mask <= '0;
            kept        <= '0;
            kept_copy   <= 1'b0;
            done        <= 1'b0;
            result      <= 17'd0;
        end else begin
            done <= 1'b0;
            case (state)
                R_IDLE: begin
                    if (start) begin
                        way         <= start_way;
                        bucket      <= start_bucket;
                        pending     <= matching;
                        back_count  <= 3'd0;
                        back_next   <= 2'd0;
                        moved       <= 4'd0;
                        dropped     <= 4'd0;
                        left        <= 4'd0;
                        retire_mask <= '0;
                        kept        <= '0;
                        state       <= R_CONFIRM;
                    end
                end

                // Read the bucket to see whether it is fenced
                R_CONFIRM: begin
                    if (op_sent)
                        state <= R_CONFIRM_WAIT;
                end
                R_CONFIRM_WAIT: begin
                    if (ans_valid) begin
                        if (ans_fence[way]) begin
                            state <= R_NEXT;
                        end else begin
                            done   <= 1'b1;
                            result <= 17'h1_0000;
                            state  <= R_IDLE;
                        end
                    end
                end

                // Take the bank entries in index order
                R_NEXT: begin
                    if (|pending) begin
                        current <= pending_first;
                        state   <= R_READ;
                    end else begin
                        state <= R_SCRUB;
                    end
                end
                // The bank compares the key in the cycle that the read is
                // sent, so note then whether an entry that this repair keeps
                // for the bucket, or leaves in the bank, holds it already
                R_READ: begin
                    if (op_sent) begin
                        kept_copy <= |(compare_match & kept);
                        state     <= R_READ_WAIT;
                    end
                end
                R_READ_WAIT: begin
                    if (ans_valid) begin
                        if (held || kept_copy) begin
                            dropped              <= dropped + 4'(dropped != 4'hF);
                            retire_mask[current] <= 1'b1;
                            pending[current]     <= 1'b0;
                            state                <= R_NEXT;
                        end else if (|usable) begin
                            target_way  <= usable_first;
                            target_mask <= free_first;
                            state       <= R_WRITE;
                        end else if (!back_count[2]) begin
                            back_list[back_count[1:0]] <= current;
                            back_count                 <= back_count + 3'd1;
                            retire_mask[current]       <= 1'b1;
                            kept[current]              <= 1'b1;
                            pending[current]           <= 1'b0;
                            state                      <= R_NEXT;
                        end else begin
                            left             <= left + 4'(left != 4'hF);
                            kept[current]    <= 1'b1;
                            pending[current] <= 1'b0;
                            state            <= R_NEXT;
                        end
                    end
                end

                // Move the key, reading again if the way fenced meanwhile
                R_WRITE: begin
                    if (op_sent)
                        state <= R_WRITE_WAIT;
                end
                R_WRITE_WAIT: begin
                    if (ans_valid) begin
                        if (|ans_refused) begin
                            state <= R_READ;
                        end else begin
                            moved                <= moved + 4'(moved != 4'hF);
                            retire_mask[current] <= 1'b1;
                            pending[current]     <= 1'b0;
                            state                <= R_NEXT;
                        end
                    end
                end

                // Scrub the bucket
                R_SCRUB: begin
                    if (op_sent)
                        state <= R_SCRUB_WAIT;
                end
                R_SCRUB_WAIT: begin
                    if (ans_valid) begin
                        current <= back_list[0];
                        state   <= (back_count != 3'd0) ? R_BACK : R_CLEAR;
                    end
                end

                // Write back the keys that found no other slot, slot 0 first
                R_BACK: begin
                    if (op_sent)
                        state <= R_BACK_WAIT;
                end
                R_BACK_WAIT: begin
                    if (ans_valid) begin
                        if (3'(back_next) + 3'd1 < back_count) begin
                            back_next <= back_next + 2'd1;
                            current   <= back_list[back_next + 2'd1];
                            state     <= R_BACK;
                        end else begin
                            state <= R_CLEAR;
                        end
                    end
                end

                // Clear the fence, retiring the bank entries at the same edge
                R_CLEAR: begin
                    if (op_sent)
                        state <= R_CLEAR_WAIT;
                end
                R_CLEAR_WAIT: begin
                    if (ans_valid) begin
                        done   <= 1'b1;
                        result <= {1'b0, left, 1'b0, back_count, dropped, moved};
                        state  <= R_IDLE;
                    end
                end

                default: state <= R_IDLE;
            endcase
        end
    end

    assign busy = state != R_IDLE;

    // The clear reaches the partitions' input registers at the edge that
    // ends the cycle after it was sent, which is where the bank retires
    assign retire = (state == R_CLEAR) & op_sent;

    // Operation request
    always_comb begin
        op_req    = 1'b0;
        op_code   = OP_READ_KEY;
        op_way    = way;
        op_bucket = bucket;
        op_mask   = 4'd0;
        case (state)
            // Read with an empty mask, which leaves the hit bits as they are
            R_CONFIRM: begin
                op_req  = ~op_sent;
                op_code = OP_SWEEP;
            end
            R_READ: begin
                op_req  = ~op_sent;
                op_code = OP_READ_KEY;
            end
            R_WRITE: begin
                op_req  = ~op_sent;
                op_code = OP_WRITE;
                op_way  = target_way;
                op_mask = target_mask;
            end
            R_SCRUB: begin
                op_req  = ~op_sent;
                op_code = OP_SCRUB;
            end
            R_BACK: begin
                op_req  = ~op_sent;
                op_code = OP_WRITEBACK;
                op_mask = 4'b0001 << back_next;
            end
            R_CLEAR: begin
                op_req  = ~op_sent;
                op_code = OP_CLEAR_FENCE;
            end
            default: ;
        endcase
    end

    // Select the current bank entry
    always_comb begin
        op_key    = '0;
        op_result = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            if (current == 4'(i)) begin
                op_key    = entry_key[i];
                op_result = entry_result[i];
            end
        end
    end

endmodule
