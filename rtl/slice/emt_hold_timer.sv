// Delayed clear during a reset

module emt_hold_timer #(
    parameter int EDGES = 3
) (
    input  logic clk,
    input  logic hold,
    output logic clear
);

    logic [EDGES-2:0] elapsed;

    // Fill a thermometer code while the hold lasts. A shift chain rather
    // than a counter, so that an unknown start state is flushed by the
    // reset itself.
    always_ff @(posedge clk) begin
        if (!hold)
            elapsed <= '0;
        else
            elapsed <= {elapsed[EDGES-3:0], 1'b1};
    end

    // Clear from the chosen edge of the hold on
    assign clear = hold & elapsed[EDGES-2];

endmodule
