// Four-state reset testbench of one partition, for its RTL or its netlist.
`timescale 1ns/1ps

module sart_tile_reset_tb;

  // TIMING
  localparam real CLK_HIGH_NS = 0.455;
  localparam real CLK_LOW_NS = 0.454;
  localparam real DRIVE_DELAY_NS = 0.1;
  localparam int CLK_WINDOW = 64;         // clk cycles checked after each release
  localparam real WATCHDOG_NS = 5000.0;

  // PORTS
  logic clk;
  logic rst_n;
  logic [2:0] tile_id;
  logic cmd_valid;
  logic [1:0] cmd_op;
  logic cmd_buffer;
  logic cfg_valid;
  logic [3:0] cfg_lane;
  logic [31:0] cfg_data;
  logic recip_valid;
  logic [8:0] recip_addr;
  logic [127:0] recip_data;
  logic res_rd;
  logic [8:0] res_bin;
  logic [1:0] res_group;
  wire [111:0] psum;
  logic res_valid;
  logic [63:0] res_data;
  logic img_rd;
  logic [8:0] img_addr;
  wire img_valid;
  wire [127:0] img_data;
  logic scan_en;
  logic test_mode;
  logic [3:0] scan_in;
  wire [3:0] scan_out;

  sart_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .tile_id(tile_id),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_buffer(cmd_buffer),
    .cfg_valid(cfg_valid),
    .cfg_lane(cfg_lane),
    .cfg_data(cfg_data),
    .recip_valid(recip_valid),
    .recip_addr(recip_addr),
    .recip_data(recip_data),
    .res_rd(res_rd),
    .res_bin(res_bin),
    .res_group(res_group),
    .psum(psum),
    .res_valid(res_valid),
    .res_data(res_data),
    .img_rd(img_rd),
    .img_addr(img_addr),
    .img_valid(img_valid),
    .img_data(img_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  int clk_reset_edges;
  bit checking;
  int since_release;
  int checks;
  int windows;
  bit data_known;

  // UNKNOWN OUTPUTS
  always @(negedge clk) begin
    if (checking) begin
      since_release++;
      checks++;
      // Icarus misjudges $isunknown of a concatenation of nets, so each port is tested alone
      if ($isunknown(img_valid) || $isunknown(scan_out)) begin
        $display("RESET SIM FAIL unknown output img_valid = %b, scan_out = %b at %0.3f ns, clk cycle %0d after release",
                 img_valid, scan_out, $realtime, since_release);
        $fatal(1, "control output unknown");
      end
      if ($isunknown(psum) || $isunknown(img_data))
        data_known = 1'b0;
    end
  end

  // RESET
  task automatic pulse_reset(string label);
    real start_ns;
    @(posedge clk);
    #(DRIVE_DELAY_NS);
    start_ns = $realtime;
    rst_n = 1'b0;
    repeat (clk_reset_edges) @(posedge clk);
    #(DRIVE_DELAY_NS);
    rst_n = 1'b1;
    since_release = 0;
    checking = 1'b1;
    data_known = 1'b1;
    $display("%s: rst_n low from %0.3f to %0.3f ns", label, start_ns, $realtime);

    wait (since_release >= CLK_WINDOW);
    windows++;
    $display("%s: img_valid and scan_out known in %0d clk cycles from the first after release", label,
             CLK_WINDOW);
    $display("%s: psum and img_data %s", label, data_known ? "known throughout" : "unknown in some cycle");
  endtask

  // WATCHDOG
  initial begin
    #(WATCHDOG_NS);
    $fatal(1, "watchdog: run did not finish in %0.0f ns", WATCHDOG_NS);
  end

  // MAIN
  initial begin
    if (!$value$plusargs("clk_reset_edges=%d", clk_reset_edges))
      $fatal(1, "no +clk_reset_edges= given");
    if (clk_reset_edges < 1)
      $fatal(1, "reset length must be at least one edge");

    clk = 1'b0;
    rst_n = 1'b1;
    tile_id = '0;
    cmd_valid = 1'b0;
    cmd_op = '0;
    cmd_buffer = 1'b0;
    cfg_valid = 1'b0;
    cfg_lane = '0;
    cfg_data = '0;
    recip_valid = 1'b0;
    recip_addr = '0;
    recip_data = '0;
    res_rd = 1'b0;
    res_bin = '0;
    res_group = '0;
    res_valid = 1'b0;
    res_data = '0;
    img_rd = 1'b0;
    img_addr = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    checking = 1'b0;
    since_release = 0;
    checks = 0;
    windows = 0;
    data_known = 1'b1;

    $display("tile: reset held for %0d clk edges", clk_reset_edges);

    fork
      forever begin
        #(CLK_LOW_NS) clk = 1'b1;
        #(CLK_HIGH_NS) clk = 1'b0;
      end
    join_none

    // The clock runs for a while with every register unknown before the first reset
    repeat (8) @(posedge clk);

    pulse_reset("power-up reset");
    pulse_reset("second reset");

    if (windows != 2)
      $fatal(1, "incomplete run: %0d check windows", windows);
    $display("tile: %0d clk cycles checked, no unknown control output", checks);
    $display("RESET SIM PASS tile");
    $finish;
  end

endmodule
