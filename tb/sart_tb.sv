// Self-checking testbench of the reconstruction engine at its ports.
`timescale 1ns/1ps

module sart_tb;
  import sart_model::*;
  import sart_stimulus::*;

  // REGISTER MAP
  localparam bit [11:0] ID_ADDRESS = 12'h000;
  localparam bit [11:0] CTRL_ADDRESS = 12'h004;
  localparam bit [11:0] STATUS_ADDRESS = 12'h008;
  localparam bit [11:0] SUBSETS_ADDRESS = 12'h00C;
  localparam bit [11:0] ITERATIONS_ADDRESS = 12'h010;
  localparam bit [11:0] RELAX_ADDRESS = 12'h014;
  localparam bit [11:0] CYCLES_ADDRESS = 12'h018;
  localparam bit [23:0] ID_UPPER = 24'h5341_01;

  // LIMITS
  localparam int SUBSET_LIMIT = 9200;
  localparam int CLK_RESET_EDGES = 16;
  localparam int PCLK_RESET_EDGES = 4;
  localparam int RESET_REACH_EDGES = 5;   // clk edges from rst_n low until the ports must be quiet
  localparam int APB_RESET_REACH_EDGES = 4;
  localparam int APB_RELEASE_WINDOW = 4;  // pclk edges after presetn in which an access may wait
  localparam int STATUS_LATENCY = 20;     // pclk cycles for a status to cross
  localparam int APB_TIMEOUT = 400;
  localparam real DRIVE_DELAY_NS = 0.1;   // inputs change this long after the edge that launches them
  localparam real APB_DRIVE_DELAY_NS = 1.0;
  localparam int MAX_ERRORS = 5;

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
  string test_name;
  int seed;
  real clk_period_ns;
  real clk_high_ns;
  real clk_low_ns;
  real pclk_phase_ns;
  int lanes;
  int watchdog_cycles;
  int errors;
  string first_error;

  // CLOCK-DOMAIN MONITOR STATE
  int unsigned cycle;
  int unsigned pclk_edges;
  int clk_reset_edges;
  int apb_reset_edges;
  int apb_release_edges;
  bit [31:0] prdata_seen;
  bit clk_reset_seen;
  bit engine_idle;

  // INGEST SOURCE
  beat_t source [$];
  bit offering;
  bit gap_loaded;
  int gap_left;
  bit flush_source;
  bit randomize_idle_data;
  int beats_taken;
  int headers_taken;
  int reciprocals_taken;
  int header_cycle;

  // IMAGE SINK
  bit [127:0] expected_image [IMAGE_BEATS];
  bit image_armed;
  bit exact_timing;
  int expected_delay;
  int measured_delay;
  int first_valid_cycle;
  int next_beat;
  bit last_taken;
  bit holding;
  bit [127:0] held_data;
  bit held_last;
  int done_count;
  int unsigned done_pclk_edge;
  int ready_low_percent;
  int ready_pause_chance;
  int ready_pause_length;
  int ready_pause_left;

  // STIMULUS
  reconstruction_plan plan;
  int subset_cycles_seen;

  // REPORTING

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    $display("ERROR at %0t (clk cycle %0d): %s", $realtime, cycle, message);
    if (errors >= MAX_ERRORS)
      finish_run();
  endfunction

  function automatic void finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s, first: %s", errors, test_name, first_error);
    $finish;
  endfunction

  // CLOCK-DOMAIN MONITOR

  always @(posedge pclk) begin
    pclk_edges <= pclk_edges + 1;
    apb_reset_edges <= presetn ? 0 : apb_reset_edges + 1;
    if (!presetn)
      apb_release_edges <= 0;
    else if (apb_release_edges < APB_RELEASE_WINDOW)
      apb_release_edges <= apb_release_edges + 1;

    // PRDATA changes only with the answer to a read
    if (presetn && apb_release_edges > 0 && apb_prdata != prdata_seen
        && !(apb_psel && apb_penable && apb_pready && !apb_pwrite))
      fail($sformatf("apb_prdata changed from 0x%08x to 0x%08x outside the answer to a read (PSEL %0d, PWRITE %0d)",
                     prdata_seen, apb_prdata, apb_psel, apb_pwrite));
    prdata_seen <= apb_prdata;
  end

  function automatic bit next_image_ready();
    if (ready_pause_left > 0) begin
      ready_pause_left--;
      return 1'b0;
    end
    if (ready_pause_chance > 0 && $urandom_range(ready_pause_chance - 1, 0) == 0) begin
      ready_pause_left = ready_pause_length - 1;
      return 1'b0;
    end
    return $urandom_range(99, 0) >= ready_low_percent;
  endfunction

  function automatic void note_taken(beat_t beat);
    beats_taken++;
    case (beat.kind)
      BEAT_HEADER: begin
        headers_taken++;
        header_cycle = cycle;
        if (beat.mismatch)
          engine_idle = 1'b1;
      end
      BEAT_RECIPROCAL: reciprocals_taken++;
      default: ;
    endcase
    if (beat.last)
      engine_idle = 1'b1;
  endfunction

  function automatic void check_image_beat();
    if (first_valid_cycle < 0) begin
      first_valid_cycle = cycle;
      measured_delay = cycle - header_cycle;
      if (header_cycle < 0)
        fail("image_valid before any header was taken");
      else if (exact_timing && measured_delay != expected_delay)
        fail($sformatf("first image_valid %0d cycles after the header, expected %0d", measured_delay, expected_delay));
      else if (!exact_timing && measured_delay < expected_delay)
        fail($sformatf("first image_valid %0d cycles after the header, earlier than the %0d of the schedule",
                       measured_delay, expected_delay));
    end
    if (exact_timing && cycle != first_valid_cycle + next_beat)
      fail($sformatf("image beat %0d valid %0d cycles after the first beat", next_beat, cycle - first_valid_cycle));
    if (!image_ready) begin
      holding = 1'b1;
      held_data = image_data;
      held_last = image_last;
      return;
    end
    if (image_data != expected_image[next_beat]) begin
      int x;
      int y;
      y = next_beat / 32;
      x = 8 * (next_beat % 32);
      for (int i = 0; i < 8; i++)
        if (image_data[16 * i +: 16] != expected_image[next_beat][16 * i +: 16]) begin
          fail($sformatf("image beat %0d voxel (%0d, %0d): got 0x%04x, expected 0x%04x", next_beat, x + i, y,
                         image_data[16 * i +: 16], expected_image[next_beat][16 * i +: 16]));
          break;
        end
    end
    if (image_last != (next_beat == IMAGE_BEATS - 1))
      fail($sformatf("image_last is %0d with beat %0d", image_last, next_beat));
    next_beat++;
    if (next_beat == IMAGE_BEATS) begin
      last_taken = 1'b1;
      image_armed = 1'b0;
    end
  endfunction

  always @(posedge clk) begin
    bit judged;
    bit done_due;
    cycle <= cycle + 1;
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d clk cycles", test_name, cycle));
      finish_run();
    end

    // RESET REACH
    if (!rst_n)
      clk_reset_edges = clk_reset_edges + 1;
    else
      clk_reset_edges = 0;
    if (clk_reset_edges >= RESET_REACH_EDGES) begin
      clk_reset_seen = 1'b1;
      engine_idle = 1'b1;
      image_armed = 1'b0;
      holding = 1'b0;
      last_taken = 1'b0;
    end
    judged = clk_reset_seen && (rst_n || clk_reset_edges >= RESET_REACH_EDGES);
    if (judged && !rst_n && (ingest_ready || image_valid || done))
      fail($sformatf("ingest_ready %0d, image_valid %0d, done %0d while rst_n is low", ingest_ready, image_valid, done));

    // DONE
    done_due = last_taken;
    last_taken = 1'b0;
    if (judged && rst_n) begin
      if (done && !done_due)
        fail("done without the last image beat taken in the cycle before");
      if (!done && done_due)
        fail("no done in the cycle after the last image beat");
      if (done) begin
        done_count++;
        done_pclk_edge = pclk_edges;
      end
    end

    // INGEST
    if (judged && rst_n && engine_idle && ingest_ready)
      fail("ingest_ready high while the engine is idle");
    if (ingest_valid && ingest_ready) begin
      note_taken(source.pop_front());
      offering = 1'b0;
      gap_loaded = 1'b0;
    end
    if (flush_source) begin
      source.delete();
      offering = 1'b0;
      gap_loaded = 1'b0;
      flush_source = 1'b0;
    end
    if (!offering && source.size() > 0) begin
      if (!gap_loaded) begin
        gap_left = source[0].gap;
        gap_loaded = 1'b1;
      end
      if (gap_left > 0)
        gap_left--;
      else
        offering = 1'b1;
    end
    ingest_valid <= offering;
    if (offering)
      ingest_data <= source[0].data;
    else if (randomize_idle_data)
      ingest_data <= {$urandom, $urandom, $urandom, $urandom};

    // IMAGE
    if (judged && rst_n) begin
      if (holding && !(image_valid && image_data == held_data && image_last == held_last))
        fail($sformatf("image beat %0d changed or withdrawn while image_ready was low", next_beat));
      holding = 1'b0;
      if (image_valid) begin
        if (!image_armed)
          fail("image_valid with no image expected");
        else
          check_image_beat();
      end else if (image_armed && exact_timing && first_valid_cycle >= 0) begin
        fail($sformatf("image_valid low before beat %0d with image_ready held high", next_beat));
      end
    end
    image_ready <= next_image_ready();
  end

  // APB MASTER

  // Drives one transfer from the current pclk edge on
  task automatic apb_phases(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit error, output int waits);
    #(APB_DRIVE_DELAY_NS);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : $urandom;
    @(posedge pclk);
    #(APB_DRIVE_DELAY_NS);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready && !presetn && apb_reset_edges >= APB_RESET_REACH_EDGES)
        fail($sformatf("apb_pready high during presetn, address 0x%03x", address));
      else if (apb_pready)
        break;
      waits++;
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("APB %s of 0x%03x not answered", write ? "write" : "read", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    #(APB_DRIVE_DELAY_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit error, output int waits);
    @(posedge pclk);
    apb_phases(write, address, data, read_data, error, waits);
  endtask

  task automatic read_register(input bit [11:0] address, output bit [31:0] value);
    bit error;
    int waits;
    bit after_release;
    after_release = apb_release_edges < APB_RELEASE_WINDOW;
    apb_access(1'b0, address, 0, value, error, waits);
    if (error)
      fail($sformatf("read of 0x%03x returned PSLVERR", address));
    if (waits > (after_release ? APB_RELEASE_WINDOW : 0))
      fail($sformatf("read of 0x%03x took %0d wait cycles", address, waits));
  endtask

  task automatic expect_register(input bit [11:0] address, input bit [31:0] expected, input string name);
    bit [31:0] value;
    read_register(address, value);
    if (value != expected)
      fail($sformatf("%s reads 0x%08x, expected 0x%08x", name, value, expected));
  endtask

  // A command that must be refused at once, or a write that must complete at once
  task automatic expect_write_at_once(input bit [11:0] address, input bit [31:0] data, input bit error_expected,
                                      input string what);
    bit [31:0] unused;
    bit error;
    int waits;
    apb_access(1'b1, address, data, unused, error, waits);
    if (error != error_expected)
      fail($sformatf("%s: PSLVERR %0d, expected %0d", what, error, error_expected));
    if (waits != 0)
      fail($sformatf("%s: %0d wait cycles, expected an answer at once", what, waits));
  endtask

  task automatic expect_command_accepted(input bit [11:0] address, input bit [31:0] data, input string what);
    bit [31:0] unused;
    bit error;
    int waits;
    apb_access(1'b1, address, data, unused, error, waits);
    if (error)
      fail($sformatf("%s refused with PSLVERR", what));
    if (waits == 0)
      fail($sformatf("%s completed without the clk handshake", what));
  endtask

  task automatic read_status(output bit busy, output bit frame_error, output bit clk_reset);
    bit [31:0] value;
    read_register(STATUS_ADDRESS, value);
    if (value[31:3] != 0)
      fail($sformatf("STATUS reads 0x%08x, with bits above CLK_RESET", value));
    busy = value[0];
    frame_error = value[1];
    clk_reset = value[2];
  endtask

  task automatic configure(input int subsets, input int iterations, input int relax);
    expect_command_accepted(SUBSETS_ADDRESS, subsets, "SUBSETS write");
    expect_command_accepted(ITERATIONS_ADDRESS, iterations, "ITERATIONS write");
    expect_command_accepted(RELAX_ADDRESS, relax, "RELAX write");
  endtask

  task automatic issue_start(output bit error, output int waits);
    bit [31:0] unused;
    bit was_idle;
    was_idle = engine_idle;
    engine_idle = 1'b0;
    apb_access(1'b1, CTRL_ADDRESS, 32'h1, unused, error, waits);
    if (error)
      engine_idle = was_idle;
  endtask

  task automatic start_run();
    bit error;
    int waits;
    issue_start(error, waits);
    if (error)
      fail("START refused with PSLVERR");
  endtask

  // Polls STATUS until it shows the expected BUSY, within the status latency
  task automatic await_busy(input bit expected, input int unsigned since_pclk_edge, input string what);
    bit busy;
    bit frame_error;
    bit clk_reset;
    forever begin
      read_status(busy, frame_error, clk_reset);
      if (busy == expected && !clk_reset)
        break;
      if (pclk_edges - since_pclk_edge > STATUS_LATENCY) begin
        fail($sformatf("%s: STATUS.BUSY still %0d (CLK_RESET %0d) after %0d pclk cycles", what, busy, clk_reset,
                       pclk_edges - since_pclk_edge));
        break;
      end
    end
  endtask

  // RESETS

  task automatic wait_ps(int picoseconds);
    #(picoseconds / 1000.0);
  endtask

  task automatic drive_clk_reset(bit level);
    #(DRIVE_DELAY_NS);
    rst_n = level;
  endtask

  // The APB master is reset with its domain
  task automatic drive_apb_reset(bit level);
    #(DRIVE_DELAY_NS);
    presetn = level;
    if (!level) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  task automatic hold_reset_minimum();
    fork
      repeat (CLK_RESET_EDGES) @(posedge clk);
      repeat (PCLK_RESET_EDGES) @(posedge pclk);
    join
  endtask

  // The source is reset with the engine unless it keeps its place in the stream
  task automatic pulse_clk_reset(bit source_keeps_place);
    drive_clk_reset(1'b0);
    fork
      hold_reset_minimum();
      if (!source_keeps_place) begin
        repeat (RESET_REACH_EDGES + 1)
          @(posedge clk);
        reset_source();
      end
    join
    drive_clk_reset(1'b1);
  endtask

  // INGEST SOURCE CONTROL

  task automatic push_stream();
    foreach (plan.stream[i])
      source.push_back(plan.stream[i]);
  endtask

  task automatic push_beat(beat_t beat);
    source.push_back(beat);
  endtask

  // Drops the source's beats; only while rst_n holds the ingest port quiet
  task automatic reset_source();
    flush_source = 1'b1;
    wait (!flush_source);
  endtask

  task automatic clear_counters();
    beats_taken = 0;
    headers_taken = 0;
    reciprocals_taken = 0;
    header_cycle = -1;
  endtask

  task automatic prepare(int subsets, int iterations, int relax);
    plan.build(subsets, iterations, relax);
    expected_image = plan.expected_image;
  endtask

  task automatic arm_image(bit exact);
    image_armed = 1'b1;
    exact_timing = exact;
    expected_delay = first_image_delay(lanes, plan.count);
    first_valid_cycle = -1;
    next_beat = 0;
    clear_counters();
  endtask

  function automatic void note_cycles(bit [31:0] value, bit exact);
    if (value[31:16] != 0)
      fail($sformatf("CYCLES reads 0x%08x, with bits above 15", value));
    if (value == 0)
      return;
    if (exact && value != subset_cycles(lanes))
      fail($sformatf("CYCLES reads %0d, the schedule gives %0d", value, subset_cycles(lanes)));
    if (!exact && value < subset_cycles(lanes))
      fail($sformatf("CYCLES reads %0d, below the %0d of the schedule", value, subset_cycles(lanes)));
    if (value > subset_cycles_seen)
      subset_cycles_seen = value;
  endfunction

  // Polls STATUS and CYCLES until done, then checks that BUSY falls and the image is complete
  task automatic await_done(input bit exact);
    int target;
    bit busy;
    bit frame_error;
    bit clk_reset;
    bit [31:0] value;
    target = done_count + 1;
    while (done_count < target) begin
      read_status(busy, frame_error, clk_reset);
      if (!busy && done_count < target)
        fail("STATUS.BUSY is 0 before done");
      if (frame_error || clk_reset)
        fail($sformatf("STATUS shows FRAME_ERROR %0d, CLK_RESET %0d during a run", frame_error, clk_reset));
      read_register(CYCLES_ADDRESS, value);
      note_cycles(value, exact);
    end
    await_busy(1'b0, done_pclk_edge, "after done");
    read_register(CYCLES_ADDRESS, value);
    if (value == 0)
      fail("CYCLES reads 0 after a completed reconstruction");
    note_cycles(value, exact);
    if (next_beat != IMAGE_BEATS)
      fail($sformatf("done after %0d of %0d image beats", next_beat, IMAGE_BEATS));
    if (!engine_idle)
      fail("the engine finished before the last sample beat was taken");
  endtask

  task automatic reconstruct(bit exact);
    push_stream();
    arm_image(exact);
    start_run();
    await_done(exact);
  endtask

  function automatic void default_stimulus();
    plan.geometry_mode = GEOMETRY_RANDOM;
    plan.sample_mode = SAMPLES_TRACK;
    plan.reciprocal_mode = RECIPROCALS_STRONG;
  endfunction

  // WORKLOAD

  task automatic test_workload();
    longint initial_error;
    longint final_error;
    plan.geometry_mode = GEOMETRY_SPREAD;
    plan.sample_mode = SAMPLES_PHANTOM;
    plan.reciprocal_mode = RECIPROCALS_REALISTIC;
    plan.make_phantom();
    prepare(2, 1, 8'h80);

    // The model's reconstruction must approach the phantom
    initial_error = 0;
    final_error = 0;
    for (int y = 0; y < SLICE_HEIGHT; y++)
      for (int x = 0; x < SLICE_WIDTH; x++) begin
        int difference;
        difference = plan.phantom[y * SLICE_WIDTH + x] - plan.model.voxel(x, y);
        initial_error += plan.phantom[y * SLICE_WIDTH + x];
        final_error += difference < 0 ? -difference : difference;
      end
    $display("model: image error %0d after %0d subsets, %0d before", final_error, plan.count, initial_error);
    if (final_error * 10 >= initial_error * 8)
      fail("the model's reconstruction does not approach the phantom");

    expect_command_accepted(SUBSETS_ADDRESS, 2, "SUBSETS write");
    ready_low_percent = 0;
    reconstruct(1'b1);
    $display("FIGURE subset_cycles %0d", subset_cycles_seen);
    $display("FIGURE image_latency_cycles %0d", measured_delay);
    if (subset_cycles_seen != subset_cycles(lanes))
      fail($sformatf("worst subset %0d cycles, the model gives %0d", subset_cycles_seen, subset_cycles(lanes)));
    if (subset_cycles_seen > SUBSET_LIMIT)
      fail($sformatf("worst subset %0d cycles, above the limit of %0d", subset_cycles_seen, SUBSET_LIMIT));
  endtask

  // INGEST GAPS AND IMAGE BACK-PRESSURE

  task automatic test_stalls();
    int relax;
    relax = random_range(144, 255);
    default_stimulus();
    configure(1, 2, relax);
    prepare(1, 2, relax);
    foreach (plan.stream[i]) begin
      if ($urandom_range(99, 0) < 25)
        plan.stream[i].gap = random_range(1, 6);
      if (plan.stream[i].kind == BEAT_RECIPROCAL && plan.stream[i].index inside {0, 1000, 2047})
        plan.stream[i].gap = random_range(10, 60);
      if (plan.stream[i].kind == BEAT_SAMPLE && plan.stream[i].subset == 0
          && plan.stream[i].index == BINS * lane_groups(lanes) - 1)
        plan.stream[i].gap = 3000;
    end
    randomize_idle_data = 1'b1;
    ready_low_percent = 40;
    ready_pause_chance = 300;
    ready_pause_length = 48;
    reconstruct(1'b0);
    $display("stalls: worst subset %0d cycles, first beat %0d cycles after the header", subset_cycles_seen, measured_delay);
    if (subset_cycles_seen <= subset_cycles(lanes))
      fail("the sample gap did not lengthen any subset");
  endtask

  // APB REGISTERS AND COMMANDS

  task automatic test_apb();
    bit [31:0] value;
    bit [31:0] written;
    bit error;
    int waits;
    bit busy;
    bit frame_error;
    bit clk_reset;
    bit [11:0] unmapped [$];
    bit [11:0] read_write [3];
    int relax;

    // Reset values
    expect_register(STATUS_ADDRESS, 0, "STATUS after reset");
    expect_register(SUBSETS_ADDRESS, 1, "SUBSETS after reset");
    expect_register(ITERATIONS_ADDRESS, 1, "ITERATIONS after reset");
    expect_register(RELAX_ADDRESS, 32'h80, "RELAX after reset");
    expect_register(CYCLES_ADDRESS, 0, "CYCLES after reset");
    apb_access(1'b0, CTRL_ADDRESS, 0, value, error, waits);
    if (value != 0 || !error)
      fail($sformatf("CTRL read returned 0x%08x, PSLVERR %0d; expected 0 with PSLVERR", value, error));

    // Low address bits are ignored. Loops that call tasks stay rolled, so that Verilator does
    // not copy the task bodies once per pass.
    /* verilator unroll_disable */
    for (int offset = 1; offset < 4; offset++) begin
      expect_register(ID_ADDRESS + offset, {ID_UPPER, lanes[7:0]}, "ID at a byte offset");
      expect_register(RELAX_ADDRESS + offset, 32'h80, "RELAX at a byte offset");
    end

    // Unmapped offsets
    unmapped = '{12'h01C, 12'h020, 12'h024, 12'h100, 12'h800, 12'hFFC};
    repeat (4)
      unmapped.push_back(12'h01C + 4 * random_range(0, 1016));
    foreach (unmapped[i]) begin
      apb_access(1'b0, unmapped[i], 0, value, error, waits);
      if (value != 0 || !error)
        fail($sformatf("read of unmapped 0x%03x returned 0x%08x, PSLVERR %0d", unmapped[i], value, error));
      expect_write_at_once(unmapped[i], $urandom, 1'b1, $sformatf("write to unmapped 0x%03x", unmapped[i]));
    end

    // Read-only registers
    expect_write_at_once(ID_ADDRESS, 32'hFFFF_FFFF, 1'b1, "write to ID");
    expect_write_at_once(STATUS_ADDRESS, 32'hFFFF_FFFF, 1'b1, "write to STATUS");
    expect_write_at_once(CYCLES_ADDRESS, 32'hFFFF_FFFF, 1'b1, "write to CYCLES");
    expect_register(ID_ADDRESS, {ID_UPPER, lanes[7:0]}, "ID after writes");
    expect_register(STATUS_ADDRESS, 0, "STATUS after writes");
    expect_register(CYCLES_ADDRESS, 0, "CYCLES after writes");

    // CTRL without START
    expect_write_at_once(CTRL_ADDRESS, 32'hFFFF_FFFE, 1'b0, "CTRL write with START clear");
    repeat (30)
      @(posedge pclk);
    expect_register(STATUS_ADDRESS, 0, "STATUS after CTRL write with START clear");

    // Read-write registers
    read_write = '{SUBSETS_ADDRESS, ITERATIONS_ADDRESS, RELAX_ADDRESS};
    /* verilator unroll_disable */
    foreach (read_write[i]) begin
      /* verilator unroll_disable */
      repeat (3) begin
        written = $urandom;
        expect_command_accepted(read_write[i], written, $sformatf("write to 0x%03x", read_write[i]));
        expect_register(read_write[i], {24'b0, written[7:0]}, $sformatf("register 0x%03x after a write", read_write[i]));
      end
    end

    // START with a zero count
    expect_command_accepted(SUBSETS_ADDRESS, 0, "SUBSETS write of 0");
    expect_command_accepted(ITERATIONS_ADDRESS, 1, "ITERATIONS write");
    issue_start(error, waits);
    if (!error || waits != 0)
      fail($sformatf("START with SUBSETS 0: PSLVERR %0d after %0d wait cycles, expected PSLVERR at once", error, waits));
    expect_command_accepted(SUBSETS_ADDRESS, 1, "SUBSETS write");
    expect_command_accepted(ITERATIONS_ADDRESS, 0, "ITERATIONS write of 0");
    issue_start(error, waits);
    if (!error || waits != 0)
      fail($sformatf("START with ITERATIONS 0: PSLVERR %0d after %0d wait cycles, expected PSLVERR at once", error, waits));
    repeat (30)
      @(posedge pclk);
    expect_register(STATUS_ADDRESS, 0, "STATUS after refused STARTs");

    // Commands while busy
    relax = random_range(128, 255);
    expect_command_accepted(ITERATIONS_ADDRESS, 1, "ITERATIONS write");
    expect_command_accepted(RELAX_ADDRESS, relax, "RELAX write");
    default_stimulus();
    prepare(1, 1, relax);
    push_stream();
    arm_image(1'b1);
    issue_start(error, waits);
    if (error || waits == 0)
      fail($sformatf("START: PSLVERR %0d after %0d wait cycles, expected the handshake and OKAY", error, waits));
    read_status(busy, frame_error, clk_reset);
    if (!busy)
      fail("STATUS.BUSY is 0 right after an accepted START");
    expect_write_at_once(CTRL_ADDRESS, 32'h1, 1'b1, "START while busy");
    expect_write_at_once(RELAX_ADDRESS, relax ^ 8'h5A, 1'b1, "RELAX write while busy");
    expect_write_at_once(SUBSETS_ADDRESS, 2, 1'b1, "SUBSETS write while busy");
    expect_write_at_once(ITERATIONS_ADDRESS, 3, 1'b1, "ITERATIONS write while busy");
    expect_write_at_once(CTRL_ADDRESS, 32'h0, 1'b0, "CTRL write with START clear while busy");
    expect_register(RELAX_ADDRESS, relax, "RELAX after a refused write");
    expect_register(SUBSETS_ADDRESS, 1, "SUBSETS after a refused write");
    await_done(1'b1);
    expect_register(STATUS_ADDRESS, 0, "STATUS after done");
    expect_register(CYCLES_ADDRESS, subset_cycles(lanes), "CYCLES after done");
  endtask

  // RST_N ALONE IN MID-TRAFFIC

  task automatic check_clk_reset_view();
    bit busy;
    bit frame_error;
    bit clk_reset;
    bit [31:0] unused;
    repeat (6)
      @(posedge pclk);
    read_status(busy, frame_error, clk_reset);
    if (busy || !clk_reset)
      fail($sformatf("STATUS during rst_n: BUSY %0d, CLK_RESET %0d; expected 0 and 1", busy, clk_reset));
    expect_write_at_once(RELAX_ADDRESS, 8'h11, 1'b1, "RELAX write during rst_n");
    expect_write_at_once(CTRL_ADDRESS, 32'h1, 1'b1, "START during rst_n");
  endtask

  task automatic settle_after_clk_reset(int subsets, int relax);
    int unsigned released;
    released = pclk_edges;
    await_busy(1'b0, released, "after rst_n");
    expect_register(SUBSETS_ADDRESS, subsets, "SUBSETS after rst_n");
    expect_register(RELAX_ADDRESS, relax, "RELAX after rst_n");
  endtask

  task automatic test_clk_reset();
    int relax;
    int taken;
    int threshold;
    bit [31:0] unused;
    bit error;
    int waits;
    relax = 8'h70 + random_range(0, 15);
    default_stimulus();

    // In the first reciprocal burst, with a long reset and the APB view of it
    configure(2, 1, relax);
    prepare(2, 1, relax);
    push_stream();
    arm_image(1'b1);
    start_run();
    threshold = random_range(300, 1500);
    wait (reciprocals_taken >= threshold);
    @(posedge clk);
    drive_clk_reset(1'b0);
    repeat (RESET_REACH_EDGES + 1)
      @(posedge clk);
    reset_source();
    check_clk_reset_view();

    // A beat offered from the first cycle after the reset, which the idle engine must not take
    prepare(1, 1, relax);
    push_stream();
    taken = beats_taken;
    @(posedge clk);
    drive_clk_reset(1'b1);
    settle_after_clk_reset(2, relax);
    if (beats_taken != taken)
      fail("a beat was taken after rst_n with no START");

    // In the residual phase, at the minimum length
    expect_command_accepted(SUBSETS_ADDRESS, 1, "SUBSETS write");
    arm_image(1'b1);
    start_run();
    wait (header_cycle >= 0);
    threshold = header_cycle + CLEAR_CYCLES + forward_cycles() + random_range(20, 500);
    wait (cycle >= threshold);
    pulse_clk_reset(1'b0);
    settle_after_clk_reset(1, relax);

    // In the forward pass and in the backward pass, at the minimum length
    /* verilator unroll_disable */
    for (int pass = 0; pass < 2; pass++) begin
      push_stream();
      arm_image(1'b1);
      start_run();
      wait (header_cycle >= 0);
      threshold = header_cycle + CLEAR_CYCLES;
      if (pass == 0)
        threshold += random_range(100, forward_cycles() - 100);
      else
        threshold += forward_cycles() + residual_cycles(lanes) + random_range(100, backward_cycles() - 100);
      wait (cycle >= threshold);
      pulse_clk_reset(1'b0);
      settle_after_clk_reset(1, relax);
    end

    // Asserted in the setup phase of a command, so that the handshake meets the reset
    fork
      apb_access(1'b1, RELAX_ADDRESS, relax ^ 8'h33, unused, error, waits);
      begin
        wait (apb_psel);
        wait_ps(random_range(1000, 8000));
        pulse_clk_reset(1'b0);
      end
    join
    if (!error)
      fail("RELAX write with rst_n asserted in its setup phase completed without PSLVERR");
    settle_after_clk_reset(1, relax);

    // In the image output
    prepare(1, 1, relax);
    push_stream();
    arm_image(1'b1);
    start_run();
    threshold = random_range(100, 3000);
    wait (next_beat >= threshold);
    @(posedge clk);
    pulse_clk_reset(1'b0);
    settle_after_clk_reset(1, relax);

    // A clean reconstruction afterwards
    prepare(1, 1, relax);
    reconstruct(1'b1);
  endtask

  // PRESETN ALONE IN MID-RUN

  task automatic test_apb_reset();
    int relax;
    int threshold;
    bit [31:0] value;
    bit error;
    int waits;
    int unsigned released;
    bit busy;
    bit frame_error;
    bit clk_reset;
    relax = 8'h40;
    default_stimulus();
    configure(2, 1, relax);
    prepare(2, 1, relax);
    push_stream();
    arm_image(1'b1);
    start_run();
    wait (header_cycle >= 0);
    threshold = header_cycle + random_range(1000, 6000);
    wait (cycle >= threshold);

    // Minimum length, with an access in the first cycle after it
    @(posedge pclk);
    drive_apb_reset(1'b0);
    hold_reset_minimum();
    @(posedge pclk);
    drive_apb_reset(1'b1);
    released = pclk_edges;
    // The synchronized reset still holds the logic in its first access cycle
    apb_phases(1'b0, ID_ADDRESS, 0, value, error, waits);
    if (error || value != {ID_UPPER, lanes[7:0]} || waits < 1 || waits > APB_RELEASE_WINDOW)
      fail($sformatf("ID read from the first cycle after presetn: 0x%08x, PSLVERR %0d, %0d wait cycles",
                     value, error, waits));
    expect_register(SUBSETS_ADDRESS, 1, "SUBSETS after presetn");
    expect_register(ITERATIONS_ADDRESS, 1, "ITERATIONS after presetn");
    expect_register(RELAX_ADDRESS, 32'h80, "RELAX after presetn");
    await_busy(1'b1, released, "after presetn in mid-run");

    // Commands refused while the engine runs
    apb_access(1'b1, CTRL_ADDRESS, 1, value, error, waits);
    if (!error)
      fail("START after presetn in mid-run was not refused");
    apb_access(1'b1, RELAX_ADDRESS, 8'h11, value, error, waits);
    if (!error)
      fail("RELAX write after presetn in mid-run was not refused");
    expect_register(RELAX_ADDRESS, 32'h80, "RELAX after a refused write");

    // A longer reset in the second subset, with an access waiting through it
    threshold = header_cycle + CLEAR_CYCLES + subset_cycles(lanes) + random_range(500, 6000);
    wait (cycle >= threshold);
    @(posedge pclk);
    drive_apb_reset(1'b0);
    fork
      begin
        repeat (APB_RESET_REACH_EDGES)
          @(posedge pclk);
        apb_phases(1'b0, ITERATIONS_ADDRESS, 0, value, error, waits);
      end
      begin
        repeat (12)
          @(posedge pclk);
        drive_apb_reset(1'b1);
        released = pclk_edges;
      end
    join
    if (error || value != 1)
      fail($sformatf("ITERATIONS read through presetn: 0x%08x, PSLVERR %0d", value, error));
    await_busy(1'b1, released, "after the second presetn");
    await_done(1'b1);
    expect_register(SUBSETS_ADDRESS, 1, "SUBSETS after the run");

    // START from the first cycle after presetn, ended by a header with other counts. The status
    // that the clk side sends after the reset must not clear BUSY or show the old FRAME_ERROR.
    @(posedge pclk);
    drive_apb_reset(1'b0);
    hold_reset_minimum();
    @(posedge pclk);
    drive_apb_reset(1'b1);
    engine_idle = 1'b0;
    clear_counters();
    apb_phases(1'b1, CTRL_ADDRESS, 32'h1, value, error, waits);
    if (error)
      fail("START from the first cycle after presetn refused with PSLVERR");
    /* verilator unroll_disable */
    repeat (8) begin
      read_status(busy, frame_error, clk_reset);
      if (!busy || frame_error || clk_reset)
        fail($sformatf("STATUS BUSY %0d, FRAME_ERROR %0d, CLK_RESET %0d after the START after presetn", busy,
                       frame_error, clk_reset));
    end
    push_beat(plan.header_beat(2, 1, 1'b1));
    expect_frame_error(1);
  endtask

  // BOTH RESETS, THE START HANDSHAKE SWEEP AND THE STATUS RACE

  task automatic check_reset_values();
    expect_register(SUBSETS_ADDRESS, 1, "SUBSETS after both resets");
    expect_register(ITERATIONS_ADDRESS, 1, "ITERATIONS after both resets");
    expect_register(RELAX_ADDRESS, 32'h80, "RELAX after both resets");
    expect_register(CYCLES_ADDRESS, 0, "CYCLES after both resets");
  endtask

  task automatic test_reset_sweep();
    int handshake_cycles;
    int refused;
    bit error;
    int waits;
    int completed;
    int fell;
    default_stimulus();

    // Both resets at the minimum length from random states
    /* verilator unroll_disable */
    for (int trial = 0; trial < 3; trial++) begin
      prepare(1, 1, 8'h80);
      push_stream();
      arm_image(1'b1);
      start_run();
      repeat (random_range(0, 6000))
        @(posedge clk);
      wait_ps(random_range(0, 9000));
      fork
        begin
          wait_ps(random_range(0, 3000));
          drive_clk_reset(1'b0);
        end
        begin
          wait_ps(random_range(0, 3000));
          drive_apb_reset(1'b0);
        end
      join
      fork
        hold_reset_minimum();
        begin
          repeat (RESET_REACH_EDGES + 1)
            @(posedge clk);
          reset_source();
        end
      join
      fork
        begin
          wait_ps(random_range(0, 3000));
          drive_clk_reset(1'b1);
        end
        begin
          wait_ps(random_range(0, 3000));
          drive_apb_reset(1'b1);
        end
      join
      await_busy(1'b0, pclk_edges, "after both resets");
      check_reset_values();
    end

    // Length of an accepted START, which rst_n then ends
    issue_start(error, waits);
    if (error)
      fail("START refused after both resets");
    handshake_cycles = $rtoi((waits + 2) * 10.0 / clk_period_ns) + 4;
    pulse_clk_reset(1'b0);
    await_busy(1'b0, pclk_edges, "after rst_n");

    // rst_n falling in each clk cycle of a START write. Once the pclk side has had five
    // cycles to see the reset, a START still waiting must end with PSLVERR.
    refused = 0;
    for (int offset = 0; offset <= handshake_cycles; offset++) begin
      fork
        begin
          issue_start(error, waits);
          completed = cycle;
        end
        begin
          wait (apb_psel);
          repeat (offset)
            @(posedge clk);
          fell = cycle;
          pulse_clk_reset(1'b0);
        end
      join
      refused += error;
      if (!error && (completed - fell) * clk_period_ns > 50.0)
        fail($sformatf("START with rst_n asserted %0d clk cycles into it completed OKAY %0d cycles later", offset,
                       completed - fell));
      await_busy(1'b0, pclk_edges, $sformatf("after rst_n at offset %0d of a START", offset));
      repeat (20)
        @(posedge clk);
    end
    $display("sweep: %0d of %0d STARTs refused", refused, handshake_cycles + 1);
    if (refused == 0)
      fail("no START of the sweep met the reset in its handshake");

    // START right as the clk side leaves reset; the status sent after the reset must not clear BUSY
    /* verilator unroll_disable */
    for (int trial = 0; trial < 4; trial++) begin
      int attempts;
      bit busy;
      bit frame_error;
      bit clk_reset;
      if (trial == 3) begin
        prepare(1, 1, 8'h80);
        push_stream();
      end
      wait_ps(random_range(0, 9000));
      pulse_clk_reset(1'b1);
      arm_image(1'b1);
      attempts = 0;
      do begin
        issue_start(error, waits);
        attempts++;
      end while (error && attempts < 20);
      if (error)
        fail("START refused 20 times after rst_n");
      /* verilator unroll_disable */
      repeat (8) begin
        read_status(busy, frame_error, clk_reset);
        if (!busy || clk_reset)
          fail($sformatf("STATUS BUSY %0d, CLK_RESET %0d after a START accepted at attempt %0d after rst_n", busy,
                         clk_reset, attempts));
      end
      if (trial < 3) begin
        pulse_clk_reset(1'b0);
        await_busy(1'b0, pclk_edges, "after rst_n");
      end
    end
    await_done(1'b1);
  endtask

  // STATUS THROUGH A CLK RESET

  // STATUS is read back to back from the edge before the fall of rst_n, and the fall is moved
  // across one pclk period, so that some read is decoded in the first pclk cycle that sees the reset.
  task automatic test_status_reset();
    localparam int PHASES = 20;
    localparam int READS = 12;
    bit [31:0] value;
    bit error;
    int waits;
    int in_reset;
    int total_in_reset;
    total_in_reset = 0;
    /* verilator unroll_disable */
    for (int phase = 0; phase < PHASES; phase++) begin
      real offset_ns;
      offset_ns = phase * 10.0 / PHASES;

      // A run waiting for its header
      start_run();
      await_busy(1'b1, pclk_edges, "after START");
      expect_register(STATUS_ADDRESS, 32'h1, "STATUS before rst_n");

      // Reads every two pclk cycles through a reset of the minimum length
      in_reset = 0;
      @(posedge pclk);
      fork
        /* verilator unroll_disable */
        for (int n = 0; n < READS; n++) begin
          apb_phases(1'b0, STATUS_ADDRESS, 0, value, error, waits);
          if (error || waits != 0)
            fail($sformatf("STATUS read %0d at phase %0d: PSLVERR %0d after %0d wait cycles", n, phase, error, waits));
          if (value[0] && value[2])
            fail($sformatf("STATUS read %0d at phase %0d (rst_n %0.1f ns after the pclk edge) reads 0x%08x, BUSY with CLK_RESET",
                           n, phase, offset_ns, value));
          if (value[31:3] != 0 || value[1])
            fail($sformatf("STATUS read %0d at phase %0d reads 0x%08x", n, phase, value));
          in_reset += value[2];
        end
        begin
          #(offset_ns);
          pulse_clk_reset(1'b1);
        end
      join
      if (in_reset == 0)
        fail($sformatf("no STATUS read at phase %0d showed CLK_RESET", phase));
      total_in_reset += in_reset;
      await_busy(1'b0, pclk_edges, $sformatf("after rst_n at phase %0d", phase));
    end
    $display("status_reset: %0d phases, %0d of %0d reads with CLK_RESET, none with BUSY", PHASES, total_in_reset,
             PHASES * READS);
  endtask

  // RST_N ACROSS A CONFIGURATION WRITE

  task automatic await_status(bit [31:0] expected, string what);
    int unsigned since;
    bit [31:0] value;
    since = pclk_edges;
    forever begin
      read_register(STATUS_ADDRESS, value);
      if (value == expected)
        break;
      if (pclk_edges - since > STATUS_LATENCY) begin
        fail($sformatf("STATUS reads 0x%08x %s, expected 0x%08x", value, what, expected));
        break;
      end
    end
  endtask

  // The fall of rst_n is moved in steps shorter than a clk period from the setup phase of a RELAX
  // write to three pclk cycles after its answer. Before each write a header with other counts sets
  // FRAME_ERROR, so that the status after the reset differs from the one before it.
  task automatic test_config_reset();
    localparam real STEP_NS = 0.85;
    bit [31:0] value;
    bit [31:0] cycles_before;
    bit [31:0] status_after;
    bit [31:0] cycles_after;
    bit [7:0] relax;
    bit [7:0] written;
    bit error;
    int waits;
    int points;
    int refused;
    int cleared;
    int unsigned released;

    // A completed subset, so that CYCLES holds a count at the first point
    default_stimulus();
    prepare(1, 1, 8'h80);
    reconstruct(1'b1);

    // Length of an undisturbed write
    relax = 8'h80 ^ 8'h5A;
    expect_command_accepted(RELAX_ADDRESS, relax, "RELAX write");
    apb_access(1'b1, RELAX_ADDRESS, relax ^ 8'h0F, value, error, waits);
    if (error || waits == 0)
      fail($sformatf("RELAX write: PSLVERR %0d after %0d wait cycles", error, waits));
    relax ^= 8'h0F;
    points = $rtoi((waits + 5) * 10.0 / STEP_NS) + 1;

    refused = 0;
    cleared = 0;
    /* verilator unroll_disable */
    for (int point = 0; point < points; point++) begin
      real offset_ns;
      offset_ns = point * STEP_NS;

      // FRAME_ERROR with the count of the last subset
      clear_counters();
      start_run();
      push_beat(plan.header_beat(2, 1, 1'b1));
      await_status(32'h2, "after a header with other counts");
      read_register(CYCLES_ADDRESS, cycles_before);

      // The write meets the reset
      written = relax + 8'(random_range(1, 255));
      @(posedge pclk);
      fork
        apb_phases(1'b1, RELAX_ADDRESS, written, value, error, waits);
        begin
          #(offset_ns);
          pulse_clk_reset(1'b1);
        end
      join
      released = pclk_edges;
      refused += error;

      // Answer against the register
      await_busy(1'b0, released, $sformatf("after rst_n %0.2f ns into a RELAX write", offset_ns));
      read_register(RELAX_ADDRESS, value);
      if (error && value != relax)
        fail($sformatf("RELAX write with rst_n %0.2f ns into it: PSLVERR, but RELAX reads 0x%02x, not the old 0x%02x",
                       offset_ns, value, relax));
      if (!error && value != written)
        fail($sformatf("RELAX write with rst_n %0.2f ns into it: OKAY, but RELAX reads 0x%02x, not the written 0x%02x",
                       offset_ns, value, written));
      if (!error)
        relax = written;

      // FRAME_ERROR and CYCLES both from the status before the reset, or both from the cleared one
      while (pclk_edges - released < STATUS_LATENCY)
        @(posedge pclk);
      read_register(STATUS_ADDRESS, status_after);
      read_register(CYCLES_ADDRESS, cycles_after);
      expect_register(STATUS_ADDRESS, status_after, "STATUS read again after CYCLES");
      if (status_after[0] || status_after[2])
        fail($sformatf("STATUS reads 0x%08x after rst_n", status_after));
      if (status_after[1] == 1'b0 && cycles_after == 0)
        cleared++;
      else if (!(status_after[1] == 1'b1 && cycles_after == cycles_before))
        fail($sformatf("FRAME_ERROR %0d with CYCLES %0d after rst_n %0.2f ns into a RELAX write, 1 and %0d before it",
                       status_after[1], cycles_after, offset_ns, cycles_before));
    end
    $display("config_reset: %0d points %0.2f ns apart, %0d writes refused, %0d accepted, status cleared after %0d resets",
             points, STEP_NS, refused, points - refused, cleared);
    if (refused == 0 || refused == points)
      fail("the sweep did not cross the end of the handshake");
  endtask

  // ANGLES AND ARITHMETIC EXTREMES

  task automatic test_extremes();
    plan.geometry_mode = GEOMETRY_EXTREMES;
    plan.sample_mode = SAMPLES_TRACK;
    plan.reciprocal_mode = RECIPROCALS_RANDOM;
    plan.falling_x.delete();
    plan.falling_y.delete();
    for (int i = 0; i < 24; i++) begin
      plan.falling_x.push_back(random_range(112, 143));
      plan.falling_y.push_back(random_range(56, 71));
    end
    plan.model.wide_differences = 0;
    plan.model.saturated_voxels = 0;
    plan.model.clipped_voxels = 0;
    plan.model.falling_voxels = 0;
    plan.model.max_slice_sum = 0;
    prepare(3, 1, 8'hFF);
    $display("model: %0d wide differences, %0d saturated and %0d clipped voxels, %0d falling from 0x0100, largest ray sum %0d",
             plan.model.wide_differences, plan.model.saturated_voxels, plan.model.clipped_voxels,
             plan.model.falling_voxels, plan.model.max_slice_sum);
    if (plan.model.wide_differences == 0 || plan.model.saturated_voxels == 0 || plan.model.clipped_voxels == 0
        || plan.model.falling_voxels == 0 || plan.model.max_slice_sum <= 65535)
      fail("the directed stimulus missed one of its cases");
    configure(3, 1, 8'hFF);
    reconstruct(1'b1);
  endtask

  // FULL-SCALE IMAGE

  // The first subset drives every voxel to 65,535, so that the tile partial sums of the second
  // subset pass 2^22 in every lane and use the top bits of the ray banks
  task automatic test_full_scale();
    plan.geometry_mode = GEOMETRY_DIAGONAL;
    plan.sample_mode = SAMPLES_FULL_SCALE;
    plan.reciprocal_mode = RECIPROCALS_STRONG;
    foreach (plan.model.partial_peak[l])
      plan.model.partial_peak[l] = 0;
    prepare(2, 1, 8'hFF);
    /* verilator unroll_disable */
    for (int l = 0; l < lanes; l++) begin
      $display("model: lane %0d, largest tile partial sum %0d", l, plan.model.partial_peak[l]);
      if (plan.model.partial_peak[l] < 1 << 22)
        fail($sformatf("lane %0d: largest tile partial sum %0d, below 2^22", l, plan.model.partial_peak[l]));
    end
    configure(2, 1, 8'hFF);
    reconstruct(1'b1);
  endtask

  // SHORT GEOMETRY VECTORS

  // Subset 0 drives every voxel to 65,535. In subset 1 lane 0 has a short vector, so that a tile bin
  // collects several voxels of every row and the tile partial sums pass 2^24.
  task automatic short_geometry_run(int cosine, int sine, int partial_floor, int slice_floor);
    int partial_peak;
    int slice_peak;
    plan.short_cosine = cosine;
    plan.short_sine = sine;
    prepare(2, 1, 8'hFF);
    partial_peak = plan.model.subset_partial_peak[1];
    slice_peak = plan.model.subset_slice_peak[1];
    $display("model: lane 0 at (%0d, %0d), largest tile partial sum %0d, largest slice sum %0d in subset 1", cosine,
             sine, partial_peak, slice_peak);
    if (partial_peak < partial_floor)
      fail($sformatf("largest tile partial sum %0d of subset 1, below %0d", partial_peak, partial_floor));
    if (slice_peak < slice_floor)
      fail($sformatf("largest slice sum %0d of subset 1, below %0d", slice_peak, slice_floor));

    // Worked by hand: lanes 1 to 5 give -32,767 and lane 0 gives -32,768, so every voxel of the
    // row falls from 65,535 by 48,959
    if (expected_image[5] != {8{16'h40C0}})
      fail($sformatf("model: row 0, columns 40 to 47 are 0x%032x, expected 0x40c0 in every voxel", expected_image[5]));
    reconstruct(1'b1);
  endtask

  task automatic test_short_geometry();
    plan.geometry_mode = GEOMETRY_SHORT_LANE;
    plan.sample_mode = SAMPLES_FULL_THEN_ZERO;
    plan.reciprocal_mode = RECIPROCALS_FULL_THEN_QUARTER;
    configure(2, 1, 8'hFF);

    // Length 0.3, and then length 0, where every voxel of a tile lands in bins 143 and 144
    short_geometry_run(4057, 2775, (1 << 24) + 1, 0);
    short_geometry_run(0, 0, 1 << 26, 1 << 29);
  endtask

  // STREAM FRAMING

  task automatic expect_frame_error(int beats_expected);
    int unsigned taken_at;
    wait (headers_taken > 0);
    taken_at = pclk_edges;
    repeat (STATUS_LATENCY)
      @(posedge pclk);
    expect_register(STATUS_ADDRESS, 32'h2, "STATUS after a header with other counts");
    repeat (100)
      @(posedge clk);
    if (beats_taken != beats_expected)
      fail($sformatf("%0d beats taken up to a header with other counts, expected %0d", beats_taken, beats_expected));
  endtask

  task automatic await_frame_error_clear(int unsigned since_pclk_edge);
    bit busy;
    bit frame_error;
    bit clk_reset;
    forever begin
      read_status(busy, frame_error, clk_reset);
      if (!frame_error)
        break;
      if (pclk_edges - since_pclk_edge > STATUS_LATENCY) begin
        fail("FRAME_ERROR still set after an accepted START");
        break;
      end
    end
  endtask

  task automatic test_framing();
    int threshold;
    int unsigned started;
    default_stimulus();

    // A header with other counts, after junk
    repeat (5)
      push_beat(plan.junk_beat());
    push_beat(plan.header_beat(2, 1, 1'b1));
    repeat (300)
      push_beat(plan.junk_beat());
    clear_counters();
    start_run();
    expect_frame_error(6);

    // The next START drops beats up to the next tag, which again has other counts
    push_beat(plan.header_beat(1, 2, 1'b1));
    repeat (40)
      push_beat(plan.junk_beat());
    clear_counters();
    start_run();
    expect_frame_error(301);

    // rst_n in a reciprocal burst while the source keeps its place
    prepare(1, 1, 8'h80);
    plan.stream[plan.stream.size() - 1].last = 1'b0;
    push_stream();
    clear_counters();
    start_run();
    started = pclk_edges;
    await_frame_error_clear(started);
    threshold = random_range(200, 1800);
    wait (reciprocals_taken >= threshold);
    @(posedge clk);
    pulse_clk_reset(1'b1);
    await_busy(1'b0, pclk_edges, "after rst_n");

    // The restart finds the next header behind the rest of the old stream
    prepare(1, 1, 8'h80);
    reconstruct(1'b1);
    if (headers_taken != 1)
      fail($sformatf("%0d headers taken in the restarted run", headers_taken));
  endtask

  // MAIN

  // Expected length of each test, in quarters of a one-subset reconstruction
  function automatic int watchdog_share(string name);
    case (name)
      "workload": return 8;
      "stalls": return 14;
      "apb": return 5;
      "clk_reset": return 16;
      "apb_reset": return 8;
      "reset_sweep": return 12;
      "extremes": return 12;
      "framing": return 7;
      "full_scale": return 8;
      "short_geometry": return 16;
      "status_reset": return 4;
      "config_reset": return 28;
      default: return 4;
    endcase
  endfunction

  initial begin
    bit [31:0] id;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.909;
    void'($urandom(seed));
    clk_high_ns = $floor(clk_period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = clk_period_ns - clk_high_ns;
    pclk_phase_ns = $urandom_range(9999, 0) / 1000.0;

    clk = 1'b0;
    pclk = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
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
    cycle = 0;
    pclk_edges = 0;
    clk_reset_edges = 0;
    apb_reset_edges = 0;
    apb_release_edges = 0;
    clk_reset_seen = 1'b0;
    engine_idle = 1'b1;
    offering = 1'b0;
    gap_loaded = 1'b0;
    flush_source = 1'b0;
    randomize_idle_data = 1'b0;
    image_armed = 1'b0;
    holding = 1'b0;
    last_taken = 1'b0;
    done_count = 0;
    ready_low_percent = 0;
    ready_pause_chance = 0;
    ready_pause_left = 0;
    subset_cycles_seen = 0;
    watchdog_cycles = 400000;
    errors = 0;
    clear_counters();

    // CLOCKS
    fork
      forever begin
        #(clk_low_ns) clk = 1'b1;
        #(clk_high_ns) clk = 1'b0;
      end
      begin
        #(pclk_phase_ns);
        forever
          #5 pclk = ~pclk;
      end
    join_none

    // POWER-UP RESET
    repeat (24)
      @(posedge clk);
    wait (pclk_edges >= 6);
    @(posedge pclk);
    drive_apb_reset(1'b1);
    @(posedge clk);
    drive_clk_reset(1'b1);
    repeat (8)
      @(posedge pclk);

    read_register(ID_ADDRESS, id);
    lanes = id[7:0];
    if (id[31:8] != ID_UPPER || lanes < 6 || lanes > 10) begin
      fail($sformatf("ID reads 0x%08x", id));
      finish_run();
    end
    $display("test %s, seed %0d, LANES %0d, clk %0.3f ns, subset %0d cycles", test_name, seed, lanes, clk_period_ns,
             subset_cycles(lanes));
    plan = new(lanes);
    watchdog_cycles = cycle + 20000 + (first_image_delay(lanes, 1) + IMAGE_BEATS) * watchdog_share(test_name) / 4;

    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "apb": test_apb();
      "clk_reset": test_clk_reset();
      "apb_reset": test_apb_reset();
      "reset_sweep": test_reset_sweep();
      "extremes": test_extremes();
      "framing": test_framing();
      "full_scale": test_full_scale();
      "short_geometry": test_short_geometry();
      "status_reset": test_status_reset();
      "config_reset": test_config_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (50)
      @(posedge clk);
    finish_run();
  end

endmodule
