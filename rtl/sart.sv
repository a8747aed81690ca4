// Top level of the reconstruction engine: eight tiles beside the spine and the units between them.
module sart
  import sart_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // INGEST
  input  logic         ingest_valid,
  output logic         ingest_ready,
  input  logic [127:0] ingest_data,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // IMAGE OUTPUT
  output logic         image_valid,
  input  logic         image_ready,
  output logic [127:0] image_data,
  output logic         image_last,
  output logic         done,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int SAMPLE_QUEUE_DEPTH = 4;
  localparam int IMAGE_QUEUE_DEPTH  = 16;
  localparam int COLUMNS            = TILES / 2;       // tile t sits in column t % COLUMNS

  // RESETS
  logic                clk_rst_n;
  logic                pclk_rst_n;
  logic                clk_rst_n_in_pclk;
  logic                pclk_rst_n_in_clk;
  logic [TILES-1:0]    tile_rst_n;
  logic                ingest_rst_n;
  logic                decoder_rst_n;
  logic                sequencer_rst_n;
  logic                spine_rst_n;
  logic                residual_rst_n;
  logic                image_rst_n;

  // CONTROL
  logic                cmd_req;
  logic                cmd_start;
  logic [7:0]          cmd_subsets;
  logic [7:0]          cmd_iterations;
  logic [7:0]          cmd_relax;
  logic                cmd_ack;
  logic                cmd_accepted;
  logic                cmd_toggle;
  logic                status_req;
  logic                status_busy;
  logic                status_frame_error;
  logic                status_toggle;
  logic [15:0]         status_cycles;
  logic                status_ack;
  logic                start;
  logic [7:0]          subsets;
  logic [7:0]          iterations;
  logic [7:0]          relax;
  logic                engine_busy;
  logic [15:0]         cycles;

  // STREAM
  logic                beat_valid;
  logic [127:0]        beat_data;
  logic                beat_keep;
  logic [1:0]          beat_kind;
  logic                stream_open;
  logic                stream_single;
  logic                head_valid;
  logic [1:0]          head_kind;
  logic [127:0]        head_data;
  logic                head_pop;
  logic                header_ok;
  logic                frame_error;
  logic                geometry_ready;
  logic                geometry_taken;
  logic                recip_full;
  logic                recip_full_buffer;
  logic                swap;
  logic                sample_valid;
  logic [127:0]        sample_data;

  // ROUND TRIP
  logic                bin_issue;
  logic                samples_waiting;
  logic                column_load;
  logic                pair_load;
  logic [3:0][PSUM_BITS+1:0] west_sum;
  logic [3:0][PSUM_BITS+1:0] east_sum;
  logic                res_valid_west;
  logic                res_valid_east;
  logic [63:0]         res_data_west;
  logic [63:0]         res_data_east;

  // IMAGE
  logic                image_read;
  logic [11:0]         image_index;
  logic                image_credit;

  // TILE PORTS
  logic                cmd_valid;
  logic [1:0]          cmd_op;
  logic                cmd_buffer;
  logic                cfg_valid;
  logic [COLUMNS-1:0][3:0]    cfg_lane;              // the decoder's copy for each tile column
  logic [COLUMNS-1:0][31:0]   cfg_data;
  logic [TILES-1:0]    recip_valid;
  logic [COLUMNS-1:0][8:0]    recip_addr;
  logic [COLUMNS-1:0][127:0]  recip_data;
  logic [TILES-1:0][3:0]      tile_cfg_lane;
  logic [TILES-1:0][31:0]     tile_cfg_data;
  logic [TILES-1:0][8:0]      tile_recip_addr;
  logic [TILES-1:0][127:0]    tile_recip_data;
  logic                res_rd;
  logic [8:0]          res_bin;
  logic [1:0]          res_group;
  logic [TILES-1:0]    res_valid;
  logic [TILES-1:0][63:0]  res_data;
  logic [TILES-1:0][4*PSUM_BITS-1:0] psum;
  logic [TILES-1:0]    img_rd;
  logic [3:0][8:0]     img_addr;
  logic [TILES-1:0]    img_valid;
  logic [TILES-1:0][127:0] img_data;
  logic [TILES-1:0][2:0]   tile_id;

  // RESET SYNCHRONIZERS
  sart_reset_sync u_clk_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (clk_rst_n)
  );

  sart_reset_sync u_pclk_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (pclk_rst_n)
  );

  sart_reset_sync u_clk_reset_in_pclk (
    .clk       (pclk),
    .rst_n_in  (clk_rst_n),
    .test_mode (test_mode),
    .rst_n_out (clk_rst_n_in_pclk)
  );

  sart_reset_sync u_pclk_reset_in_clk (
    .clk       (clk),
    .rst_n_in  (pclk_rst_n),
    .test_mode (test_mode),
    .rst_n_out (pclk_rst_n_in_clk)
  );

  // RESET COPIES
  // The spine is too long for one reset flop to reach every register in a cycle, so each unit and
  // each tile gets a registered copy of its own, placed beside it.
  sart_reset_copy u_ingest_reset    (.clk (clk), .rst_n_in (clk_rst_n), .rst_n_out (ingest_rst_n));
  sart_reset_copy u_decoder_reset   (.clk (clk), .rst_n_in (clk_rst_n), .rst_n_out (decoder_rst_n));
  sart_reset_copy u_sequencer_reset (.clk (clk), .rst_n_in (clk_rst_n), .rst_n_out (sequencer_rst_n));
  sart_reset_copy u_spine_reset     (.clk (clk), .rst_n_in (clk_rst_n), .rst_n_out (spine_rst_n));
  sart_reset_copy u_residual_reset  (.clk (clk), .rst_n_in (clk_rst_n), .rst_n_out (residual_rst_n));
  sart_reset_copy u_image_reset     (.clk (clk), .rst_n_in (clk_rst_n), .rst_n_out (image_rst_n));

  for (genvar t = 0; t < TILES; t++) begin : g_tile_reset
    sart_reset_copy u_copy (.clk (clk), .rst_n_in (clk_rst_n), .rst_n_out (tile_rst_n[t]));
  end

  // APB AND HANDSHAKES
  sart_apb u_apb (
    .pclk               (pclk),
    .presetn            (pclk_rst_n),
    .clk_reset_n        (clk_rst_n_in_pclk),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .cmd_req            (cmd_req),
    .cmd_start          (cmd_start),
    .subsets            (cmd_subsets),
    .iterations         (cmd_iterations),
    .relax              (cmd_relax),
    .cmd_ack            (cmd_ack),
    .cmd_accepted       (cmd_accepted),
    .cmd_toggle         (cmd_toggle),
    .status_req         (status_req),
    .status_busy        (status_busy),
    .status_frame_error (status_frame_error),
    .status_toggle      (status_toggle),
    .status_cycles      (status_cycles),
    .status_ack         (status_ack)
  );

  sart_control_sync u_control_sync (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .pclk_reset_n       (pclk_rst_n_in_clk),
    .cmd_req            (cmd_req),
    .cmd_start          (cmd_start),
    .cmd_subsets        (cmd_subsets),
    .cmd_iterations     (cmd_iterations),
    .cmd_relax          (cmd_relax),
    .cmd_ack            (cmd_ack),
    .cmd_accepted       (cmd_accepted),
    .cmd_toggle         (cmd_toggle),
    .engine_busy        (engine_busy),
    .frame_error        (frame_error),
    .cycles             (cycles),
    .start              (start),
    .subsets            (subsets),
    .iterations         (iterations),
    .relax              (relax),
    .status_req         (status_req),
    .status_busy        (status_busy),
    .status_frame_error (status_frame_error),
    .status_toggle      (status_toggle),
    .status_cycles      (status_cycles),
    .status_ack         (status_ack)
  );

  // INGEST AND DECODER
  sart_ingest u_ingest (
    .clk           (clk),
    .rst_n         (ingest_rst_n),
    .scan_en       (scan_en),
    .ingest_valid  (ingest_valid),
    .ingest_ready  (ingest_ready),
    .ingest_data   (ingest_data),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_keep     (beat_keep),
    .beat_kind     (beat_kind),
    .stream_open   (stream_open),
    .stream_single (stream_single),
    .head_valid    (head_valid),
    .head_kind     (head_kind),
    .head_data     (head_data),
    .head_pop      (head_pop)
  );

  sart_decoder #(
    .SAMPLE_CREDITS (SAMPLE_QUEUE_DEPTH),
    .COLUMNS        (COLUMNS)
  ) u_decoder (
    .clk               (clk),
    .rst_n             (decoder_rst_n),
    .scan_en           (scan_en),
    .start             (start),
    .subsets           (subsets),
    .iterations        (iterations),
    .relax             (relax),
    .header_ok         (header_ok),
    .frame_error       (frame_error),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_keep         (beat_keep),
    .beat_kind         (beat_kind),
    .stream_open       (stream_open),
    .stream_single     (stream_single),
    .head_valid        (head_valid),
    .head_kind         (head_kind),
    .head_data         (head_data),
    .head_pop          (head_pop),
    .geometry_taken    (geometry_taken),
    .geometry_ready    (geometry_ready),
    .swap              (swap),
    .recip_full        (recip_full),
    .recip_full_buffer (recip_full_buffer),
    .sample_pop        (bin_issue),
    .sample_valid      (sample_valid),
    .sample_data       (sample_data),
    .cfg_valid         (cfg_valid),
    .cfg_lane          (cfg_lane),
    .cfg_data          (cfg_data),
    .recip_valid       (recip_valid),
    .recip_addr        (recip_addr),
    .recip_data        (recip_data)
  );

  // SEQUENCER
  sart_sequencer #(
    .IMAGE_CREDITS (IMAGE_QUEUE_DEPTH)
  ) u_sequencer (
    .clk               (clk),
    .rst_n             (sequencer_rst_n),
    .start             (start),
    .subsets           (subsets),
    .iterations        (iterations),
    .header_ok         (header_ok),
    .frame_error       (frame_error),
    .busy              (engine_busy),
    .cycles            (cycles),
    .geometry_ready    (geometry_ready),
    .geometry_taken    (geometry_taken),
    .recip_full        (recip_full),
    .recip_full_buffer (recip_full_buffer),
    .swap              (swap),
    .samples_waiting   (samples_waiting),
    .bin_issue         (bin_issue),
    .image_read        (image_read),
    .image_index       (image_index),
    .image_credit      (image_credit),
    .image_done        (done),
    .cmd_valid         (cmd_valid),
    .cmd_op            (cmd_op),
    .cmd_buffer        (cmd_buffer),
    .res_rd            (res_rd),
    .res_bin           (res_bin),
    .res_group         (res_group)
  );

  // ROUND TRIP
  sart_spine_sum u_spine_sum (
    .clk         (clk),
    .rst_n       (spine_rst_n),
    .scan_en     (scan_en),
    .column_load (column_load),
    .pair_load   (pair_load),
    .psum        (psum),
    .west_sum    (west_sum),
    .east_sum    (east_sum)
  );

  sart_residual #(
    .QUEUE_DEPTH (SAMPLE_QUEUE_DEPTH)
  ) u_residual (
    .clk             (clk),
    .rst_n           (residual_rst_n),
    .scan_en         (scan_en),
    .bin_issue       (bin_issue),
    .samples_waiting (samples_waiting),
    .sample_valid    (sample_valid),
    .sample_data     (sample_data),
    .column_load     (column_load),
    .pair_load       (pair_load),
    .west_sum        (west_sum),
    .east_sum        (east_sum),
    .res_valid_west  (res_valid_west),
    .res_data_west   (res_data_west),
    .res_valid_east  (res_valid_east),
    .res_data_east   (res_data_east)
  );

  // IMAGE OUTPUT
  sart_image_out #(
    .QUEUE_DEPTH (IMAGE_QUEUE_DEPTH)
  ) u_image_out (
    .clk         (clk),
    .rst_n       (image_rst_n),
    .scan_en     (scan_en),
    .read_issue  (image_read),
    .read_index  (image_index),
    .beat_sent   (image_credit),
    .img_rd      (img_rd),
    .img_addr    (img_addr),
    .img_valid   (img_valid),
    .img_data    (img_data),
    .image_valid (image_valid),
    .image_ready (image_ready),
    .image_data  (image_data),
    .image_last  (image_last),
    .done        (done)
  );

  // TILES
  // Columns 0 and 1 take the west copy of the residuals, columns 2 and 3 the east copy
  for (genvar t = 0; t < TILES; t++) begin : g_tile_ports
    assign tile_id[t]   = 3'(t);
    assign res_valid[t] = (t % 4 < 2) ? res_valid_west : res_valid_east;
    assign res_data[t]  = (t % 4 < 2) ? res_data_west : res_data_east;
    assign tile_cfg_lane[t]   = cfg_lane[t % COLUMNS];
    assign tile_cfg_data[t]   = cfg_data[t % COLUMNS];
    assign tile_recip_addr[t] = recip_addr[t % COLUMNS];
    assign tile_recip_data[t] = recip_data[t % COLUMNS];
  end

  sart_tile u_tile [TILES-1:0] (
    .clk         (clk),
    .rst_n       (tile_rst_n),
    .tile_id     (tile_id),
    .cmd_valid   (cmd_valid),
    .cmd_op      (cmd_op),
    .cmd_buffer  (cmd_buffer),
    .cfg_valid   (cfg_valid),
    .cfg_lane    (tile_cfg_lane),
    .cfg_data    (tile_cfg_data),
    .recip_valid (recip_valid),
    .recip_addr  (tile_recip_addr),
    .recip_data  (tile_recip_data),
    .res_rd      (res_rd),
    .res_bin     (res_bin),
    .res_group   (res_group),
    .psum        (psum),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .img_rd      (img_rd),
    .img_addr    ({img_addr, img_addr}),
    .img_valid   (img_valid),
    .img_data    (img_data),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[TILES * TILE_CHAINS - 1:0]),
    .scan_out    (scan_out[TILES * TILE_CHAINS - 1:0])
  );

  // The top's own chains are stitched in the layout flow
  assign scan_out[SCAN_CHAINS-1:TILES * TILE_CHAINS] = '0;

endmodule
