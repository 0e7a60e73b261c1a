// Exact-match slice

module emt_slice #(
    parameter int OVERFLOW_ENTRIES = 16
) (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        reg_clk,
    input  logic        reg_rst_n,

    // Lookups
    input  logic        lkp_valid,
    input  logic [79:0] lkp_key,
    output logic        res_valid,
    output logic        res_hit,
    output logic        res_fence_hit,
    output logic [31:0] res_data,

    // Register port
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [11:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    output logic        reg_irq,

    // Scan
    input  logic        scan_en,
    input  logic [20:0] scan_in,
    output logic [20:0] scan_out
);

    localparam int ENTRIES = OVERFLOW_ENTRIES;

    logic                     core_reset_n;

    // Command FIFO head
    logic                     cmd_valid;
    logic                     cmd_write;
    logic [11:0]              cmd_addr;
    logic [31:0]              cmd_wdata;
    logic [79:0]              cmd_key;
    logic                     cmd_take;
    logic                     cmd_done;
    logic [31:0]              cmd_rdata;
    logic                     irq_level;

    // Initialization
    logic                     init_active;
    logic [7:0]               init_bucket;

    // Operation request
    logic                     op_req;
    logic [2:0]               op_code;
    logic [1:0]               op_way;
    logic [7:0]               op_bucket;
    logic [3:0]               op_mask;
    logic                     op_valid;
    logic [79:0]              op_key;
    logic [31:0]              op_result;
    logic [1:0]               op_inject;
    logic                     op_sent;
    logic                     op_read;

    // Partition inputs
    logic                     key_valid;
    logic                     key_read;
    logic [79:0]              key_value;
    logic [79:0]              compare_key;
    logic [79:0]              upd_key;
    logic [2:0]               upd_op;
    logic [3:0][1:0]          upd_way;
    logic [7:0]               upd_bucket;
    logic [3:0]               upd_mask;
    logic                     upd_valid;
    logic [31:0]              upd_result;
    logic [1:0]               upd_inject;

    // Partition outputs
    logic [3:0]               way_hit;
    logic [3:0]               way_fence;
    logic [3:0]               way_refused;
    logic [3:0][1:0]          way_slot;
    logic [3:0][3:0]          way_mask;
    logic [3:0][7:0]          way_bucket;
    logic [3:0][31:0]         way_data;
    logic [3:0]               way_evt_fence;
    logic [3:0]               way_evt_corrected;

    // Events
    logic [3:0]               evt_fence;
    logic [3:0][7:0]          evt_bucket;
    logic [3:0]               evt_corrected;

    // Answers
    logic                     ans_valid;
    logic [3:0]               ans_hit;
    logic [3:0]               ans_fence;
    logic [3:0]               ans_refused;
    logic [3:0][1:0]          ans_slot;
    logic [3:0][3:0]          ans_mask;
    logic [3:0][7:0]          ans_bucket;
    logic [31:0]              ans_data;
    logic                     ans_bank_hit;

    // Overflow bank
    logic                     bank_hit;
    logic [31:0]              bank_data;
    logic                     bank_write;
    logic                     bank_clear;
    logic                     bank_purge;
    logic [ENTRIES-1:0]       bank_match;
    logic [3:0]               bank_index;
    logic [1:0]               bank_way;
    logic [7:0]               bank_bucket;
    logic                     bank_retire;
    logic [ENTRIES-1:0]       bank_retire_mask;
    logic [ENTRIES-1:0]       entry_valid;
    logic [ENTRIES-1:0][79:0] entry_key;
    logic [ENTRIES-1:0][31:0] entry_result;
    logic [ENTRIES-1:0][1:0]  entry_way;
    logic [ENTRIES-1:0][7:0]  entry_bucket;

    // Sequencer operations
    logic                     seq_req;
    logic [2:0]               seq_code;
    logic [1:0]               seq_way;
    logic [7:0]               seq_bucket;
    logic [3:0]               seq_mask;
    logic                     seq_valid;
    logic [79:0]              seq_key;
    logic [31:0]              seq_result;
    logic [1:0]               seq_inject;

    // Repair operations
    logic                     repair_req;
    logic [2:0]               repair_code;
    logic [1:0]               repair_op_way;
    logic [7:0]               repair_op_bucket;
    logic [3:0]               repair_mask;
    logic [79:0]              repair_key;
    logic [31:0]              repair_result;
    logic                     repair_busy;
    logic                     repair_start;
    logic [1:0]               repair_way;
    logic [7:0]               repair_bucket;
    logic                     repair_done;
    logic [16:0]              repair_outcome;

    // Park queue
    logic                     park_append;
    logic [127:0]             park_word;
    logic [3:0][7:0]          park_buckets;
    logic                     park_read;
    logic                     park_pop;
    logic                     park_stay;
    logic [127:0]             park_head;
    logic [7:0]               park_count;
    logic                     park_drained;
    logic                     park_full;
    logic                     park_ready;
    logic [255:0]             park_map;

    // Sweeper
    logic                     visit_due;
    logic [7:0]               visit_bucket;
    logic                     visit_take;

    // Register block
    logic                     access_read;
    logic                     access_write;
    logic [11:0]              access_addr;
    logic [31:0]              access_wdata;
    logic [79:0]              access_key;
    logic [31:0]              access_rdata;
    logic [31:0]              result_value;
    logic [31:0]              sweep_interval;
    logic                     last_write;
    logic [3:0]               last_code;
    logic                     locate_write;
    logic [15:0]              locate_result;
    logic [31:0]              locate_data;
    logic                     age_write;
    logic [13:0]              age_last;
    logic [2:0]               age_slots;
    logic                     reject_event;
    logic                     full_event;

    // Register port
    emt_reg_port u_reg_port (
        .reg_clk      (reg_clk),
        .reg_rst_n    (reg_rst_n),
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .scan_en      (scan_en),
        .reg_req      (reg_req),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .reg_irq      (reg_irq),
        .core_reset_n (core_reset_n),
        .cmd_valid    (cmd_valid),
        .cmd_write    (cmd_write),
        .cmd_addr     (cmd_addr),
        .cmd_wdata    (cmd_wdata),
        .cmd_key      (cmd_key),
        .cmd_take     (cmd_take),
        .cmd_done     (cmd_done),
        .cmd_rdata    (cmd_rdata),
        .irq_level    (irq_level)
    );

    // Table initialization
    emt_table_init u_table_init (
        .core_clk    (core_clk),
        .core_rst_n  (core_reset_n),
        .init_active (init_active),
        .init_bucket (init_bucket)
    );

    // Give the ways to the repair engine while it runs
    assign op_req    = repair_busy ? repair_req       : seq_req;
    assign op_code   = repair_busy ? repair_code      : seq_code;
    assign op_way    = repair_busy ? repair_op_way    : seq_way;
    assign op_bucket = repair_busy ? repair_op_bucket : seq_bucket;
    assign op_mask   = repair_busy ? repair_mask      : seq_mask;
    assign op_valid  = repair_busy | seq_valid;
    assign op_key    = repair_busy ? repair_key       : seq_key;
    assign op_result = repair_busy ? repair_result    : seq_result;
    assign op_inject = repair_busy ? 2'b00            : seq_inject;

    // Key and update registers, E0
    emt_key_stage u_key_stage (
        .core_clk    (core_clk),
        .core_rst_n  (core_reset_n),
        .scan_en     (scan_en),
        .lkp_valid   (lkp_valid),
        .lkp_key     (lkp_key),
        .init_active (init_active),
        .init_bucket (init_bucket),
        .op_req      (op_req),
        .op_code     (op_code),
        .op_way      (op_way),
        .op_bucket   (op_bucket),
        .op_mask     (op_mask),
        .op_valid    (op_valid),
        .op_key      (op_key),
        .op_result   (op_result),
        .op_inject   (op_inject),
        .op_sent     (op_sent),
        .op_read     (op_read),
        .key_valid   (key_valid),
        .key_read    (key_read),
        .key_value   (key_value),
        .compare_key (compare_key),
        .upd_op      (upd_op),
        .upd_way     (upd_way),
        .upd_bucket  (upd_bucket),
        .upd_mask    (upd_mask),
        .upd_valid   (upd_valid),
        .upd_key     (upd_key),
        .upd_result  (upd_result),
        .upd_inject  (upd_inject)
    );

    // Overflow bank, compared E0 to E1
    emt_overflow_bank #(
        .ENTRIES (ENTRIES)
    ) u_overflow_bank (
        .core_clk      (core_clk),
        .core_rst_n    (core_reset_n),
        .scan_en       (scan_en),
        .key           (compare_key),
        .hit           (bank_hit),
        .data          (bank_data),
        .match         (bank_match),
        .write_enable  (bank_write),
        .clear_enable  (bank_clear),
        .index         (bank_index),
        .write_key     (access_key),
        .write_result  (result_value),
        .write_way     (bank_way),
        .write_bucket  (bank_bucket),
        .retire_enable (bank_retire),
        .retire_mask   (bank_retire_mask),
        .purge_enable  (bank_purge),
        .entry_valid   (entry_valid),
        .entry_key     (entry_key),
        .entry_result  (entry_result),
        .entry_way     (entry_way),
        .entry_bucket  (entry_bucket)
    );

    // Way 0
    emt_way u_way0 (
        .core_clk      (core_clk),
        .core_rst_n    (core_reset_n),
        .way_id        (2'd0),
        .lkp_valid     (key_read),
        .lkp_key       (key_value),
        .upd_op        (upd_op),
        .upd_way       (upd_way[0]),
        .upd_bucket    (upd_bucket),
        .upd_mask      (upd_mask),
        .upd_valid     (upd_valid),
        .upd_key       (upd_key),
        .upd_result    (upd_result),
        .upd_inject    (upd_inject),
        .res_hit       (way_hit[0]),
        .res_fence_hit (way_fence[0]),
        .res_refused   (way_refused[0]),
        .res_slot      (way_slot[0]),
        .res_mask      (way_mask[0]),
        .res_bucket    (way_bucket[0]),
        .res_data      (way_data[0]),
        .evt_fence     (way_evt_fence[0]),
        .evt_corrected (way_evt_corrected[0]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[3:0]),
        .scan_out      (scan_out[3:0])
    );

    // Way 1
    emt_way u_way1 (
        .core_clk      (core_clk),
        .core_rst_n    (core_reset_n),
        .way_id        (2'd1),
        .lkp_valid     (key_read),
        .lkp_key       (key_value),
        .upd_op        (upd_op),
        .upd_way       (upd_way[1]),
        .upd_bucket    (upd_bucket),
        .upd_mask      (upd_mask),
        .upd_valid     (upd_valid),
        .upd_key       (upd_key),
        .upd_result    (upd_result),
        .upd_inject    (upd_inject),
        .res_hit       (way_hit[1]),
        .res_fence_hit (way_fence[1]),
        .res_refused   (way_refused[1]),
        .res_slot      (way_slot[1]),
        .res_mask      (way_mask[1]),
        .res_bucket    (way_bucket[1]),
        .res_data      (way_data[1]),
        .evt_fence     (way_evt_fence[1]),
        .evt_corrected (way_evt_corrected[1]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[7:4]),
        .scan_out      (scan_out[7:4])
    );

    // Way 2
    emt_way u_way2 (
        .core_clk      (core_clk),
        .core_rst_n    (core_reset_n),
        .way_id        (2'd2),
        .lkp_valid     (key_read),
        .lkp_key       (key_value),
        .upd_op        (upd_op),
        .upd_way       (upd_way[2]),
        .upd_bucket    (upd_bucket),
        .upd_mask      (upd_mask),
        .upd_valid     (upd_valid),
        .upd_key       (upd_key),
        .upd_result    (upd_result),
        .upd_inject    (upd_inject),
        .res_hit       (way_hit[2]),
        .res_fence_hit (way_fence[2]),
        .res_refused   (way_refused[2]),
        .res_slot      (way_slot[2]),
        .res_mask      (way_mask[2]),
        .res_bucket    (way_bucket[2]),
        .res_data      (way_data[2]),
        .evt_fence     (way_evt_fence[2]),
        .evt_corrected (way_evt_corrected[2]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[11:8]),
        .scan_out      (scan_out[11:8])
    );

    // Way 3
    emt_way u_way3 (
        .core_clk      (core_clk),
        .core_rst_n    (core_reset_n),
        .way_id        (2'd3),
        .lkp_valid     (key_read),
        .lkp_key       (key_value),
        .upd_op        (upd_op),
        .upd_way       (upd_way[3]),
        .upd_bucket    (upd_bucket),
        .upd_mask      (upd_mask),
        .upd_valid     (upd_valid),
        .upd_key       (upd_key),
        .upd_result    (upd_result),
        .upd_inject    (upd_inject),
        .res_hit       (way_hit[3]),
        .res_fence_hit (way_fence[3]),
        .res_refused   (way_refused[3]),
        .res_slot      (way_slot[3]),
        .res_mask      (way_mask[3]),
        .res_bucket    (way_bucket[3]),
        .res_data      (way_data[3]),
        .evt_fence     (way_evt_fence[3]),
        .evt_corrected (way_evt_corrected[3]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[15:12]),
        .scan_out      (scan_out[15:12])
    );

    // Merge, E7 to E10
    emt_merge u_merge (
        .core_clk          (core_clk),
        .core_rst_n        (core_reset_n),
        .scan_en           (scan_en),
        .key_valid         (key_valid),
        .key_read          (key_read),
        .op_sent           (op_sent),
        .op_read           (op_read),
        .bank_hit          (bank_hit),
        .bank_data         (bank_data),
        .way_hit           (way_hit),
        .way_fence         (way_fence),
        .way_refused       (way_refused),
        .way_slot          (way_slot),
        .way_mask          (way_mask),
        .way_bucket        (way_bucket),
        .way_data          (way_data),
        .way_evt_fence     (way_evt_fence),
        .way_evt_corrected (way_evt_corrected),
        .evt_fence         (evt_fence),
        .evt_bucket        (evt_bucket),
        .evt_corrected     (evt_corrected),
        .ans_valid         (ans_valid),
        .ans_hit           (ans_hit),
        .ans_fence         (ans_fence),
        .ans_refused       (ans_refused),
        .ans_slot          (ans_slot),
        .ans_mask          (ans_mask),
        .ans_bucket        (ans_bucket),
        .ans_data          (ans_data),
        .ans_bank_hit      (ans_bank_hit),
        .res_valid         (res_valid),
        .res_hit           (res_hit),
        .res_fence_hit     (res_fence_hit),
        .res_data          (res_data)
    );

    // Update sequencer
    emt_sequencer #(
        .ENTRIES (ENTRIES)
    ) u_sequencer (
        .core_clk      (core_clk),
        .core_rst_n    (core_reset_n),
        .scan_en       (scan_en),
        .cmd_valid     (cmd_valid),
        .cmd_write     (cmd_write),
        .cmd_addr      (cmd_addr),
        .cmd_wdata     (cmd_wdata),
        .cmd_key       (cmd_key),
        .cmd_take      (cmd_take),
        .cmd_done      (cmd_done),
        .cmd_rdata     (cmd_rdata),
        .init_active   (init_active),
        .repair_busy   (repair_busy),
        .op_req        (seq_req),
        .op_code       (seq_code),
        .op_way        (seq_way),
        .op_bucket     (seq_bucket),
        .op_mask       (seq_mask),
        .op_valid      (seq_valid),
        .op_key        (seq_key),
        .op_result     (seq_result),
        .op_inject     (seq_inject),
        .op_sent       (op_sent),
        .ans_valid     (ans_valid),
        .ans_hit       (ans_hit),
        .ans_fence     (ans_fence),
        .ans_refused   (ans_refused),
        .ans_slot      (ans_slot),
        .ans_mask      (ans_mask),
        .ans_bucket    (ans_bucket),
        .ans_data      (ans_data),
        .ans_bank_hit  (ans_bank_hit),
        .park_append   (park_append),
        .park_word     (park_word),
        .park_buckets  (park_buckets),
        .park_read     (park_read),
        .park_pop      (park_pop),
        .park_stay     (park_stay),
        .park_head     (park_head),
        .park_full     (park_full),
        .park_ready    (park_ready),
        .park_map      (park_map),
        .visit_due     (visit_due),
        .visit_bucket  (visit_bucket),
        .visit_take    (visit_take),
        .reg_read      (access_read),
        .reg_write     (access_write),
        .reg_addr      (access_addr),
        .reg_wdata     (access_wdata),
        .reg_key       (access_key),
        .reg_rdata     (access_rdata),
        .result_value  (result_value),
        .last_write    (last_write),
        .last_code     (last_code),
        .locate_write  (locate_write),
        .locate_result (locate_result),
        .locate_data   (locate_data),
        .age_write     (age_write),
        .age_last      (age_last),
        .age_slots     (age_slots),
        .reject_event  (reject_event),
        .full_event    (full_event),
        .bank_write    (bank_write),
        .bank_clear    (bank_clear),
        .bank_purge    (bank_purge),
        .bank_index    (bank_index),
        .bank_way      (bank_way),
        .bank_bucket   (bank_bucket),
        .repair_start  (repair_start),
        .repair_way    (repair_way),
        .repair_bucket (repair_bucket)
    );

    // Park queue
    emt_park_queue u_park_queue (
        .core_clk       (core_clk),
        .core_rst_n     (core_reset_n),
        .scan_en        (scan_en),
        .append         (park_append),
        .append_word    (park_word),
        .append_buckets (park_buckets),
        .read_head      (park_read),
        .head_word      (park_head),
        .pop            (park_pop),
        .stay           (park_stay),
        .repair_end     (repair_done),
        .count          (park_count),
        .drained        (park_drained),
        .full           (park_full),
        .ready          (park_ready),
        .park_map       (park_map)
    );

    // Repair engine
    emt_repair #(
        .ENTRIES (ENTRIES)
    ) u_repair (
        .core_clk      (core_clk),
        .core_rst_n    (core_reset_n),
        .scan_en       (scan_en),
        .start         (repair_start),
        .start_way     (repair_way),
        .start_bucket  (repair_bucket),
        .busy          (repair_busy),
        .op_req        (repair_req),
        .op_code       (repair_code),
        .op_way        (repair_op_way),
        .op_bucket     (repair_op_bucket),
        .op_mask       (repair_mask),
        .op_key        (repair_key),
        .op_result     (repair_result),
        .op_sent       (op_sent),
        .ans_valid     (ans_valid),
        .ans_hit       (ans_hit),
        .ans_fence     (ans_fence),
        .ans_refused   (ans_refused),
        .ans_mask      (ans_mask),
        .entry_valid   (entry_valid),
        .entry_key     (entry_key),
        .entry_result  (entry_result),
        .entry_way     (entry_way),
        .entry_bucket  (entry_bucket),
        .compare_match (bank_match),
        .retire        (bank_retire),
        .retire_mask   (bank_retire_mask),
        .done          (repair_done),
        .result        (repair_outcome)
    );

    // Age sweeper
    emt_sweeper u_sweeper (
        .core_clk   (core_clk),
        .core_rst_n (core_reset_n),
        .interval   (sweep_interval),
        .take       (visit_take),
        .due        (visit_due),
        .bucket     (visit_bucket)
    );

    // Core registers
    emt_core_regs #(
        .ENTRIES (ENTRIES)
    ) u_core_regs (
        .core_clk       (core_clk),
        .core_rst_n     (core_reset_n),
        .scan_en        (scan_en),
        .access_read    (access_read),
        .access_write   (access_write),
        .access_addr    (access_addr),
        .access_wdata   (access_wdata),
        .access_key     (access_key),
        .read_data      (access_rdata),
        .init_done      (~init_active),
        .repair_busy    (repair_busy),
        .park_count     (park_count),
        .park_drained   (park_drained),
        .bank_valid     (entry_valid),
        .last_write     (last_write),
        .last_code      (last_code),
        .locate_write   (locate_write),
        .locate_result  (locate_result),
        .locate_data    (locate_data),
        .age_write      (age_write),
        .age_last       (age_last),
        .age_slots      (age_slots),
        .reject_event   (reject_event),
        .full_event     (full_event),
        .repair_done    (repair_done),
        .repair_result  (repair_outcome),
        .evt_fence      (evt_fence),
        .evt_bucket     (evt_bucket),
        .evt_corrected  (evt_corrected),
        .result_value   (result_value),
        .sweep_interval (sweep_interval),
        .irq_level      (irq_level)
    );

    // Top scan chains are stitched after placement
    logic unused_scan_in;

    assign scan_out[20:16] = 5'd0;
    assign unused_scan_in  = ^scan_in[20:16];

endmodule
