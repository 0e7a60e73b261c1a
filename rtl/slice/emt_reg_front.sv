// Register port front end

module emt_reg_front (
    input  logic         reg_clk,
    input  logic         reg_reset_n,
    input  logic         core_reset_seen_n,
    input  logic         scan_en,

    // Register port
    input  logic         reg_req,
    input  logic         reg_write,
    input  logic [11:0]  reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,

    // Command FIFO
    output logic         push,
    output logic [124:0] push_data,
    input  logic         full,

    // Read return
    input  logic         return_valid,
    input  logic [31:0]  return_data
);

    localparam logic [2:0] READY_EDGES = 3'd4;

    logic [2:0]  ready_count;
    logic        ready;
    logic        busy;
    logic        kind_staging;
    logic        kind_read;
    logic        pushed;
    logic        lost;
    logic        accept;
    logic        staging_write;
    logic        write_done;
    logic        read_done;
    logic        lost_done;
    logic        finish;
    logic        key_address;
    logic [2:0]  key_enable;
    logic [2:0]  key_clk;
    logic [31:0] key0;
    logic [31:0] key1;
    logic [15:0] key2;

    // Wait four edges after both domains are seen out of reset
    always_ff @(posedge reg_clk) begin
        if (!reg_reset_n || !core_reset_seen_n)
            ready_count <= '0;
        else if (ready_count != READY_EDGES)
            ready_count <= ready_count + 1'b1;
    end

    assign ready = (ready_count == READY_EDGES) & reg_reset_n & core_reset_seen_n;

    // Decode the request
    assign key_address   = (reg_addr == 12'h000) || (reg_addr == 12'h004) || (reg_addr == 12'h008);
    assign accept        = reg_req & ~busy & ~reg_ack & ready;
    assign staging_write = busy & kind_staging & ready;
    assign push          = busy & ~kind_staging & ~pushed & ~lost & ready & ~full;
    assign write_done    = push & ~kind_read;
    assign read_done     = busy & pushed & return_valid & ready;
    assign lost_done     = busy & lost & ready;
    assign finish        = staging_write | write_done | read_done | lost_done;

    // Request state
    always_ff @(posedge reg_clk) begin
        if (!reg_reset_n) begin
            busy         <= 1'b0;
            kind_staging <= 1'b0;
            kind_read    <= 1'b0;
            pushed       <= 1'b0;
            lost         <= 1'b0;
        end else begin
            if (accept) begin
                busy         <= 1'b1;
                kind_staging <= reg_write & key_address;
                kind_read    <= ~reg_write;
            end else if (finish) begin
                busy <= 1'b0;
            end

            // Fail a read whose command a core reset has lost
            if (finish) begin
                pushed <= 1'b0;
                lost   <= 1'b0;
            end else if (pushed && !core_reset_seen_n) begin
                pushed <= 1'b0;
                lost   <= 1'b1;
            end else if (push && kind_read) begin
                pushed <= 1'b1;
            end
        end
    end

    // Acknowledge and read data
    always_ff @(posedge reg_clk) begin
        if (!reg_reset_n) begin
            reg_ack   <= 1'b0;
            reg_rdata <= '0;
        end else begin
            reg_ack <= finish;
            if (read_done)
                reg_rdata <= return_data;
            else if (lost_done)
                reg_rdata <= 32'hFFFF_FFFF;
            else
                reg_rdata <= '0;
        end
    end

    // Gate the staging registers, open during reset
    for (genvar k = 0; k < 3; k++) begin : g_key_gate
        assign key_enable[k] = ~reg_reset_n | (staging_write & (reg_addr[3:2] == k));

        emt_clock_gate u_key_gate (
            .clk         (reg_clk),
            .enable      (key_enable[k]),
            .test_enable (scan_en),
            .gated_clk   (key_clk[k])
        );
    end

    // Staging registers
    always_ff @(posedge key_clk[0]) begin
        if (!reg_reset_n)
            key0 <= '0;
        else
            key0 <= reg_wdata;
    end

    always_ff @(posedge key_clk[1]) begin
        if (!reg_reset_n)
            key1 <= '0;
        else
            key1 <= reg_wdata;
    end

    always_ff @(posedge key_clk[2]) begin
        if (!reg_reset_n)
            key2 <= '0;
        else
            key2 <= reg_wdata[15:0];
    end

    // Command word
    assign push_data = {~kind_read, reg_addr, reg_wdata, key2, key1, key0};

endmodule
