// Partition of the reconstruction engine, owning one 64 x 64-voxel tile of the slice.
module sart_tile
  import sart_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   tile_id,

  input  logic         cmd_valid,
  input  logic [1:0]   cmd_op,
  input  logic         cmd_buffer,
  input  logic         cfg_valid,
  input  logic [3:0]   cfg_lane,
  input  logic [31:0]  cfg_data,

  input  logic         recip_valid,
  input  logic [8:0]   recip_addr,
  input  logic [127:0] recip_data,

  input  logic         res_rd,
  input  logic [8:0]   res_bin,
  input  logic [1:0]   res_group,
  output logic [4*PSUM_BITS-1:0] psum,
  input  logic         res_valid,
  input  logic [63:0]  res_data,

  input  logic         img_rd,
  input  logic [8:0]   img_addr,
  output logic         img_valid,
  output logic [127:0] img_data,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // INPUT REGISTERS
  logic         reset;
  logic [2:0]   tile_index;
  logic         command_valid;
  logic [1:0]   command_op;
  logic         command_buffer;
  logic         config_valid;
  logic [3:0]   config_lane;
  logic [31:0]  config_data;
  logic         recip_write;
  logic [8:0]   recip_write_address;
  logic [127:0] recip_write_data;
  logic         residual_read;
  logic [8:0]   residual_bin;
  logic [1:0]   residual_group;
  logic         readout;
  logic [8:0]   readout_address;

  always_ff @(posedge clk) begin
    reset      <= !rst_n;
    tile_index <= tile_id;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      command_valid <= 1'b0;
      config_valid  <= 1'b0;
      recip_write   <= 1'b0;
      residual_read <= 1'b0;
      readout       <= 1'b0;
    end else begin
      command_valid <= cmd_valid;
      config_valid  <= cfg_valid;
      recip_write   <= recip_valid;
      residual_read <= res_rd;
      readout       <= img_rd;
    end
  end

  always_ff @(posedge clk) begin
    command_op      <= cmd_op;
    command_buffer  <= cmd_buffer;
    residual_bin    <= res_bin;
    residual_group  <= res_group;
    readout_address <= img_addr;
  end

  // The wide input registers load every cycle and are read only under their registered strobe. A
  // clock gate enabled from a pin would be clocked ahead of the registers by its own branch and lose
  // that much of the port budget.
  always_ff @(posedge clk) begin
    config_lane         <= cfg_lane;
    config_data         <= cfg_data;
    recip_write_address <= recip_addr;
    recip_write_data    <= recip_data;
  end

  // CONTROL
  logic       forward;
  logic       forward_busy;
  logic       backward_busy;
  logic       load;
  logic       token_voxel;
  logic       token_begin;
  logic       token_first;
  logic       token_edge;
  logic       token_last_row;
  logic       clear_start;
  logic       extract_voxel;
  logic [2:0] extract_column;
  logic [3:0] recip_column;
  logic [2:0] previous_column;
  logic [7:0] slot_load;
  logic       image_request;
  logic       image_write;
  logic       image_clear;
  logic [8:0] image_address;
  logic       recip_read;
  logic [7:0] recip_address;
  logic       active_buffer;

  sart_tile_control u_control (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .command_valid   (command_valid),
    .command_op      (command_op),
    .command_buffer  (command_buffer),
    .readout         (readout),
    .readout_address (readout_address),
    .readout_valid   (img_valid),
    .forward         (forward),
    .forward_busy    (forward_busy),
    .backward_busy   (backward_busy),
    .load            (load),
    .token_voxel     (token_voxel),
    .token_begin     (token_begin),
    .token_first     (token_first),
    .token_edge      (token_edge),
    .token_last_row  (token_last_row),
    .clear_start     (clear_start),
    .extract_voxel   (extract_voxel),
    .extract_column  (extract_column),
    .recip_column    (recip_column),
    .previous_column (previous_column),
    .slot_load       (slot_load),
    .image_request   (image_request),
    .image_write     (image_write),
    .image_clear     (image_clear),
    .image_address   (image_address),
    .recip_read      (recip_read),
    .recip_address   (recip_address),
    .active_buffer   (active_buffer)
  );

  // GEOMETRY
  logic [LANES-1:0]         geometry_write;
  logic [15:0]              geometry_cos;
  logic [15:0]              geometry_sin;
  logic [POSITION_BITS-1:0] geometry_origin;
  logic [7:0]               relax;

  sart_tile_geometry u_geometry (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .tile_id         (tile_index),
    .valid           (config_valid),
    .lane            (config_lane),
    .data            (config_data),
    .geometry_write  (geometry_write),
    .geometry_cos    (geometry_cos),
    .geometry_sin    (geometry_sin),
    .geometry_origin (geometry_origin),
    .relax           (relax)
  );

  // LANES
  logic [VOXEL_BITS-1:0]    voxel;
  logic [VOXEL_BITS-1:0]    voxel_late;
  logic [LANES-1:0]         lane_read;
  logic [LANES-1:0]         lane_write;
  logic [LANES-1:0]         lane_contains;
  logic [PSUM_BITS-1:0]     lane_stored [LANES];
  logic [6:0]               residual_address;
  logic [RESIDUAL_BITS-1:0] residual_value [LANES];
  logic [RESIDUAL_BITS-1:0] interpolated [LANES];

  for (genvar l = 0; l < LANES; l++) begin : u_lane
    sart_lane u_unit (
      .clk              (clk),
      .reset            (reset),
      .scan_en          (scan_en),
      .geometry_write   (geometry_write[l]),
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
      .residual_read    (lane_read[l]),
      .residual_bin     (residual_bin),
      .residual_write   (lane_write[l]),
      .residual_address (residual_address),
      .residual_value   (residual_value[l]),
      .contains         (lane_contains[l]),
      .stored           (lane_stored[l]),
      .interpolated     (interpolated[l])
    );
  end

  // RESIDUAL PHASE
  sart_tile_residual u_residual (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .read          (residual_read),
    .bin           (residual_bin[6:0]),
    .group         (residual_group),
    .lane_contains (lane_contains),
    .lane_stored   (lane_stored),
    .lane_read     (lane_read),
    .psum          (psum),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .lane_write    (lane_write),
    .write_address (residual_address),
    .write_value   (residual_value)
  );

  // IMAGE
  logic [127:0] write_word;
  logic [127:0] recip_word;

  sart_image_store u_image (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .request    (image_request),
    .write      (image_write),
    .clear      (image_clear),
    .address    (image_address),
    .write_data (write_word),
    .read_data  (img_data)
  );

  sart_recip_store u_recip (
    .clk           (clk),
    .reset         (reset),
    .write         (recip_write),
    .write_address (recip_write_address),
    .write_data    (recip_write_data),
    .read          (recip_read),
    .read_address  (recip_address),
    .active        (active_buffer),
    .read_data     (recip_word)
  );

  sart_voxel_pipe u_voxel (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .forward_busy    (forward_busy),
    .backward_busy   (backward_busy),
    .clear_start     (clear_start),
    .image_word      (img_data),
    .recip_word      (recip_word),
    .relax           (relax),
    .extract_voxel   (extract_voxel),
    .extract_column  (extract_column),
    .voxel           (voxel),
    .voxel_late      (voxel_late),
    .interpolated    (interpolated),
    .recip_column    (recip_column),
    .previous_column (previous_column),
    .slot_load       (slot_load),
    .write_word      (write_word)
  );

endmodule
