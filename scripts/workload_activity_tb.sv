// Workload activity window
`timescale 1ns / 1ps

module workload_activity_tb;

  localparam int FRAME = 128;
  localparam int STEADY_LOOKUPS = 120;
  localparam int STEADY_FRAMES = 4;

  emt_tb bench ();

  // Wait for steady lookups, then dump the top's nets and cell pins
  // The dump holds the top module and the ports of its cells and macros,
  // not what lies inside the partitions and memories. With +activity_copies
  // it holds the nets and cell pins inside each partition copy in their
  // place, which a run with the partition's netlist needs. With
  // +activity_whole it spans the whole run from time zero, as the sign-off
  // counts activity, and has no window.
  initial begin
    string file;
    int cycles;
    int steady;
    int lookups;
    realtime start;
    bit whole;

    if (!$value$plusargs("activity_vcd=%s", file)) file = "activity.vcd";
    if (!$value$plusargs("activity_cycles=%d", cycles)) cycles = 4096;
    whole = $test$plusargs("activity_whole");
    $dumpfile(file);

    steady = whole ? STEADY_FRAMES : 0;
    while (steady < STEADY_FRAMES) begin
      lookups = 0;
      repeat (FRAME) begin
        @(posedge bench.bus.core_clk);
        lookups += bench.bus.lkp_valid === 1'b1;
      end
      steady = lookups >= STEADY_LOOKUPS ? steady + 1 : 0;
    end

    start = $realtime;
    if ($test$plusargs("activity_copies")) begin
      $dumpvars(2, bench.dut.u_way0);
      $dumpvars(2, bench.dut.u_way1);
      $dumpvars(2, bench.dut.u_way2);
      $dumpvars(2, bench.dut.u_way3);
    end else begin
      $dumpvars(2, bench.dut);
    end
    if (whole) begin
      $display("ACTIVITY WINDOW %0.3f ns to the end of the run", start);
    end else begin
      lookups = 0;
      repeat (cycles) begin
        @(posedge bench.bus.core_clk);
        lookups += bench.bus.lkp_valid === 1'b1;
      end
      $dumpoff;
      $display("ACTIVITY WINDOW %0.3f ns to %0.3f ns, %0d cycles, %0d lookups", start, $realtime, cycles, lookups);
    end
  end

endmodule
