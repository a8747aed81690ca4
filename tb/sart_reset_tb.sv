// Four-state reset testbench: no control output of the engine is unknown once a reset has ended.
`timescale 1ns/1ps

module sart_reset_tb;

  // REGISTER MAP
  localparam bit [11:0] STATUS_ADDRESS = 12'h008;

  // TIMING
  localparam real CLK_HIGH_NS = 0.455;
  localparam real CLK_LOW_NS = 0.454;
  localparam real PCLK_HALF_NS = 5.0;
  localparam real DRIVE_DELAY_NS = 0.1;
  localparam int CLK_WINDOW = 64;         // clk cycles checked after each release
  localparam int PCLK_WINDOW = 16;        // pclk cycles checked after each release
  localparam int APB_TIMEOUT = 32;
  localparam real WATCHDOG_NS = 20000.0;

  // PORTS
  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic ingest_valid;
  wire ingest_ready;
  logic [127:0] ingest_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire image_valid;
  logic image_ready;
  wire [127:0] image_data;
  wire image_last;
  wire done;
  logic scan_en;
  logic test_mode;
  logic [36:0] scan_in;
  wire [36:0] scan_out;

  sart dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .ingest_valid(ingest_valid),
    .ingest_ready(ingest_ready),
    .ingest_data(ingest_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .image_valid(image_valid),
    .image_ready(image_ready),
    .image_data(image_data),
    .image_last(image_last),
    .done(done),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  string run_case;
  int clk_reset_edges;
  int pclk_reset_edges;
  real pclk_phase_ns;
  bit clk_checking;
  bit pclk_checking;
  int clk_since_release;                  // clk cycles checked since rst_n last rose
  int pclk_since_release;                 // pclk cycles checked since presetn last rose
  int clk_checks;
  int pclk_checks;
  int apb_reads;
  int resets;
  int windows;                            // check windows completed, one per release and domain

  // CLOCKS
  task automatic run_clk();
    forever begin
      #(CLK_LOW_NS) clk = 1'b1;
      #(CLK_HIGH_NS) clk = 1'b0;
    end
  endtask

  task automatic run_pclk();
    #(pclk_phase_ns);
    forever begin
      #(PCLK_HALF_NS) pclk = 1'b1;
      #(PCLK_HALF_NS) pclk = 1'b0;
    end
  endtask

  // UNKNOWN OUTPUTS
  // Outputs are sampled at the falling edge of their clock, half a cycle after the
  // registers behind them have moved.
  function automatic bit unknown(string name, logic [127:0] value, string domain, int cycle);
    if ($isunknown(value)) begin
      $display("RESET SIM FAIL unknown output %s = %0h (hex) at %0.3f ns, %s cycle %0d after release",
               name, value, $realtime, domain, cycle);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(negedge clk) begin
    bit failed;
    if (clk_checking) begin
      clk_since_release++;
      clk_checks++;
      failed = 1'b0;
      failed |= unknown("ingest_ready", ingest_ready, "clk", clk_since_release);
      failed |= unknown("image_valid", image_valid, "clk", clk_since_release);
      failed |= unknown("image_last", image_last, "clk", clk_since_release);
      failed |= unknown("done", done, "clk", clk_since_release);
      // The data register behind the output clock gate is cleared only if reset holds that gate open
      failed |= unknown("image_data", image_data, "clk", clk_since_release);
      failed |= unknown("scan_out[35:0]", scan_out[35:0], "clk", clk_since_release);
      if (failed)
        $fatal(1, "output unknown in the clk domain");
    end
  end

  always @(negedge pclk) begin
    bit failed;
    if (pclk_checking) begin
      pclk_since_release++;
      pclk_checks++;
      failed = 1'b0;
      failed |= unknown("apb_pready", apb_pready, "pclk", pclk_since_release);
      failed |= unknown("apb_pslverr", apb_pslverr, "pclk", pclk_since_release);
      failed |= unknown("apb_prdata", apb_prdata, "pclk", pclk_since_release);
      failed |= unknown("scan_out[36]", scan_out[36], "pclk", pclk_since_release);
      if (failed)
        $fatal(1, "output unknown in the pclk domain");
    end
  end

  // RESETS
  // A reset starts just after a pclk edge and ends just after the later of its clk edge
  // count and its pclk edge count, so at its minimum it lasts exactly that many pclk periods.
  task automatic pulse_resets(bit clk_domain, bit pclk_domain, string label);
    real start_ns;
    string names;
    @(posedge pclk);
    #(DRIVE_DELAY_NS);
    start_ns = $realtime;
    if (clk_domain)
      rst_n = 1'b0;
    if (pclk_domain)
      presetn = 1'b0;

    fork
      repeat (clk_reset_edges) @(posedge clk);
      repeat (pclk_reset_edges) @(posedge pclk);
    join

    #(DRIVE_DELAY_NS);
    if (clk_domain) begin
      rst_n = 1'b1;
      clk_since_release = 0;
      clk_checking = 1'b1;
    end
    if (pclk_domain) begin
      presetn = 1'b1;
      pclk_since_release = 0;
      pclk_checking = 1'b1;
    end
    resets++;
    if (clk_domain && pclk_domain)
      names = "rst_n and presetn";
    else if (clk_domain)
      names = "rst_n";
    else
      names = "presetn";
    $display("%s: %s low from %0.3f to %0.3f ns", label, names, start_ns, $realtime);
  endtask

  // APB READ
  // The setup phase starts in the cycle in which the reset ends.
  task automatic read_register(bit [11:0] address, string label);
    int waited;
    apb_paddr = address;
    apb_pwrite = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(posedge pclk);
    #(DRIVE_DELAY_NS);
    apb_penable = 1'b1;

    waited = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1)
        break;
      waited++;
      if (waited > APB_TIMEOUT)
        $fatal(1, "%s: APB read of 0x%03h not answered in %0d pclk cycles", label, address,
               APB_TIMEOUT);
    end

    if (unknown("apb_prdata", apb_prdata, "pclk", pclk_since_release)
        | unknown("apb_pslverr", apb_pslverr, "pclk", pclk_since_release))
      $fatal(1, "%s: unknown read data", label);
    $display("%s: read of 0x%03h after %0d wait cycles, apb_prdata 0x%08h, apb_pslverr %b", label,
             address, waited, apb_prdata, apb_pslverr);
    apb_reads++;

    #(DRIVE_DELAY_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // WINDOWS
  task automatic wait_windows(bit clk_domain, bit pclk_domain, string label);
    fork
      if (clk_domain) begin
        wait (clk_since_release >= CLK_WINDOW);
        windows++;
        $display("%s: ingest_ready, image_valid, image_last, done, image_data and scan_out[35:0] known in %0d clk cycles from the first after release",
                 label, CLK_WINDOW);
      end
      if (pclk_domain) begin
        wait (pclk_since_release >= PCLK_WINDOW);
        windows++;
        $display("%s: apb_pready, apb_pslverr, apb_prdata and scan_out[36] known in %0d pclk cycles from the first after release",
                 label, PCLK_WINDOW);
      end
    join
  endtask

  task automatic reset_and_check(bit clk_domain, bit pclk_domain, string label);
    pulse_resets(clk_domain, pclk_domain, label);
    fork
      read_register(STATUS_ADDRESS, label);
      wait_windows(clk_domain, pclk_domain, label);
    join
  endtask

  // WATCHDOG
  initial begin
    #(WATCHDOG_NS);
    $fatal(1, "watchdog: run %s did not finish in %0.0f ns", run_case, WATCHDOG_NS);
  end

  // MAIN
  initial begin
    if (!$value$plusargs("case=%s", run_case))
      $fatal(1, "no +case= given");
    if (!$value$plusargs("clk_reset_edges=%d", clk_reset_edges))
      $fatal(1, "no +clk_reset_edges= given");
    if (!$value$plusargs("pclk_reset_edges=%d", pclk_reset_edges))
      $fatal(1, "no +pclk_reset_edges= given");
    if (!$value$plusargs("pclk_phase_ns=%f", pclk_phase_ns))
      pclk_phase_ns = 3.3;
    if (clk_reset_edges < 1 || pclk_reset_edges < 1)
      $fatal(1, "reset lengths must be at least one edge");

    clk = 1'b0;
    pclk = 1'b0;
    rst_n = 1'b1;
    presetn = 1'b1;
    ingest_valid = 1'b0;
    ingest_data = '0;
    image_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    clk_checking = 1'b0;
    pclk_checking = 1'b0;
    clk_since_release = 0;
    pclk_since_release = 0;
    clk_checks = 0;
    pclk_checks = 0;
    apb_reads = 0;
    resets = 0;
    windows = 0;

    $display("case %s: resets held for %0d clk and %0d pclk edges, pclk offset %0.3f ns",
             run_case, clk_reset_edges, pclk_reset_edges, pclk_phase_ns);

    fork
      run_clk();
      run_pclk();
    join_none

    // Both clocks run for a while with every register unknown before the first reset
    repeat (2) @(posedge pclk);

    reset_and_check(1'b1, 1'b1, "power-up, both resets");

    if (run_case == "both")
      reset_and_check(1'b1, 1'b1, "both resets again");
    else if (run_case == "clk")
      reset_and_check(1'b1, 1'b0, "rst_n alone");
    else if (run_case == "apb")
      reset_and_check(1'b0, 1'b1, "presetn alone");
    else
      $fatal(1, "unknown case %s", run_case);

    // Monitoring runs on until the end, so the last windows also cover the other domain
    repeat (4) @(posedge pclk);

    if (resets != 2 || apb_reads != 2 || windows != 3 + (run_case == "both"))
      $fatal(1, "incomplete run: %0d resets, %0d reads, %0d check windows", resets, apb_reads,
             windows);
    $display("case %s: %0d clk and %0d pclk cycles checked, %0d APB reads, no unknown control output",
             run_case, clk_checks, pclk_checks, apb_reads);
    $display("RESET SIM PASS %s", run_case);
    $finish;
  end

endmodule
