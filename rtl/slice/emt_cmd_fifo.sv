// Command FIFO between reg_clk and core_clk

module emt_cmd_fifo (
    // Write end
    input  logic         reg_clk,
    input  logic         scan_en,
    input  logic         write_clear,
    input  logic         push,
    input  logic [124:0] push_data,
    output logic         full,

    // Read end
    input  logic         core_clk,
    input  logic         core_reset_n,
    input  logic         core_hold,
    input  logic         read_clear,
    output logic         cmd_valid,
    output logic         cmd_write,
    output logic [11:0]  cmd_addr,
    output logic [31:0]  cmd_wdata,
    output logic [79:0]  cmd_key,
    input  logic         cmd_take,
    input  logic         cmd_done,
    output logic         read_done
);

    logic [6:0]   write_count;
    logic [6:0]   write_count_next;
    logic [6:0]   write_gray;
    logic [6:0]   pop_gray_reg;
    logic [6:0]   pop_count_reg;

    logic [6:0]   write_gray_core;
    logic [6:0]   write_count_core;
    logic [6:0]   pop_count;
    logic [6:0]   pop_count_next;
    logic [6:0]   pop_gray;
    logic         pop;
    logic         fetch;
    logic         read_pending;
    logic         head_valid;
    logic         head_started;
    logic         head_orphan;
    logic [124:0] head;
    logic [127:0] read_data;

    // Memory
    emt_cmd_ram u_ram (
        .write_clk     (reg_clk),
        .write_enable  (push),
        .write_address (write_count[5:0]),
        .write_data    ({3'b000, push_data}),
        .read_clk      (core_clk),
        .read_enable   (fetch),
        .read_address  (pop_count_next[5:0]),
        .read_data     (read_data),
        .test_enable   (scan_en)
    );

    // Write pointer
    assign write_count_next = write_count + 7'd1;

    always_ff @(posedge reg_clk) begin
        if (write_clear) begin
            write_count <= '0;
            write_gray  <= '0;
        end else if (push) begin
            write_count <= write_count_next;
            write_gray  <= write_count_next ^ (write_count_next >> 1);
        end
    end

    // Bring the pop pointer over
    emt_sync #(.WIDTH(7)) u_pop_sync (
        .clk (reg_clk),
        .d   (pop_gray),
        .q   (pop_gray_reg)
    );

    always_comb begin
        for (int i = 0; i < 7; i++)
            pop_count_reg[i] = ^(pop_gray_reg >> i);
    end

    // Full at 64 words
    assign full = (write_count[6] != pop_count_reg[6]) && (write_count[5:0] == pop_count_reg[5:0]);

    // Bring the write pointer over
    emt_sync #(.WIDTH(7)) u_write_sync (
        .clk (core_clk),
        .d   (write_gray),
        .q   (write_gray_core)
    );

    always_comb begin
        for (int i = 0; i < 7; i++)
            write_count_core[i] = ^(write_gray_core >> i);
    end

    // Pop only a head that this FIFO still owns
    assign pop            = cmd_done & head_valid & ~head_orphan & ~core_hold;
    assign pop_count_next = pop_count + {6'd0, pop};
    assign read_done      = pop & ~head[124];

    // Prefetch the next word while the head is empty or leaving
    assign fetch = ~core_hold & ~read_pending & (~head_valid | cmd_done) & (pop_count_next != write_count_core);

    // Pop pointer
    always_ff @(posedge core_clk) begin
        if (read_clear) begin
            pop_count <= '0;
            pop_gray  <= '0;
        end else begin
            pop_count <= pop_count_next;
            pop_gray  <= pop_count_next ^ (pop_count_next >> 1);
        end
    end

    // Head control
    // A reg_clk reset drops a head that the sequencer has not started, so
    // that it never runs. A started head is kept until done, and its pop is
    // not counted, because the pointers start from zero again.
    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            read_pending <= 1'b0;
            head_valid   <= 1'b0;
            head_started <= 1'b0;
            head_orphan  <= 1'b0;
        end else begin
            read_pending <= fetch;

            if (read_pending && !core_hold)
                head_valid <= 1'b1;
            else if (cmd_done || (core_hold && !head_started))
                head_valid <= 1'b0;

            if (cmd_done)
                head_started <= 1'b0;
            else if (cmd_take)
                head_started <= 1'b1;

            if (cmd_done)
                head_orphan <= 1'b0;
            else if (core_hold && head_started)
                head_orphan <= 1'b1;
        end
    end

    // Head word
    always_ff @(posedge core_clk) begin
        if (!core_reset_n)
            head <= '0;
        else if (read_pending && !core_hold)
            head <= read_data[124:0];
    end

    // Offer no head to start while either side is in reset
    assign cmd_valid = head_valid & ~head_orphan & ~core_hold;
    assign cmd_write = head[124];
    assign cmd_addr  = head[123:112];
    assign cmd_wdata = head[111:80];
    assign cmd_key   = head[79:0];

endmodule
