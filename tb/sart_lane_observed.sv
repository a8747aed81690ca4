// Formal harness that holds a mutated view lane against the original where the tile uses its results, with the tile control and a ray-bank model.
module sart_lane_observed #(
  parameter int RESET_CYCLES = 1,                      // shortest reset the environment gives
  parameter int QUIET_CYCLES = 0,                      // cycles without pass control after a reset
  parameter bit VOXEL_PIPE   = 0                       // voxel and voxel_late as the voxel pipeline drives them
) (
  input  wire        clk,
  input  wire        reset,
  input  wire        geometry_write,
  input  wire [15:0] geometry_cos,
  input  wire [15:0] geometry_sin,
  input  wire [23:0] geometry_origin,
  input  wire        command_valid,
  input  wire [1:0]  command_op,
  input  wire [15:0] voxel,
  input  wire [15:0] voxel_late,
  input  wire        residual_read,
  input  wire [8:0]  residual_bin,
  input  wire        residual_write,
  input  wire [6:0]  residual_address,
  input  wire [15:0] residual_value,
  input  wire [6:0]  entry,                            // the bank entry that the proof follows
  input  wire [27:0] fetch                             // word that a read returns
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

  // Interface note, section Clocks and resets: a reset is held for at least 16 cycles. After it the
  // engine is idle until a START and a header arrive, and subset 0 follows the 256-cycle clear
  // (section Timing of a reconstruction), so no pass control reaches a lane for QUIET_CYCLES.
  always @(*) begin
    if (cycles < 4'd4)
      assume (reset);
    if (reset_held != 8'd0 && reset_held < RESET_CYCLES)
      assume (reset);
    if (reset || since_reset < QUIET_CYCLES)
      assume (!(command_valid || residual_read || residual_write));
  end

  // TILE CONTROL
  // Pass control comes from the tile's own sequencing, so the rows, tokens and geometry loads that the
  // lanes see are those of the tile.
  wire forward;
  wire forward_busy;
  wire backward_busy;
  wire load;
  wire token_voxel;
  wire token_begin;
  wire token_first;
  wire token_edge;
  wire token_last_row;
  wire [11:1] stage_voxel;

  sart_tile_control control (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .command_valid   (command_valid),
    .command_op      (command_op),
    .command_buffer  (1'b0),
    .readout         (1'b0),
    .readout_address (9'd0),
    .readout_valid   (),
    .forward         (forward),
    .forward_busy    (forward_busy),
    .backward_busy   (backward_busy),
    .load            (load),
    .token_voxel     (token_voxel),
    .token_begin     (token_begin),
    .token_first     (token_first),
    .token_edge      (token_edge),
    .token_last_row  (token_last_row),
    .clear_start     (),
    .extract_voxel   (),
    .extract_column  (),
    .recip_column    (),
    .previous_column (),
    .slot_load       (),
    .image_request   (),
    .image_write     (),
    .image_clear     (),
    .image_address   (),
    .recip_read      (),
    .recip_address   (),
    .active_buffer   (),
    .stage_voxel     (stage_voxel)
  );

  // VOXEL FEED
  // The voxel pipeline drives voxel to zero outside extract_voxel, which is stage 3 of a forward voxel,
  // and voxel_late is voxel three forward cycles later, which the voxel pipeline proof holds equal in
  // both tiles.
  reg [15:0] voxel_early = 16'd0;
  reg [15:0] voxel_middle = 16'd0;
  reg [15:0] voxel_held = 16'd0;

  always @(posedge clk) begin
    if (reset || forward_busy) begin
      voxel_early  <= voxel;
      voxel_middle <= voxel_early;
      voxel_held   <= voxel_middle;
    end
  end

  always @(*) begin
    if (VOXEL_PIPE && !(forward && stage_voxel[3]))
      assume (voxel == 16'd0);
    if (VOXEL_PIPE && cycles >= 4'd4)
      assume (voxel_late == voxel_held);
  end

  // PHASES
  // Plan, section Subset schedule: every phase has a fixed length that the pass it starts fits in, so a
  // pass command finds the tile idle, and the residual phase lies between the passes.
  reg [1:0] idle_cycles = 2'd0;

  always @(posedge clk) begin
    if (forward_busy || backward_busy)
      idle_cycles <= 2'd0;
    else if (idle_cycles != 2'd3)
      idle_cycles <= idle_cycles + 2'd1;
  end

  always @(*) begin
    if (command_valid && command_op != 2'd0)
      assume (idle_cycles >= 2'd2);
    if (forward_busy || backward_busy)
      assume (!(residual_read || residual_write));
  end

  // LANES
  wire        gold_contains;
  wire        mutant_contains;
  wire [15:0] gold_interpolated;
  wire [15:0] mutant_interpolated;
  wire        gold_ren;
  wire        mutant_ren;
  wire [6:0]  gold_raddr;
  wire [6:0]  mutant_raddr;
  wire        gold_wen;
  wire        mutant_wen;
  wire [6:0]  gold_waddr;
  wire [6:0]  mutant_waddr;
  wire [63:0] gold_wdata;
  wire [63:0] mutant_wdata;
  wire [63:0] gold_wmask;
  wire [63:0] mutant_wmask;
  wire [5:0]  gold_flags;
  wire [5:0]  mutant_flags;
  reg  [27:0] bank_word = 28'd0;

  sart_lane gold (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (1'b0),
    .geometry_write   (geometry_write),
    .geometry_cos     (geometry_cos),
    .geometry_sin     (geometry_sin),
    .geometry_origin  (geometry_origin),
    .load             (load),
    .forward          (forward),
    .forward_busy     (forward_busy),
    .backward_busy    (backward_busy),
    .token_voxel      (token_voxel),
    .token_begin      (token_begin),
    .token_first      (token_first),
    .token_edge       (token_edge),
    .token_last_row   (token_last_row),
    .voxel            (voxel),
    .voxel_late       (voxel_late),
    .residual_read    (residual_read),
    .residual_bin     (residual_bin),
    .residual_write   (residual_write),
    .residual_address (residual_address),
    .residual_value   (residual_value),
    .contains         (gold_contains),
    .stored           (),
    .interpolated     (gold_interpolated),
    .bank_rclk        (),
    .bank_wclk        (),
    .bank_ren         (gold_ren),
    .bank_raddr       (gold_raddr),
    .bank_rdata       ({40'd0, bank_word}),
    .bank_wen         (gold_wen),
    .bank_waddr       (gold_waddr),
    .bank_wdata       (gold_wdata),
    .bank_wmask       (gold_wmask),
    .begin_x3         (gold_flags[0]),
    .first_x3         (gold_flags[1]),
    .up_x3            (gold_flags[2]),
    .down_x3          (gold_flags[3]),
    .inside_x4        (gold_flags[4]),
    .flush_x4         (gold_flags[5])
  );

  sart_lane_mutant mutant (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (1'b0),
    .geometry_write   (geometry_write),
    .geometry_cos     (geometry_cos),
    .geometry_sin     (geometry_sin),
    .geometry_origin  (geometry_origin),
    .load             (load),
    .forward          (forward),
    .forward_busy     (forward_busy),
    .backward_busy    (backward_busy),
    .token_voxel      (token_voxel),
    .token_begin      (token_begin),
    .token_first      (token_first),
    .token_edge       (token_edge),
    .token_last_row   (token_last_row),
    .voxel            (voxel),
    .voxel_late       (voxel_late),
    .residual_read    (residual_read),
    .residual_bin     (residual_bin),
    .residual_write   (residual_write),
    .residual_address (residual_address),
    .residual_value   (residual_value),
    .contains         (mutant_contains),
    .stored           (),
    .interpolated     (mutant_interpolated),
    .bank_rclk        (),
    .bank_wclk        (),
    .bank_ren         (mutant_ren),
    .bank_raddr       (mutant_raddr),
    .bank_rdata       ({40'd0, bank_word}),
    .bank_wen         (mutant_wen),
    .bank_waddr       (mutant_waddr),
    .bank_wdata       (mutant_wdata),
    .bank_wmask       (mutant_wmask),
    .begin_x3         (mutant_flags[0]),
    .first_x3         (mutant_flags[1]),
    .up_x3            (mutant_flags[2]),
    .down_x3          (mutant_flags[3]),
    .inside_x4        (mutant_flags[4]),
    .flush_x4         (mutant_flags[5])
  );

  // RAY BANKS
  // Both lanes take one free word from their banks, so that their data paths stay alike, and the
  // model marks the word as apart when the two banks could have returned different words: after a
  // read by one lane only, reads of two addresses, or a read of the followed entry while the banks
  // differ there. A lane must not take an apart word into its window or onto stored, and a flush that
  // adds one makes a write that counts as differing. The proof follows one entry of each bank, chosen
  // freely and then held, so it covers every entry. Only the low 28 bits are modelled, because the
  // lane writes no others.
  reg [6:0] entry_held = 7'd0;
  reg       apart = 1'b0;
  reg       differs = 1'b0;
  reg       written = 1'b0;                            // by the original since its last load
  reg       gold_spoilt = 1'b0;
  reg       mutant_spoilt = 1'b0;

  wire same_read   = gold_ren && mutant_ren && gold_raddr == mutant_raddr
                     && !(differs && gold_raddr == entry);
  wire gold_hit    = gold_wen && gold_waddr == entry;
  wire mutant_hit  = mutant_wen && mutant_waddr == entry;
  wire same_write  = gold_hit && mutant_hit && !gold_spoilt && !mutant_spoilt
                     && &gold_wmask[27:0] && &mutant_wmask[27:0] && gold_wdata[27:0] == mutant_wdata[27:0];

  // WORDS THAT A LANE TAKES
  // A flush adds the word inside the interval when the write registers load, which a reset also does.
  wire gold_adds   = gold_flags[4] && (gold_flags[5] || reset) && !residual_write;
  wire mutant_adds = mutant_flags[4] && (mutant_flags[5] || reset) && !residual_write;

  always @(posedge clk) begin
    entry_held <= entry;

    if (gold_ren || mutant_ren) begin
      bank_word <= fetch;
      apart     <= !same_read;
    end

    gold_spoilt   <= apart && gold_adds;
    mutant_spoilt <= apart && mutant_adds;

    if (gold_hit || mutant_hit)
      differs <= !same_write;

    if (reset || load)
      written <= 1'b0;
    else if (gold_hit)
      written <= 1'b1;
  end

  always @(*) begin
    if (cycles != 4'd0)
      assume (entry == entry_held);
  end

  // Plan, section Subset schedule, residual phase: the backward pass reads only bins that the forward
  // pass wrote, so no stale entry is ever read. A read that the original uses is a backward read, a
  // flush inside the interval or a residual read, which the lane shows on contains in the read cycle.
  wire gold_uses = gold_ren && (gold_contains || !(forward || residual_read));

  always @(*) begin
    if (gold_uses && gold_raddr == entry)
      assume (written);
  end

  // OBSERVED RESULTS
  // The tile takes a stored word one cycle after a residual read of a bin that the lane holds. Both
  // lanes show the same stored word, so the check on it is that the word is not apart.
  reg taken = 1'b0;

  always @(posedge clk)
    taken <= !reset && residual_read && gold_contains;

  // BACKWARD WINDOW
  // The window takes the word under the four stage flags whenever its gate is open, and a reset opens
  // it too, with the flags of the cycle before. Each lane's r[b] and r[b+1] registers are followed
  // here by whether they hold an apart word. An apart word is allowed in the window until a backward
  // move uses it: every backward row opens with begin, which replaces r[b], then first, which replaces
  // r[b+1], and only then does a voxel use the pair. So a word that a reset loads, or the r[b+1] left
  // by the row before, is replaced before the tile adds any interpolated result.
  reg  gold_lower_apart = 1'b0;
  reg  gold_upper_apart = 1'b0;
  reg  mutant_lower_apart = 1'b0;
  reg  mutant_upper_apart = 1'b0;
  wire gold_lower_next;
  wire gold_upper_next;
  wire mutant_lower_next;
  wire mutant_upper_next;

  assign gold_lower_next = (gold_flags[0] || gold_flags[3]) ? apart
                           : gold_flags[2] ? gold_upper_apart : gold_lower_apart;
  assign gold_upper_next = (gold_flags[1] || gold_flags[2]) ? apart
                           : gold_flags[3] ? gold_lower_apart : gold_upper_apart;
  assign mutant_lower_next = (mutant_flags[0] || mutant_flags[3]) ? apart
                             : mutant_flags[2] ? mutant_upper_apart : mutant_lower_apart;
  assign mutant_upper_next = (mutant_flags[1] || mutant_flags[2]) ? apart
                             : mutant_flags[3] ? mutant_lower_apart : mutant_upper_apart;

  always @(posedge clk) begin
    if (reset || backward_busy) begin
      gold_lower_apart   <= gold_lower_next;
      gold_upper_apart   <= gold_upper_next;
      mutant_lower_apart <= mutant_lower_next;
      mutant_upper_apart <= mutant_upper_next;
    end
  end

  // A move in the backward pass is where the lane forms r[b+1] - r[b] for a voxel
  wire gold_moves   = !reset && backward_busy && |gold_flags[3:1];
  wire mutant_moves = !reset && backward_busy && |mutant_flags[3:1];
  wire gold_opens   = !reset && backward_busy && gold_flags[0];
  wire mutant_opens = !reset && backward_busy && mutant_flags[0];

  always @(*) begin
    if (cycles >= 4'd4) begin
      assert (gold_contains == mutant_contains);
      assert (gold_interpolated == mutant_interpolated);
      assert (!(apart && taken));
      assert (!(gold_moves && (gold_lower_next || gold_upper_next)));
      assert (!(mutant_moves && (mutant_lower_next || mutant_upper_next)));
      assert (!(gold_opens && gold_lower_next));
      assert (!(mutant_opens && mutant_lower_next));
      assert (!(written && differs));
    end
  end

endmodule
