// Core register block

module emt_core_regs #(
    parameter int ENTRIES = 12
) (
    input  logic               core_clk,
    input  logic               core_rst_n,
    input  logic               scan_en,

    // Register command
    input  logic               access_read,
    input  logic               access_write,
    input  logic [11:0]        access_addr,
    input  logic [31:0]        access_wdata,
    input  logic [79:0]        access_key,
    output logic [31:0]        read_data,

    // Status
    input  logic               init_done,
    input  logic               repair_busy,
    input  logic [7:0]         park_count,
    input  logic               park_drained,
    input  logic [ENTRIES-1:0] bank_valid,

    // Outcomes
    input  logic               last_write,
    input  logic [3:0]         last_code,
    input  logic               locate_write,
    input  logic [15:0]        locate_result,
    input  logic [31:0]        locate_data,
    input  logic               age_write,
    input  logic [13:0]        age_last,
    input  logic [2:0]         age_slots,
    input  logic               reject_event,
    input  logic               full_event,
    input  logic               repair_done,
    input  logic [16:0]        repair_result,

    // Partition events
    input  logic [3:0]         evt_fence,
    input  logic [3:0][7:0]    evt_bucket,
    input  logic [3:0]         evt_corrected,

    // Settings
    output logic [31:0]        result_value,
    output logic [31:0]        sweep_interval,
    output logic               irq_level
);

    localparam logic [11:0] ADDR_KEY0            = 12'h000;
    localparam logic [11:0] ADDR_KEY1            = 12'h004;
    localparam logic [11:0] ADDR_KEY2            = 12'h008;
    localparam logic [11:0] ADDR_ID              = 12'h010;
    localparam logic [11:0] ADDR_RESULT          = 12'h014;
    localparam logic [11:0] ADDR_STATUS          = 12'h01C;
    localparam logic [11:0] ADDR_LAST            = 12'h020;
    localparam logic [11:0] ADDR_LOCATE_RESULT   = 12'h024;
    localparam logic [11:0] ADDR_LOCATE_DATA     = 12'h028;
    localparam logic [11:0] ADDR_IRQ_STATUS      = 12'h02C;
    localparam logic [11:0] ADDR_IRQ_ENABLE      = 12'h030;
    localparam logic [11:0] ADDR_SWEEP_INTERVAL  = 12'h034;
    localparam logic [11:0] ADDR_CORRECTED_COUNT = 12'h038;
    localparam logic [11:0] ADDR_AGE_COUNT       = 12'h03C;
    localparam logic [11:0] ADDR_AGE_LAST        = 12'h040;
    localparam logic [11:0] ADDR_REJECT_COUNT    = 12'h044;
    localparam logic [11:0] ADDR_REPAIR_RESULT   = 12'h048;
    localparam logic [11:0] ADDR_FENCE_EVENT0    = 12'h050;
    localparam logic [11:0] ADDR_FENCE_EVENT1    = 12'h054;
    localparam logic [11:0] ADDR_FENCE_EVENT2    = 12'h058;
    localparam logic [11:0] ADDR_FENCE_EVENT3    = 12'h05C;
    localparam logic [11:0] ADDR_BANK_VALID      = 12'h060;
    localparam logic [31:0] ID_VALUE             = 32'h454D_5401;

    logic [5:0]       irq_enable;
    logic [5:0]       irq_status;
    logic [3:0]       last;
    logic [15:0]      locate_result_q;
    logic [31:0]      locate_data_q;
    logic [15:0]      corrected_count;
    logic [15:0]      age_count;
    logic [13:0]      age_last_q;
    logic [15:0]      reject_count;
    logic [16:0]      repair_result_q;
    logic [3:0]       event_valid;
    logic [3:0]       event_overflow;
    logic [3:0][7:0]  event_bucket;

    logic             settings_enable;
    logic             settings_clk;
    logic             locate_enable;
    logic             locate_clk;
    logic [2:0]       corrected_slots;
    logic [16:0]      corrected_sum;
    logic [16:0]      age_sum;
    logic [5:0]       irq_set;
    logic [5:0]       irq_clear;
    logic [3:0]       event_read;

    // Settings written by software
    assign settings_enable = access_write | ~core_rst_n;

    emt_clock_gate u_settings_gate (
        .clk         (core_clk),
        .enable      (settings_enable),
        .test_enable (scan_en),
        .gated_clk   (settings_clk)
    );

    always_ff @(posedge settings_clk) begin
        if (!core_rst_n) begin
            result_value   <= 32'd0;
            sweep_interval <= 32'd0;
            irq_enable     <= 6'd0;
        end else begin
            if (access_addr == ADDR_RESULT)
                result_value <= access_wdata;
            if (access_addr == ADDR_SWEEP_INTERVAL)
                sweep_interval <= access_wdata;
            if (access_addr == ADDR_IRQ_ENABLE)
                irq_enable <= access_wdata[5:0];
        end
    end

    // Locate outcome
    assign locate_enable = locate_write | ~core_rst_n;

    emt_clock_gate u_locate_gate (
        .clk         (core_clk),
        .enable      (locate_enable),
        .test_enable (scan_en),
        .gated_clk   (locate_clk)
    );

    always_ff @(posedge locate_clk) begin
        if (!core_rst_n) begin
            locate_result_q <= 16'd0;
            locate_data_q   <= 32'd0;
        end else begin
            locate_result_q <= locate_result;
            locate_data_q   <= locate_data;
        end
    end

    // Count corrected entries, one for each way that reports one
    assign corrected_slots = 3'(evt_corrected[0]) + 3'(evt_corrected[1]) + 3'(evt_corrected[2]) + 3'(evt_corrected[3]);
    assign corrected_sum   = 17'(corrected_count) + 17'(corrected_slots);
    assign age_sum         = 17'(age_count) + 17'(age_slots);

    // Interrupt status, set ahead of a clear in the same cycle. Bit 5 is set
    // when the park queue drains; a core reset empties the queue without
    // setting it.
    assign irq_set   = {park_drained, |evt_corrected, repair_done, full_event, reject_event, |evt_fence};
    assign irq_clear = (access_write && access_addr == ADDR_IRQ_STATUS) ? access_wdata[5:0] : 6'd0;

    // Counters and outcomes
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            last            <= 4'd0;
            irq_status      <= 6'd0;
            corrected_count <= 16'd0;
            age_count       <= 16'd0;
            age_last_q      <= 14'd0;
            reject_count    <= 16'd0;
            repair_result_q <= 17'd0;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | irq_set;
            if (last_write)
                last <= last_code;
            corrected_count <= corrected_sum[16] ? 16'hFFFF : corrected_sum[15:0];
            if (age_write) begin
                age_count  <= age_sum[16] ? 16'hFFFF : age_sum[15:0];
                age_last_q <= age_last;
            end
            if (reject_event && reject_count != 16'hFFFF)
                reject_count <= reject_count + 16'd1;
            if (repair_done)
                repair_result_q <= repair_result;
        end
    end

    // Interrupt level, registered by the register port before it crosses
    assign irq_level = |(irq_status & irq_enable);

    // Fence events, cleared by a read
    assign event_read[0] = access_read && access_addr == ADDR_FENCE_EVENT0;
    assign event_read[1] = access_read && access_addr == ADDR_FENCE_EVENT1;
    assign event_read[2] = access_read && access_addr == ADDR_FENCE_EVENT2;
    assign event_read[3] = access_read && access_addr == ADDR_FENCE_EVENT3;

    for (genvar w = 0; w < 4; w++) begin : gen_event
        always_ff @(posedge core_clk) begin
            if (!core_rst_n) begin
                event_valid[w]    <= 1'b0;
                event_overflow[w] <= 1'b0;
                event_bucket[w]   <= 8'd0;
            end else if (evt_fence[w] && (!event_valid[w] || event_read[w])) begin
                event_valid[w]    <= 1'b1;
                event_overflow[w] <= 1'b0;
                event_bucket[w]   <= evt_bucket[w];
            end else if (event_read[w]) begin
                event_valid[w]    <= 1'b0;
                event_overflow[w] <= 1'b0;
                event_bucket[w]   <= 8'd0;
            end else if (evt_fence[w] && evt_bucket[w] != event_bucket[w]) begin
                event_overflow[w] <= 1'b1;
            end
        end
    end

    // Read multiplexer
    always_comb begin
        case (access_addr)
            ADDR_KEY0:            read_data = access_key[31:0];
            ADDR_KEY1:            read_data = access_key[63:32];
            ADDR_KEY2:            read_data = {16'd0, access_key[79:64]};
            ADDR_ID:              read_data = ID_VALUE;
            ADDR_RESULT:          read_data = result_value;
            ADDR_STATUS:          read_data = {16'd0, park_count, 6'd0, repair_busy, init_done};
            ADDR_LAST:            read_data = {28'd0, last};
            ADDR_LOCATE_RESULT:   read_data = {16'd0, locate_result_q};
            ADDR_LOCATE_DATA:     read_data = locate_data_q;
            ADDR_IRQ_STATUS:      read_data = {26'd0, irq_status};
            ADDR_IRQ_ENABLE:      read_data = {26'd0, irq_enable};
            ADDR_SWEEP_INTERVAL:  read_data = sweep_interval;
            ADDR_CORRECTED_COUNT: read_data = {16'd0, corrected_count};
            ADDR_AGE_COUNT:       read_data = {16'd0, age_count};
            ADDR_AGE_LAST:        read_data = {18'd0, age_last_q};
            ADDR_REJECT_COUNT:    read_data = {16'd0, reject_count};
            ADDR_REPAIR_RESULT:   read_data = {15'd0, repair_result_q};
            ADDR_FENCE_EVENT0:    read_data = {event_valid[0], event_overflow[0], 22'd0, event_bucket[0]};
            ADDR_FENCE_EVENT1:    read_data = {event_valid[1], event_overflow[1], 22'd0, event_bucket[1]};
            ADDR_FENCE_EVENT2:    read_data = {event_valid[2], event_overflow[2], 22'd0, event_bucket[2]};
            ADDR_FENCE_EVENT3:    read_data = {event_valid[3], event_overflow[3], 22'd0, event_bucket[3]};
            ADDR_BANK_VALID:      read_data = 32'(bank_valid);
            default:              read_data = 32'd0;
        endcase
    end

endmodule
