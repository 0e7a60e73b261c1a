// Slice scan flush

module slice_scan_tb;

  localparam int CHAINS = 21;
  localparam int DEPTH = 1024;
  localparam int PATTERN = 128;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Shift both clocks at the shift mode's period, in phase
  emt_slice dut (
    .core_clk   (core_clk),
    .reg_clk    (reg_clk),
    .core_rst_n (1'b1),
    .reg_rst_n  (1'b1),
    .lkp_valid  (1'b0),
    .lkp_key    (80'd0),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (12'd0),
    .reg_wdata  (32'd0),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #5 core_clk = ~core_clk;
  always #5 reg_clk = ~reg_clk;

  logic [PATTERN-1:0] pattern [CHAINS];
  logic [CHAINS-1:0] seen [DEPTH + PATTERN];

  // Return whether the chain's output shows the pattern after the given shifts
  function automatic bit shows(int chain, int shifts, bit inverted);
    for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
      if (seen[bit_index + shifts][chain] !== (pattern[chain][bit_index] ^ inverted))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    int flops;
    int total;
    int found;
    bit inverted;

    if (!$value$plusargs("flops=%d", flops))
      $fatal(1, "slice_scan_tb: +flops=N is required");
    for (int chain = 0; chain < CHAINS; chain++)
      for (int bit_index = 0; bit_index < PATTERN; bit_index++)
        pattern[chain][bit_index] = $urandom_range(1);

    // Shift the patterns in, then zeros, and record every output
    for (int cycle = 0; cycle < DEPTH + PATTERN; cycle++) begin
      @(negedge core_clk);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = cycle < PATTERN ? pattern[chain][cycle] : 1'b0;
    end

    // Find each pattern at the chain's output
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      found = 0;
      for (int shifts = 1; shifts < DEPTH && found == 0; shifts++) begin
        for (int polarity = 0; polarity < 2 && found == 0; polarity++) begin
          if (shows(chain, shifts, polarity[0])) begin
            found = shifts;
            inverted = polarity[0];
          end
        end
      end
      if (found == 0)
        $error("chain %0d: the pattern never reaches scan_out[%0d]", chain, chain);
      else
        $display("chain %0d: pattern out after %0d shifts, %s", chain, found,
                 inverted ? "inverted" : "upright");
      total += found;
    end

    if (total != flops)
      $error("the chains hold %0d flops, the netlist %0d", total, flops);
    else
      $display("SCAN PASS: %0d chains, %0d flops", CHAINS, flops);
    $finish;
  end

endmodule
