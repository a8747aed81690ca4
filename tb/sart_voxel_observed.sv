// Formal harness that holds the voxel pipeline under a mutated tile control against the original where the tile uses its results.
module sart_voxel_observed #(
  parameter int RESET_CYCLES = 1,                      // shortest reset the environment gives
  parameter int QUIET_CYCLES = 0                       // cycles without pass control after a reset
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         command_valid,
  input  wire [1:0]   command_op,
  input  wire         readout,
  input  wire [8:0]   readout_address,
  input  wire [127:0] image_word,
  input  wire [127:0] gold_recip_word,
  input  wire [127:0] mutant_recip_word,
  input  wire [7:0]   relax,
  input  wire [95:0]  interpolated
);

  // RESET
  reg [3:0] cycles = 4'd0;
  reg [7:0] reset_held = 8'd0;
  reg [7:0] since_reset = 8'd0;

  always @(posedge clk) begin
    if (cycles != 4'd15)
      cycles <= cycles + 4'd1;

    if (!reset)
      reset_held <= 8'd0;
    else if (reset_held != 8'd255)
      reset_held <= reset_held + 8'd1;

    if (reset)
      since_reset <= 8'd0;
    else if (since_reset != 8'd255)
      since_reset <= since_reset + 8'd1;
  end

  // Interface note, section Clocks and resets: a reset is held for at least 16 cycles, and the engine
  // is idle after it until a START and a header arrive.
  always @(*) begin
    if (cycles < 4'd4)
      assume (reset);
    if (reset_held != 8'd0 && reset_held < RESET_CYCLES)
      assume (reset);
    if (reset || since_reset < QUIET_CYCLES)
      assume (!command_valid);
  end

  // TILE CONTROL
  wire        gold_forward;
  wire        mutant_forward;
  wire        gold_forward_busy;
  wire        mutant_forward_busy;
  wire        gold_backward_busy;
  wire        mutant_backward_busy;
  wire        gold_clear_start;
  wire        mutant_clear_start;
  wire        gold_extract_voxel;
  wire        mutant_extract_voxel;
  wire [2:0]  gold_extract_column;
  wire [2:0]  mutant_extract_column;
  wire [3:0]  gold_recip_column;
  wire [3:0]  mutant_recip_column;
  wire [2:0]  gold_previous_column;
  wire [2:0]  mutant_previous_column;
  wire [7:0]  gold_slot_load;
  wire [7:0]  mutant_slot_load;
  wire        gold_image_write;
  wire [11:1] stage_voxel;

  sart_tile_control gold_control (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .command_valid   (command_valid),
    .command_op      (command_op),
    .command_buffer  (1'b0),
    .readout         (readout),
    .readout_address (readout_address),
    .readout_valid   (),
    .forward         (gold_forward),
    .forward_busy    (gold_forward_busy),
    .backward_busy   (gold_backward_busy),
    .load            (),
    .token_voxel     (),
    .token_begin     (),
    .token_first     (),
    .token_edge      (),
    .token_last_row  (),
    .clear_start     (gold_clear_start),
    .extract_voxel   (gold_extract_voxel),
    .extract_column  (gold_extract_column),
    .recip_column    (gold_recip_column),
    .previous_column (gold_previous_column),
    .slot_load       (gold_slot_load),
    .image_request   (),
    .image_write     (gold_image_write),
    .image_clear     (),
    .image_address   (),
    .recip_read      (),
    .recip_address   (),
    .active_buffer   (),
    .stage_voxel     (stage_voxel)
  );

  sart_tile_control_mutant mutant_control (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .command_valid   (command_valid),
    .command_op      (command_op),
    .command_buffer  (1'b0),
    .readout         (readout),
    .readout_address (readout_address),
    .readout_valid   (),
    .forward         (mutant_forward),
    .forward_busy    (mutant_forward_busy),
    .backward_busy   (mutant_backward_busy),
    .load            (),
    .token_voxel     (),
    .token_begin     (),
    .token_first     (),
    .token_edge      (),
    .token_last_row  (),
    .clear_start     (mutant_clear_start),
    .extract_voxel   (mutant_extract_voxel),
    .extract_column  (mutant_extract_column),
    .recip_column    (mutant_recip_column),
    .previous_column (mutant_previous_column),
    .slot_load       (mutant_slot_load),
    .image_request   (),
    .image_write     (),
    .image_clear     (),
    .image_address   (),
    .recip_read      (),
    .recip_address   (),
    .active_buffer   ()
  );

  // PHASES
  // Plan, section Subset schedule: every phase has a fixed length that the pass it starts fits in, so a
  // pass command finds the tile idle.
  reg [1:0] idle_cycles = 2'd0;

  always @(posedge clk) begin
    if (gold_forward_busy || gold_backward_busy)
      idle_cycles <= 2'd0;
    else if (idle_cycles != 2'd3)
      idle_cycles <= idle_cycles + 2'd1;
  end

  always @(*) begin
    if (command_valid && command_op != 2'd0)
      assume (idle_cycles >= 2'd2);
  end

  // INPUTS FROM THE REST OF THE TILE
  // The image word and the relaxation factor come from stores that the control mutant leaves alone, so
  // both pipelines share them. The lane proof shows that every interpolated result is unchanged in
  // every cycle, so they share those too. That proof in turn takes voxel_late as checked here, which is
  // sound because both are register outputs. The reciprocal word is the same only where the pipeline
  // takes it, which the proof with sart_tile_observed shows, so each pipeline has its own word and they
  // are assumed equal only then.
  always @(*) begin
    if (!gold_forward && stage_voxel[6])
      assume (gold_recip_word == mutant_recip_word);
  end

  // VOXEL PIPELINES
  wire [15:0]  gold_voxel;
  wire [15:0]  mutant_voxel;
  wire [15:0]  gold_voxel_late;
  wire [15:0]  mutant_voxel_late;
  wire [127:0] gold_write_word;
  wire [127:0] mutant_write_word;

  sart_voxel_pipe gold_pipe (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .forward_busy    (gold_forward_busy),
    .backward_busy   (gold_backward_busy),
    .clear_start     (gold_clear_start),
    .image_word      (image_word),
    .recip_word      (gold_recip_word),
    .relax           (relax),
    .extract_voxel   (gold_extract_voxel),
    .extract_column  (gold_extract_column),
    .voxel           (gold_voxel),
    .voxel_late      (gold_voxel_late),
    .interpolated    (interpolated),
    .recip_column    (gold_recip_column),
    .previous_column (gold_previous_column),
    .slot_load       (gold_slot_load),
    .write_word      (gold_write_word)
  );

  sart_voxel_pipe mutant_pipe (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .forward_busy    (mutant_forward_busy),
    .backward_busy   (mutant_backward_busy),
    .clear_start     (mutant_clear_start),
    .image_word      (image_word),
    .recip_word      (mutant_recip_word),
    .relax           (relax),
    .extract_voxel   (mutant_extract_voxel),
    .extract_column  (mutant_extract_column),
    .voxel           (mutant_voxel),
    .voxel_late      (mutant_voxel_late),
    .interpolated    (interpolated),
    .recip_column    (mutant_recip_column),
    .previous_column (mutant_previous_column),
    .slot_load       (mutant_slot_load),
    .write_word      (mutant_write_word)
  );

  // OBSERVED RESULTS
  // The lanes take voxel and voxel_late in every cycle. The image store takes the write word in the
  // cycle after image_write, when its registered write reaches the macros.
  reg writing = 1'b0;

  always @(posedge clk)
    writing <= !reset && gold_image_write;

  always @(*) begin
    if (cycles >= 4'd4) begin
      assert (gold_voxel == mutant_voxel);
      assert (gold_voxel_late == mutant_voxel_late);
      assert (!writing || gold_write_word == mutant_write_word);
    end
  end

endmodule
