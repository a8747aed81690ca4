// Shift-mode testbench that pushes a random pattern through every scan chain of a gate netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int WINDOW = 64;             // fewest bits compared for any candidate length

  // SHIFT MODE
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs are left open, because a flop ignores D while scan_en is high.
`ifdef SCAN_TOP
  sart dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pclk      (pclk),
    .presetn   (presetn),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  sart_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // CHAIN TABLE
  string clock_of [CHAINS];
  int    length_of [CHAINS];
  bit    listed [CHAINS];

  // Pattern and response of chain k sit at k * bits onwards, for the clock being shifted.
  int    bits;
  bit    pattern [];
  bit    response [];

  task automatic read_table(input string file_name);
    int file;
    int rows;
    int chain;
    string clock;
    int length;

    file = $fopen(file_name, "r");
    if (file == 0)
      $fatal(1, "scan_shift: cannot open chain table %s", file_name);
    if ($fscanf(file, "%d", rows) != 1)
      $fatal(1, "scan_shift: chain table %s has no row count", file_name);

    for (int row = 0; row < rows; row++) begin
      if ($fscanf(file, "%d %s %d", chain, clock, length) != 3)
        $fatal(1, "scan_shift: chain table %s ends at row %0d of %0d", file_name, row, rows);
      if (chain < 0 || chain >= CHAINS)
        $fatal(1, "scan_shift: chain %0d is outside scan_in[%0d:0]", chain, CHAINS - 1);
      if (listed[chain])
        $fatal(1, "scan_shift: chain %0d is listed twice", chain);
      if (length < 1)
        $fatal(1, "scan_shift: chain %0d has length %0d", chain, length);
      listed[chain] = 1'b1;
      clock_of[chain] = clock;
      length_of[chain] = length;
    end
    $fclose(file);
  endtask

  // PATTERN
  // A 32-bit xorshift per chain keeps the pattern the same on every simulator.
  function automatic void fill_pattern(int chain);
    bit [31:0] state;

    state = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0101);
    for (int i = 0; i < bits; i++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      pattern[chain * bits + i] = state[0];
    end
  endfunction

  // SHIFT
  // Only the clock under test pulses, so a chain that leans on the other clock breaks.
  task automatic shift(input string clock);
    for (int cycle = 0; cycle < bits; cycle++) begin
      for (int k = 0; k < CHAINS; k++)
        if (listed[k] && clock_of[k] == clock)
          scan_in[k] = pattern[k * bits + cycle];
      #4;
      for (int k = 0; k < CHAINS; k++)
        if (listed[k] && clock_of[k] == clock)
          response[k * bits + cycle] = (scan_out[k] === 1'b1);
      #1;
      if (clock == "pclk")
        pclk = 1'b1;
      else
        clk = 1'b1;
      #5;
      clk = 1'b0;
      pclk = 1'b0;
    end
  endtask

  // MEASURE
  // The first delay at which the response repeats the pattern, as it is or inverted, over every
  // bit from that delay on. Zero means that no delay up to bits - WINDOW matches.
  function automatic int measure(int chain);
    int base;
    bit flip;
    bit match;

    base = chain * bits;
    for (int delay = 1; delay <= bits - WINDOW; delay++) begin
      flip = response[base + delay] ^ pattern[base];
      match = 1'b1;
      for (int t = delay + 1; t < bits && match; t++)
        match = (response[base + t] ^ pattern[base + t - delay]) == flip;
      if (match)
        return delay;
    end
    return 0;
  endfunction

  function automatic string sense(bit inverted);
    return inverted ? "inverted" : "not inverted";
  endfunction

  // Every flop inverts, so a chain of odd length returns the pattern inverted.
  function automatic string check(int chain);
    bit inverted;
    int measured;
    bit expected;
    string verdict;

    measured = measure(chain);
    inverted = response[chain * bits + measured] ^ pattern[chain * bits];
    expected = length_of[chain] % 2 == 1;
    verdict = "PASS";
    if (measured == 0)
      verdict = $sformatf("FAIL (no length up to %0d matches)", bits - WINDOW);
    else if (measured != length_of[chain])
      verdict = $sformatf("FAIL (length differs from the table, %s)", sense(inverted));
    else if (inverted != expected)
      verdict = $sformatf("FAIL (%s, but the length implies %s)", sense(inverted), sense(expected));
    $display("%0d\t%s\t%0d\t%0d\t%s", chain, clock_of[chain], length_of[chain], measured, verdict);
    return verdict;
  endfunction

  // CLOCKS
`ifdef SCAN_TOP
  string clocks [2] = '{"clk", "pclk"};
`else
  string clocks [1] = '{"clk"};
`endif

  function automatic bit known_clock(string clock);
    foreach (clocks[c])
      if (clock == clocks[c])
        return 1'b1;
    return 1'b0;
  endfunction

  // RUN
  initial begin
    string table_file;
    int unusable;
    int passed;
    int failed;
    int longest;

    if (!$value$plusargs("chains=%s", table_file))
      $fatal(1, "scan_shift: no +chains=FILE");
    read_table(table_file);

    unusable = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!listed[k]) begin
        $display("scan_shift: chain %0d is not in the chain table", k);
        unusable++;
      end else if (!known_clock(clock_of[k])) begin
        $display("scan_shift: chain %0d names clock %s, which the design has no port for", k, clock_of[k]);
        unusable++;
      end
    end
    if (unusable != 0)
      $fatal(1, "scan_shift: FAIL, %0d chains cannot be exercised", unusable);

    $display("chain\tclock\tlength\tmeasured\tresult");
    passed = 0;
    failed = 0;
    foreach (clocks[c]) begin
      longest = 0;
      for (int k = 0; k < CHAINS; k++)
        if (clock_of[k] == clocks[c] && length_of[k] > longest)
          longest = length_of[k];
      if (longest == 0)
        continue;

      bits = 2 * longest + WINDOW;
      pattern = new[CHAINS * bits];
      response = new[CHAINS * bits];
      for (int k = 0; k < CHAINS; k++)
        if (clock_of[k] == clocks[c])
          fill_pattern(k);
      shift(clocks[c]);

      for (int k = 0; k < CHAINS; k++)
        if (clock_of[k] == clocks[c]) begin
          if (check(k) == "PASS")
            passed++;
          else
            failed++;
        end
    end

    if (failed != 0 || passed != CHAINS)
      $fatal(1, "scan_shift: FAIL, %0d of %0d chains passed", passed, CHAINS);
    $display("scan_shift: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
