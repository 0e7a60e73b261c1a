// Park queue

module emt_park_queue (
    input  logic            core_clk,
    input  logic            core_rst_n,
    input  logic            scan_en,

    // Append at the tail
    input  logic            append,
    input  logic [127:0]    append_word,
    input  logic [3:0][7:0] append_buckets,

    // Head
    input  logic            read_head,
    output logic [127:0]    head_word,
    input  logic            pop,
    input  logic            stay,
    input  logic            repair_end,

    // State
    output logic [7:0]      count,
    output logic            drained,
    output logic            full,
    output logic            ready,
    output logic [255:0]    park_map
);

    logic [7:0]   head;
    logic [7:0]   tail;
    logic [7:0]   mark;
    logic         emptied;
    logic [255:0] marked;
    logic         map_enable;
    logic         map_clk;

    assign count   = tail - head;
    assign full    = count[7];
    assign emptied = pop & (count == 8'd1);

    // The last parked update leaves the queue at this edge. Appends and pops
    // never meet, since only a replay pops and a replay never parks again.
    assign drained = emptied;

    // Entries below the mark were parked before the last repair ended. In
    // the cycle in which a repair ends the mark is still the old one, so the
    // whole queue counts as parked before that end, and the pass starts
    // ahead of any command or sweep visit that waited for the repair.
    assign ready = repair_end ? (head != tail) : (head != mark);

    // Pointers and replay mark
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            head <= 8'd0;
            tail <= 8'd0;
            mark <= 8'd0;
        end else begin
            if (append)
                tail <= tail + 8'd1;
            if (pop)
                head <= head + 8'd1;
            if (repair_end)
                mark <= tail;
            else if (stay)
                mark <= head;
        end
    end

    // Entries
    emt_park_ram u_ram (
        .clk           (core_clk),
        .test_enable   (scan_en),
        .write_enable  (append),
        .write_address (tail[6:0]),
        .write_data    (append_word),
        .read_enable   (read_head),
        .read_address  (head[6:0]),
        .read_data     (head_word)
    );

    // Decode the bucket indices of a parked update
    always_comb begin
        marked = '0;
        for (int w = 0; w < 4; w++)
            marked[append_buckets[w]] = 1'b1;
    end

    assign map_enable = append | emptied | ~core_rst_n;

    emt_clock_gate u_map_gate (
        .clk         (core_clk),
        .enable      (map_enable),
        .test_enable (scan_en),
        .gated_clk   (map_clk)
    );

    // Park map, cleared when the queue runs empty
    always_ff @(posedge map_clk) begin
        if (!core_rst_n)
            park_map <= '0;
        else if (emptied)
            park_map <= '0;
        else
            park_map <= park_map | marked;
    end

endmodule
