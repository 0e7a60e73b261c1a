// Update sequencer

module emt_sequencer #(
    parameter int ENTRIES = 12
) (
    input  logic            core_clk,
    input  logic            core_rst_n,
    input  logic            scan_en,

    // Command FIFO head
    input  logic            cmd_valid,
    input  logic            cmd_write,
    input  logic [11:0]     cmd_addr,
    input  logic [31:0]     cmd_wdata,
    input  logic [79:0]     cmd_key,
    output logic            cmd_take,
    output logic            cmd_done,
    output logic [31:0]     cmd_rdata,

    // Slice state
    input  logic            init_active,
    input  logic            repair_busy,

    // Way operations
    output logic            op_req,
    output logic [2:0]      op_code,
    output logic [1:0]      op_way,
    output logic [7:0]      op_bucket,
    output logic [3:0]      op_mask,
    output logic            op_valid,
    output logic [79:0]     op_key,
    output logic [31:0]     op_result,
    output logic [1:0]      op_inject,
    input  logic            op_sent,

    // Answers
    input  logic            ans_valid,
    input  logic [3:0]      ans_hit,
    input  logic [3:0]      ans_fence,
    input  logic [3:0]      ans_refused,
    input  logic [3:0][1:0] ans_slot,
    input  logic [3:0][3:0] ans_mask,
    input  logic [3:0][7:0] ans_bucket,
    input  logic [31:0]     ans_data,
    input  logic            ans_bank_hit,

    // Park queue
    output logic            park_append,
    output logic [127:0]    park_word,
    output logic [3:0][7:0] park_buckets,
    output logic            park_read,
    output logic            park_pop,
    output logic            park_stay,
    input  logic [127:0]    park_head,
    input  logic            park_full,
    input  logic            park_ready,
    input  logic [255:0]    park_map,

    // Sweeper
    input  logic            visit_due,
    input  logic [7:0]      visit_bucket,
    output logic            visit_take,

    // Register block
    output logic            reg_read,
    output logic            reg_write,
    output logic [11:0]     reg_addr,
    output logic [31:0]     reg_wdata,
    output logic [79:0]     reg_key,
    input  logic [31:0]     reg_rdata,
    input  logic [31:0]     result_value,
    output logic            last_write,
    output logic [3:0]      last_code,
    output logic            locate_write,
    output logic [15:0]     locate_result,
    output logic [31:0]     locate_data,
    output logic            age_write,
    output logic [13:0]     age_last,
    output logic [2:0]      age_slots,
    output logic            reject_event,
    output logic            full_event,

    // Overflow bank commands
    output logic            bank_write,
    output logic            bank_clear,
    output logic            bank_purge,
    output logic [3:0]      bank_index,
    output logic [1:0]      bank_way,
    output logic [7:0]      bank_bucket,

    // Repair start
    output logic            repair_start,
    output logic [1:0]      repair_way,
    output logic [7:0]      repair_bucket
);

    localparam logic [11:0] ADDR_COMMAND = 12'h018;

    localparam logic [3:0] CMD_INSERT     = 4'd1;
    localparam logic [3:0] CMD_DELETE     = 4'd2;
    localparam logic [3:0] CMD_LOCATE     = 4'd3;
    localparam logic [3:0] CMD_BANK_WRITE = 4'd4;
    localparam logic [3:0] CMD_BANK_CLEAR = 4'd5;
    localparam logic [3:0] CMD_REPAIR     = 4'd6;
    localparam logic [3:0] CMD_INJECT     = 4'd7;

    localparam logic [3:0] LAST_DONE      = 4'd0;
    localparam logic [3:0] LAST_PARKED    = 4'd1;
    localparam logic [3:0] LAST_REJECTED  = 4'd2;
    localparam logic [3:0] LAST_FULL      = 4'd3;
    localparam logic [3:0] LAST_NOT_FOUND = 4'd4;
    localparam logic [3:0] LAST_BAD       = 4'd5;

    localparam logic [2:0] OP_NONE     = 3'd0;
    localparam logic [2:0] OP_READ_KEY = 3'd1;
    localparam logic [2:0] OP_SWEEP    = 3'd2;
    localparam logic [2:0] OP_WRITE    = 3'd3;
    localparam logic [2:0] OP_AGE      = 3'd4;

    // Job kinds, as stored in a parked word
    localparam logic [1:0] KIND_LOCATE = 2'd0;
    localparam logic [1:0] KIND_INSERT = 2'd1;
    localparam logic [1:0] KIND_DELETE = 2'd2;
    localparam logic [1:0] KIND_AGE    = 2'd3;

    localparam logic [1:0] SOURCE_COMMAND = 2'd0;
    localparam logic [1:0] SOURCE_REPLAY  = 2'd1;
    localparam logic [1:0] SOURCE_SWEEP   = 2'd2;

    typedef enum logic [4:0] {
        S_IDLE,
        S_COMMAND,
        S_DONE,
        S_LOAD,
        S_READ,
        S_READ_WAIT,
        S_DECIDE,
        S_WRITE,
        S_WRITE_WAIT,
        S_SWEEP,
        S_SWEEP_WAIT,
        S_AGE_PICK,
        S_AGE,
        S_AGE_WAIT,
        S_PURGE,
        S_PURGE_WAIT,
        S_PARK
    } state_t;

    state_t           state;
    logic [1:0]       source;
    logic [1:0]       kind;
    logic [11:0]      job_addr;
    logic             job_write;
    logic [31:0]      job_wdata;
    logic [79:0]      job_key;
    logic [31:0]      job_result;
    logic [1:0]       job_way;
    logic [7:0]       job_bucket;
    logic [3:0]       job_mask;
    logic [3:0][7:0]  job_buckets;
    logic [3:0][3:0]  age_masks;
    logic [3:0]       park_hit;
    logic             bank_held;
    logic [1:0]       inject_armed;

    logic             head_access;
    logic             command_blocked;
    logic             replay_ready;
    logic             replay_go;
    logic             command_go;
    logic             visit_go;
    logic             load_enable;
    logic             load_clk;

    logic             is_command;
    logic [3:0]       opcode;
    logic [3:0]       entry_index;
    logic             entry_ok;
    logic [1:0]       inject_bits;

    logic [1:0]       hit_way;
    logic [3:0]       free_ways;
    logic [1:0]       free_way;
    logic [3:0]       free_slot;
    logic [3:0]       age_ways;
    logic [1:0]       age_way;

    logic             finish;
    logic [3:0]       finish_code;

    // Hold a command that needs the ways during initialization or a repair
    assign head_access     = ~(cmd_write & (cmd_addr == ADDR_COMMAND));
    assign command_blocked = ~head_access & (init_active | repair_busy);
    assign replay_ready    = park_ready & ~repair_busy & ~init_active;

    // Choose the next job: register access, replay, command, sweep visit
    assign replay_go  = (state == S_IDLE) & replay_ready & ~(cmd_valid & head_access);
    assign command_go = (state == S_IDLE) & ~replay_go & cmd_valid & ~command_blocked;
    assign visit_go   = (state == S_IDLE) & ~replay_ready & ~(cmd_valid & ~command_blocked)
                      & visit_due & ~repair_busy & ~init_active;

    assign cmd_take   = command_go;
    assign park_read  = replay_go;
    assign visit_take = visit_go;

    // Command fields
    assign is_command  = job_write & (job_addr == ADDR_COMMAND);
    assign opcode      = job_wdata[3:0];
    assign entry_index = job_wdata[17:14];
    assign entry_ok    = 32'(entry_index) < ENTRIES;
    assign inject_bits = job_wdata[19:18];

    // Lowest way holding the key
    always_comb begin
        hit_way = 2'd0;
        for (int w = 3; w >= 0; w--)
            if (ans_hit[w])
                hit_way = 2'(w);
    end

    // Lowest way with a free slot, and its lowest free slot
    assign free_ways = {|ans_mask[3], |ans_mask[2], |ans_mask[1], |ans_mask[0]};

    always_comb begin
        free_way = 2'd0;
        for (int w = 3; w >= 0; w--)
            if (free_ways[w])
                free_way = 2'(w);
    end

    always_comb begin
        free_slot = 4'd0;
        for (int s = 3; s >= 0; s--)
            if (ans_mask[free_way][s])
                free_slot = 4'b0001 << s;
    end

    // Lowest way with age-out candidates left
    assign age_ways = {|age_masks[3], |age_masks[2], |age_masks[1], |age_masks[0]};

    always_comb begin
        age_way = 2'd0;
        for (int w = 3; w >= 0; w--)
            if (age_ways[w])
                age_way = 2'(w);
    end

    // Load the key and result of a new job
    assign load_enable = command_go | (state == S_LOAD) | (state == S_COMMAND) | ~core_rst_n;

    emt_clock_gate u_load_gate (
        .clk         (core_clk),
        .enable      (load_enable),
        .test_enable (scan_en),
        .gated_clk   (load_clk)
    );

    always_ff @(posedge load_clk) begin
        if (!core_rst_n) begin
            job_addr   <= 12'd0;
            job_write  <= 1'b0;
            job_wdata  <= 32'd0;
            job_key    <= 80'd0;
            job_result <= 32'd0;
        end else if (command_go) begin
            job_addr  <= cmd_addr;
            job_write <= cmd_write;
            job_wdata <= cmd_wdata;
            job_key   <= cmd_key;
        end else if (state == S_LOAD) begin
            job_key    <= park_head[79:0];
            job_result <= park_head[111:80];
        end else if (state == S_COMMAND) begin
            job_result <= result_value;
        end
    end

    // Job sequence
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            state        <= S_IDLE;
            source       <= SOURCE_COMMAND;
            kind         <= KIND_LOCATE;
            job_way      <= 2'd0;
            job_bucket   <= 8'd0;
            job_mask     <= 4'd0;
            job_buckets  <= '0;
            age_masks    <= '0;
            park_hit     <= 4'd0;
            bank_held    <= 1'b0;
            inject_armed <= 2'd0;
            cmd_done     <= 1'b0;
            cmd_rdata    <= 32'd0;
        end else begin
            cmd_done  <= 1'b0;
            cmd_rdata <= 32'd0;
            case (state)
                S_IDLE: begin
                    if (replay_go) begin
                        source <= SOURCE_REPLAY;
                        state  <= S_LOAD;
                    end else if (command_go) begin
                        source <= SOURCE_COMMAND;
                        state  <= S_COMMAND;
                    end else if (visit_go && !park_map[visit_bucket]) begin
                        source     <= SOURCE_SWEEP;
                        kind       <= KIND_AGE;
                        job_bucket <= visit_bucket;
                        state      <= S_SWEEP;
                    end
                end

                // Execute a register access or start a command
                S_COMMAND: begin
                    if (!is_command) begin
                        cmd_done  <= 1'b1;
                        cmd_rdata <= job_write ? 32'd0 : reg_rdata;
                        state     <= S_DONE;
                    end else begin
                        case (opcode)
                            CMD_INSERT: begin
                                kind  <= KIND_INSERT;
                                state <= S_READ;
                            end
                            CMD_DELETE: begin
                                kind  <= KIND_DELETE;
                                state <= S_READ;
                            end
                            CMD_LOCATE: begin
                                kind  <= KIND_LOCATE;
                                state <= S_READ;
                            end
                            CMD_INJECT: begin
                                if (inject_bits == 2'd1)
                                    inject_armed <= 2'b01;
                                else if (inject_bits == 2'd2)
                                    inject_armed <= 2'b10;
                                cmd_done <= 1'b1;
                                state    <= S_DONE;
                            end
                            default: begin
                                cmd_done <= 1'b1;
                                state    <= S_DONE;
                            end
                        endcase
                    end
                end

                // Give the FIFO one cycle to show its next head
                S_DONE: begin
                    state <= S_IDLE;
                end

                // Take the head of the park queue
                S_LOAD: begin
                    kind        <= park_head[127:126];
                    job_way     <= park_head[125:124];
                    job_bucket  <= park_head[123:116];
                    job_mask    <= park_head[115:112];
                    job_buckets <= {4{park_head[123:116]}};
                    state       <= (park_head[127:126] == KIND_AGE) ? S_AGE : S_READ;
                end

                // Read the key's four buckets
                S_READ: begin
                    if (op_sent)
                        state <= S_READ_WAIT;
                end
                S_READ_WAIT: begin
                    if (ans_valid) begin
                        job_buckets <= ans_bucket;
                        bank_held   <= ans_bank_hit;
                        for (int w = 0; w < 4; w++)
                            park_hit[w] <= park_map[ans_bucket[w]];
                        if (kind == KIND_LOCATE) begin
                            cmd_done <= 1'b1;
                            state    <= S_DONE;
                        end else begin
                            state <= S_DECIDE;
                        end
                    end
                end

                // Park, write, remove the bank's copies of a deleted key, or
                // end with the table full or the key not found
                S_DECIDE: begin
                    if ((|ans_fence) || ((|park_hit) && source != SOURCE_REPLAY)) begin
                        state <= S_PARK;
                    end else if (|ans_hit) begin
                        job_way    <= hit_way;
                        job_bucket <= ans_bucket[hit_way];
                        job_mask   <= 4'b0001 << ans_slot[hit_way];
                        state      <= S_WRITE;
                    end else if (kind == KIND_INSERT && (|free_ways)) begin
                        job_way    <= free_way;
                        job_bucket <= ans_bucket[free_way];
                        job_mask   <= free_slot;
                        state      <= S_WRITE;
                    end else if (kind == KIND_DELETE && bank_held) begin
                        state <= S_PURGE;
                    end else begin
                        state <= finish_state(source, kind);
                        if (source == SOURCE_COMMAND)
                            cmd_done <= 1'b1;
                    end
                end

                // Write the entry, parking if the bucket fenced since the read
                S_WRITE: begin
                    if (op_sent)
                        state <= S_WRITE_WAIT;
                end
                S_WRITE_WAIT: begin
                    if (ans_valid) begin
                        if (|ans_refused) begin
                            state <= S_PARK;
                        end else begin
                            if (kind == KIND_INSERT)
                                inject_armed <= 2'b00;
                            if (bank_held) begin
                                state <= S_PURGE;
                            end else begin
                                state <= finish_state(source, kind);
                                if (source == SOURCE_COMMAND)
                                    cmd_done <= 1'b1;
                            end
                        end
                    end
                end

                // Remove every bank entry of the key, which the bank compares
                // in the cycle that the empty operation is sent
                S_PURGE: begin
                    if (op_sent)
                        state <= S_PURGE_WAIT;
                end
                S_PURGE_WAIT: begin
                    if (ans_valid) begin
                        state <= finish_state(source, kind);
                        if (source == SOURCE_COMMAND)
                            cmd_done <= 1'b1;
                    end
                end

                // Sweep visit
                S_SWEEP: begin
                    if (op_sent)
                        state <= S_SWEEP_WAIT;
                end
                S_SWEEP_WAIT: begin
                    if (ans_valid) begin
                        for (int w = 0; w < 4; w++)
                            age_masks[w] <= ans_fence[w] ? 4'd0 : ans_mask[w];
                        job_buckets <= {4{job_bucket}};
                        state       <= S_AGE_PICK;
                    end
                end

                // One age-out for each way with candidates
                S_AGE_PICK: begin
                    if (|age_ways) begin
                        job_way            <= age_way;
                        job_mask           <= age_masks[age_way];
                        age_masks[age_way] <= 4'd0;
                        state              <= park_map[job_bucket] ? S_PARK : S_AGE;
                    end else begin
                        state <= S_IDLE;
                    end
                end
                S_AGE: begin
                    if (op_sent)
                        state <= S_AGE_WAIT;
                end
                S_AGE_WAIT: begin
                    if (ans_valid)
                        state <= (|ans_refused) ? S_PARK : finish_state(source, kind);
                end

                // Park the update, or keep a replayed one at the head
                S_PARK: begin
                    if (source == SOURCE_REPLAY) begin
                        state <= S_IDLE;
                    end else begin
                        state <= finish_state(source, kind);
                        if (source == SOURCE_COMMAND)
                            cmd_done <= 1'b1;
                    end
                end

                default: state <= S_IDLE;
            endcase
        end
    end

    // State after an update ends
    function automatic state_t finish_state(input logic [1:0] from, input logic [1:0] update);
        if (from == SOURCE_COMMAND)
            return S_DONE;
        else if (from == SOURCE_SWEEP && update == KIND_AGE)
            return S_AGE_PICK;
        else
            return S_IDLE;
    endfunction

    // Outcome of the cycle that ends an update
    always_comb begin
        finish      = 1'b0;
        finish_code = LAST_DONE;
        case (state)
            S_DECIDE: begin
                if (!((|ans_fence) || ((|park_hit) && source != SOURCE_REPLAY)) && !(|ans_hit)
                    && !(kind == KIND_INSERT && (|free_ways)) && !(kind == KIND_DELETE && bank_held)) begin
                    finish      = 1'b1;
                    finish_code = (kind == KIND_INSERT) ? LAST_FULL : LAST_NOT_FOUND;
                end
            end
            S_WRITE_WAIT: begin
                finish = ans_valid & ~(|ans_refused) & ~bank_held;
            end
            S_PURGE_WAIT: begin
                finish = ans_valid;
            end
            S_AGE_WAIT: begin
                finish = ans_valid & ~(|ans_refused);
            end
            S_PARK: begin
                finish      = source != SOURCE_REPLAY;
                finish_code = park_full ? LAST_REJECTED : LAST_PARKED;
            end
            default: ;
        endcase
    end

    // Queue operations
    assign park_append  = (state == S_PARK) & (source != SOURCE_REPLAY) & ~park_full;
    assign park_word    = {kind, (kind == KIND_AGE) ? {job_way, job_bucket, job_mask} : 14'd0, job_result, job_key};
    assign park_buckets = job_buckets;
    assign park_stay    = (state == S_PARK) & (source == SOURCE_REPLAY);
    assign park_pop     = finish & (source == SOURCE_REPLAY);

    // Outcome events
    assign reject_event = (state == S_PARK) & (source != SOURCE_REPLAY) & park_full;
    assign full_event   = finish & (finish_code == LAST_FULL);

    // Age-out outcome
    assign age_write = (state == S_AGE_WAIT) & finish;
    assign age_last  = {job_bucket, job_way, job_mask};
    assign age_slots = 3'(job_mask[0]) + 3'(job_mask[1]) + 3'(job_mask[2]) + 3'(job_mask[3]);

    // Locate outcome
    assign locate_write  = (state == S_READ_WAIT) & ans_valid & (kind == KIND_LOCATE);
    assign locate_result = {ans_hit[hit_way] ? ans_bucket[hit_way] : 8'd0, 1'b0, |ans_fence, ans_bank_hit,
                            ans_hit[hit_way] ? {ans_slot[hit_way], hit_way} : 4'd0, |ans_hit};
    assign locate_data   = ans_data;

    // LAST for commands
    always_comb begin
        last_write = 1'b0;
        last_code  = LAST_DONE;
        if (state == S_COMMAND && is_command) begin
            last_write = 1'b1;
            case (opcode)
                CMD_INSERT, CMD_DELETE, CMD_LOCATE: last_write = 1'b0;
                CMD_BANK_WRITE, CMD_BANK_CLEAR:     last_code = entry_ok ? LAST_DONE : LAST_BAD;
                CMD_REPAIR:                         last_code = LAST_DONE;
                CMD_INJECT:                         last_code = (inject_bits == 2'd1 || inject_bits == 2'd2) ? LAST_DONE : LAST_BAD;
                default:                            last_code = LAST_BAD;
            endcase
        end else if (locate_write) begin
            last_write = 1'b1;
            last_code  = (|ans_hit) ? LAST_DONE : LAST_NOT_FOUND;
        end else if (finish && source == SOURCE_COMMAND) begin
            last_write = 1'b1;
            last_code  = finish_code;
        end
    end

    // Register access
    assign reg_read  = (state == S_COMMAND) & ~is_command & ~job_write;
    assign reg_write = (state == S_COMMAND) & ~is_command & job_write;
    assign reg_addr  = job_addr;
    assign reg_wdata = job_wdata;
    assign reg_key   = job_key;

    // Bank commands
    assign bank_write  = (state == S_COMMAND) & is_command & (opcode == CMD_BANK_WRITE) & entry_ok;
    assign bank_clear  = (state == S_COMMAND) & is_command & (opcode == CMD_BANK_CLEAR) & entry_ok;
    assign bank_purge  = (state == S_PURGE) & op_sent;
    assign bank_index  = entry_index;
    assign bank_way    = job_wdata[5:4];
    assign bank_bucket = job_wdata[13:6];

    // Repair start
    assign repair_start  = (state == S_COMMAND) & is_command & (opcode == CMD_REPAIR);
    assign repair_way    = job_wdata[5:4];
    assign repair_bucket = job_wdata[13:6];

    // Operation request
    always_comb begin
        op_req    = 1'b0;
        op_code   = OP_READ_KEY;
        op_way    = job_way;
        op_bucket = job_bucket;
        op_mask   = job_mask;
        op_valid  = 1'b0;
        op_inject = 2'b00;
        case (state)
            S_READ: begin
                op_req  = ~op_sent;
                op_code = OP_READ_KEY;
            end
            S_WRITE: begin
                op_req    = ~op_sent;
                op_code   = OP_WRITE;
                op_valid  = kind == KIND_INSERT;
                op_inject = (kind == KIND_INSERT) ? inject_armed : 2'b00;
            end
            S_SWEEP: begin
                op_req  = ~op_sent;
                op_code = OP_SWEEP;
                op_mask = 4'hF;
            end
            S_AGE: begin
                op_req  = ~op_sent;
                op_code = OP_AGE;
            end
            S_PURGE: begin
                op_req  = ~op_sent;
                op_code = OP_NONE;
            end
            default: ;
        endcase
    end

    assign op_key    = job_key;
    assign op_result = job_result;

endmodule
