// Formal harness that holds a mutated tile control or reciprocal store against the original where the tile uses their results.
module sart_tile_observed #(
  parameter int RESET_CYCLES = 1,                      // shortest reset the environment gives
  parameter int QUIET_CYCLES = 0,                      // cycles without pass control after a reset
  parameter bit BUSY_USED    = 1                       // compare forward_busy and backward_busy
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         command_valid,
  input  wire [1:0]   command_op,
  input  wire         command_buffer,
  input  wire         readout,
  input  wire [8:0]   readout_address,
  input  wire         recip_write,
  input  wire [8:0]   recip_write_address,
  input  wire [127:0] recip_write_data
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
  wire [5:0]  gold_tokens;
  wire [5:0]  mutant_tokens;
  wire        gold_readout_valid;
  wire        mutant_readout_valid;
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
  wire [11:0] gold_image;
  wire [11:0] mutant_image;
  wire        gold_recip_read;
  wire        mutant_recip_read;
  wire [7:0]  gold_recip_address;
  wire [7:0]  mutant_recip_address;
  wire        gold_active;
  wire        mutant_active;
  wire [11:1] stage_voxel;

  sart_tile_control gold_control (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .command_valid   (command_valid),
    .command_op      (command_op),
    .command_buffer  (command_buffer),
    .readout         (readout),
    .readout_address (readout_address),
    .readout_valid   (gold_readout_valid),
    .forward         (gold_forward),
    .forward_busy    (gold_forward_busy),
    .backward_busy   (gold_backward_busy),
    .load            (gold_tokens[0]),
    .token_voxel     (gold_tokens[1]),
    .token_begin     (gold_tokens[2]),
    .token_first     (gold_tokens[3]),
    .token_edge      (gold_tokens[4]),
    .token_last_row  (gold_tokens[5]),
    .clear_start     (gold_clear_start),
    .extract_voxel   (gold_extract_voxel),
    .extract_column  (gold_extract_column),
    .recip_column    (gold_recip_column),
    .previous_column (gold_previous_column),
    .slot_load       (gold_slot_load),
    .image_request   (gold_image[11]),
    .image_write     (gold_image[10]),
    .image_clear     (gold_image[9]),
    .image_address   (gold_image[8:0]),
    .recip_read      (gold_recip_read),
    .recip_address   (gold_recip_address),
    .active_buffer   (gold_active),
    .stage_voxel     (stage_voxel)
  );

  sart_tile_control_mutant mutant_control (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .command_valid   (command_valid),
    .command_op      (command_op),
    .command_buffer  (command_buffer),
    .readout         (readout),
    .readout_address (readout_address),
    .readout_valid   (mutant_readout_valid),
    .forward         (mutant_forward),
    .forward_busy    (mutant_forward_busy),
    .backward_busy   (mutant_backward_busy),
    .load            (mutant_tokens[0]),
    .token_voxel     (mutant_tokens[1]),
    .token_begin     (mutant_tokens[2]),
    .token_first     (mutant_tokens[3]),
    .token_edge      (mutant_tokens[4]),
    .token_last_row  (mutant_tokens[5]),
    .clear_start     (mutant_clear_start),
    .extract_voxel   (mutant_extract_voxel),
    .extract_column  (mutant_extract_column),
    .recip_column    (mutant_recip_column),
    .previous_column (mutant_previous_column),
    .slot_load       (mutant_slot_load),
    .image_request   (mutant_image[11]),
    .image_write     (mutant_image[10]),
    .image_clear     (mutant_image[9]),
    .image_address   (mutant_image[8:0]),
    .recip_read      (mutant_recip_read),
    .recip_address   (mutant_recip_address),
    .active_buffer   (mutant_active)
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

  // RECIPROCAL STORES
  // Macro order is buffer 0 low, buffer 0 high, buffer 1 low, buffer 1 high.
  wire [3:0] gold_enable;
  wire [3:0] mutant_enable;
  wire [3:0] gold_write;
  wire [3:0] mutant_write;
  wire [7:0] gold_address [4];
  wire [7:0] mutant_address [4];

  sart_recip_store gold_recip (
    .clk               (clk),
    .reset             (reset),
    .write             (recip_write),
    .write_address     (recip_write_address),
    .write_data        (recip_write_data),
    .read              (gold_recip_read),
    .read_address      (gold_recip_address),
    .active            (gold_active),
    .read_data         (),
    .buffer0_low_ce    (gold_enable[0]),
    .buffer0_low_we    (gold_write[0]),
    .buffer0_low_addr  (gold_address[0]),
    .buffer0_low_rd    (64'd0),
    .buffer0_high_ce   (gold_enable[1]),
    .buffer0_high_we   (gold_write[1]),
    .buffer0_high_addr (gold_address[1]),
    .buffer0_high_rd   (64'd0),
    .buffer1_low_ce    (gold_enable[2]),
    .buffer1_low_we    (gold_write[2]),
    .buffer1_low_addr  (gold_address[2]),
    .buffer1_low_rd    (64'd0),
    .buffer1_high_ce   (gold_enable[3]),
    .buffer1_high_we   (gold_write[3]),
    .buffer1_high_addr (gold_address[3]),
    .buffer1_high_rd   (64'd0)
  );

  sart_recip_store_mutant mutant_recip (
    .clk               (clk),
    .reset             (reset),
    .write             (recip_write),
    .write_address     (recip_write_address),
    .write_data        (recip_write_data),
    .read              (mutant_recip_read),
    .read_address      (mutant_recip_address),
    .active            (mutant_active),
    .read_data         (),
    .buffer0_low_ce    (mutant_enable[0]),
    .buffer0_low_we    (mutant_write[0]),
    .buffer0_low_addr  (mutant_address[0]),
    .buffer0_low_rd    (64'd0),
    .buffer0_high_ce   (mutant_enable[1]),
    .buffer0_high_we   (mutant_write[1]),
    .buffer0_high_addr (mutant_address[1]),
    .buffer0_high_rd   (64'd0),
    .buffer1_low_ce    (mutant_enable[2]),
    .buffer1_low_we    (mutant_write[2]),
    .buffer1_low_addr  (mutant_address[2]),
    .buffer1_low_rd    (64'd0),
    .buffer1_high_ce   (mutant_enable[3]),
    .buffer1_high_we   (mutant_write[3]),
    .buffer1_high_addr (mutant_address[3]),
    .buffer1_high_rd   (64'd0)
  );

  // Interface note, section Requests that meet: a buffer is written only while free, so the buffer in
  // use is never written. At the tile, no write reaches the active buffer from its first read in a
  // backward pass until the pass has drained.
  reg reading = 1'b0;

  always @(posedge clk) begin
    if (reset || !(gold_forward_busy || gold_backward_busy))
      reading <= 1'b0;
    else if (gold_recip_read)
      reading <= 1'b1;
  end

  always @(*) begin
    if (reading && recip_write)
      assume (recip_write_address[8] != gold_active);
  end

  // MACRO OUTPUTS
  // The data is not modelled. The harness tracks for each macro whether the two copies' outputs hold
  // the same word. Writes come from the pins and are asserted equal below, so the two memories agree
  // and every write is an access of both copies. An output still equals the word at its address when
  // its last access was a read, because a write to that address would have been an access. The outputs
  // then agree after both copies accessed one address, or after one read the address whose current
  // word the other holds.
  wire [3:0] same;

  for (genvar m = 0; m < 4; m++) begin : g_macro
    reg       pair_same = 1'b0;
    reg       gold_current = 1'b0;                     // output equals the word now at its address
    reg       mutant_current = 1'b0;
    reg [7:0] gold_held = 8'd0;
    reg [7:0] mutant_held = 8'd0;

    always @(posedge clk) begin
      if (gold_enable[m]) begin
        gold_held    <= gold_address[m];
        gold_current <= !gold_write[m];
      end

      if (mutant_enable[m]) begin
        mutant_held    <= mutant_address[m];
        mutant_current <= !mutant_write[m];
      end

      if (gold_enable[m] && mutant_enable[m])
        pair_same <= gold_address[m] == mutant_address[m];
      else if (gold_enable[m])
        pair_same <= mutant_current && mutant_held == gold_address[m];
      else if (mutant_enable[m])
        pair_same <= gold_current && gold_held == mutant_address[m];
    end

    assign same[m] = pair_same;
  end

  // OBSERVED RESULTS
  // The voxel pipeline takes its reciprocal at stage 6 of a backward voxel, the previous voxel at stage
  // 10 and the forward voxel at stage 3 under extract_voxel. The column of each is used only then.
  // Every other control output is used in every cycle: the tokens and loads by the lanes, the slot
  // loads and image requests by the image store, readout_valid at a tile pin. forward_busy and
  // backward_busy only open clock gates, and BUSY_USED clear leaves them to the lane and voxel
  // pipeline proofs.
  wire recip_taken    = !gold_forward && stage_voxel[6];
  wire previous_taken = !gold_forward && stage_voxel[10];
  wire word_same      = gold_active ? &same[3:2] : &same[1:0];

  always @(*) begin
    if (cycles >= 4'd4) begin
      assert (gold_forward == mutant_forward);
      assert (gold_tokens == mutant_tokens);
      assert (gold_readout_valid == mutant_readout_valid);
      assert (gold_clear_start == mutant_clear_start);
      assert (gold_extract_voxel == mutant_extract_voxel);
      assert (gold_slot_load == mutant_slot_load);
      assert (gold_image == mutant_image);
      assert (!gold_extract_voxel || gold_extract_column == mutant_extract_column);
      assert (!recip_taken || gold_recip_column == mutant_recip_column);
      assert (!previous_taken || gold_previous_column == mutant_previous_column);
      assert (!recip_taken || (gold_active == mutant_active && word_same));
      assert (!BUSY_USED || gold_forward_busy == mutant_forward_busy);
      assert (!BUSY_USED || gold_backward_busy == mutant_backward_busy);
      for (int m = 0; m < 4; m++)
        assert ((gold_enable[m] && gold_write[m]) == (mutant_enable[m] && mutant_write[m])
                && (!gold_write[m] || !gold_enable[m] || gold_address[m] == mutant_address[m]));
    end
  end

endmodule
