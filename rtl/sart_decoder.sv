// Stream decoder that frames the ingest stream and hands its parts to the tiles and the sample queue.
module sart_decoder
  import sart_pkg::*;
#(
  parameter int SAMPLE_CREDITS = 4,                    // entries of the sample queue
  parameter int COLUMNS        = 4                     // tile columns, each with its own repeaters
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // RUN CONTROL
  input  logic         start,
  input  logic [7:0]   subsets,
  input  logic [7:0]   iterations,
  input  logic [7:0]   relax,
  output logic         header_ok,
  output logic         frame_error,

  // INGEST PORT
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  output logic         beat_keep,
  output logic [1:0]   beat_kind,
  output logic         stream_open,
  output logic         stream_single,
  input  logic         head_valid,
  input  logic [1:0]   head_kind,
  input  logic [127:0] head_data,
  output logic         head_pop,

  // SEQUENCER
  input  logic         geometry_taken,
  output logic         geometry_ready,
  input  logic         swap,
  output logic         recip_full,
  output logic         recip_full_buffer,
  input  logic         sample_pop,

  // SAMPLE QUEUE
  output logic         sample_valid,
  output logic [127:0] sample_data,

  // TILES
  output logic                           cfg_valid,
  output logic [COLUMNS-1:0][3:0]        cfg_lane,    // one repeater copy for each tile column
  output logic [COLUMNS-1:0][31:0]       cfg_data,
  output logic [7:0]                     recip_valid,
  output logic [COLUMNS-1:0][8:0]        recip_addr,
  output logic [COLUMNS-1:0][127:0]      recip_data
);

  localparam logic [1:0] KIND_GEOMETRY = 2'd0;
  localparam logic [1:0] KIND_RECIPS   = 2'd1;
  localparam logic [1:0] KIND_SAMPLES  = 2'd2;

  localparam logic [1:0] BUFFER_FREE   = 2'd0;
  localparam logic [1:0] BUFFER_FULL   = 2'd1;
  localparam logic [1:0] BUFFER_IN_USE = 2'd2;

  localparam int CREDIT_BITS = $clog2(SAMPLE_CREDITS + 1);

  typedef enum logic [2:0] {
    STREAM_IDLE,
    STREAM_HUNT,
    STREAM_GEOMETRY,
    STREAM_RECIPS,
    STREAM_SAMPLES
  } stream_t;

  stream_t     stream;
  stream_t     stream_next;
  logic [10:0] part_beat;
  logic        part_end;
  logic [7:0]  subsets_left;
  logic [7:0]  iterations_left;
  logic        last_subset;
  logic        header_seen;
  logic        counts_match;
  logic        final_beat;

  logic [3:0]  geometry_lane;
  logic        geometry_last_lane;
  logic        geometry_full;
  logic        geometry_send;
  logic        geometry_pop;
  logic [31:0] geometry_word;

  logic [10:0] recip_beat;
  logic        recip_last_beat;
  logic [1:0]  buffer_state [2];
  logic        buffer_free;
  logic        fill_buffer;
  logic        recip_buffer;
  logic        recip_send;
  logic [2:0]  recip_tile;

  logic [CREDIT_BITS-1:0] credits;
  logic        sample_send;

  logic        cfg_valid_q;
  logic [3:0]  cfg_lane_q;
  logic [31:0] cfg_data_q;
  logic [7:0]  recip_valid_q;
  logic [8:0]  recip_addr_q;
  logic [127:0] beat_data_q;
  logic        sample_valid_q;
  logic        cfg_valid_r;
  logic [7:0]  recip_valid_r;

  logic        cfg_load;
  logic        beat_load;
  logic        cfg_clk;
  logic        beat_clk;
  logic [COLUMNS-1:0] cfg_repeat_clk;
  logic [COLUMNS-1:0] recip_repeat_clk;

  // HEADER CHECK
  assign header_seen  = beat_valid & (stream == STREAM_HUNT) & (beat_data[31:0] == HEADER_TAG);
  assign counts_match = (beat_data[39:32] == subsets) & (beat_data[47:40] == iterations);
  assign header_ok    = header_seen & counts_match;
  assign frame_error  = header_seen & !counts_match;

  // STREAM TRACKER
  assign last_subset = (subsets_left == 8'd1) & (iterations_left == 8'd1);

  always_comb begin
    case (stream)
      STREAM_GEOMETRY: part_end = part_beat == 11'(GEOMETRY_BEATS - 1);
      STREAM_RECIPS:   part_end = part_beat == 11'(RECIP_BEATS - 1);
      default:         part_end = part_beat == 11'(SAMPLE_BEATS - 1);
    endcase
  end

  always_comb begin
    stream_next = stream;
    if (start) begin
      stream_next = STREAM_HUNT;
    end else if (beat_valid) begin
      case (stream)
        STREAM_HUNT: begin
          if (header_ok) begin
            stream_next = STREAM_GEOMETRY;
          end else if (frame_error) begin
            stream_next = STREAM_IDLE;
          end
        end
        STREAM_GEOMETRY: begin
          if (part_end) begin
            stream_next = STREAM_RECIPS;
          end
        end
        STREAM_RECIPS: begin
          if (part_end) begin
            stream_next = STREAM_SAMPLES;
          end
        end
        STREAM_SAMPLES: begin
          if (part_end & last_subset) begin
            stream_next = STREAM_IDLE;
          end else if (part_end) begin
            stream_next = STREAM_GEOMETRY;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream          <= STREAM_IDLE;
      part_beat       <= 11'd0;
      subsets_left    <= 8'd0;
      iterations_left <= 8'd0;
    end else begin
      stream <= stream_next;

      if (header_ok) begin
        part_beat       <= 11'd0;
        subsets_left    <= subsets;
        iterations_left <= iterations;
      end else if (beat_valid & beat_keep) begin
        part_beat <= part_end ? 11'd0 : part_beat + 11'd1;
        if (part_end & (stream == STREAM_SAMPLES)) begin
          if (subsets_left == 8'd1) begin
            subsets_left    <= subsets;
            iterations_left <= iterations_left - 8'd1;
          end else begin
            subsets_left <= subsets_left - 8'd1;
          end
        end
      end
    end
  end

  assign beat_keep = (stream == STREAM_GEOMETRY) | (stream == STREAM_RECIPS) | (stream == STREAM_SAMPLES);

  always_comb begin
    case (stream)
      STREAM_GEOMETRY: beat_kind = KIND_GEOMETRY;
      STREAM_RECIPS:   beat_kind = KIND_RECIPS;
      default:         beat_kind = KIND_SAMPLES;
    endcase
  end

  // PORT READY RULE
  // Only one beat at a time is let in while hunting for the tag and for the last
  // beat of the stream, so that nothing behind the header or the stream is taken.
  assign final_beat    = last_subset & (stream == STREAM_SAMPLES)
                       & (beat_valid ? (part_beat == 11'(SAMPLE_BEATS - 2)) : (part_beat == 11'(SAMPLE_BEATS - 1)));
  assign stream_open   = start
                       | ((stream != STREAM_IDLE) & !frame_error
                          & !(beat_valid & (stream == STREAM_SAMPLES) & part_end & last_subset));
  assign stream_single = (stream == STREAM_HUNT) | final_beat;

  // GEOMETRY
  assign geometry_last_lane = geometry_lane == 4'(LANES - 1);
  assign geometry_send      = head_valid & (head_kind == KIND_GEOMETRY) & !geometry_full;
  assign geometry_pop       = geometry_send & ((geometry_lane[1:0] == 2'd3) | geometry_last_lane);
  assign geometry_word      = head_data[32 * geometry_lane[1:0] +: 32];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      geometry_lane <= 4'd0;
      geometry_full <= 1'b0;
    end else begin
      if (start) begin
        geometry_lane <= 4'd0;
      end else if (geometry_send) begin
        geometry_lane <= geometry_last_lane ? 4'd0 : geometry_lane + 4'd1;
      end

      if (start | geometry_taken) begin
        geometry_full <= 1'b0;
      end else if (geometry_send & geometry_last_lane) begin
        geometry_full <= 1'b1;
      end
    end
  end

  // Ready waits until the last lane has left the decoder register, so the shadow
  // registers are written before the forward command reaches the tiles.
  assign geometry_ready = geometry_full & !cfg_valid_q;

  // RECIPROCAL BUFFERS
  assign buffer_free     = (buffer_state[0] == BUFFER_FREE) | (buffer_state[1] == BUFFER_FREE);
  assign recip_buffer    = (recip_beat == 11'd0) ? (buffer_state[0] != BUFFER_FREE) : fill_buffer;
  assign recip_last_beat = recip_beat == 11'(RECIP_BEATS - 1);
  assign recip_send      = head_valid & (head_kind == KIND_RECIPS) & ((recip_beat != 11'd0) | buffer_free);
  assign recip_tile      = {recip_beat[10], recip_beat[3:2]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recip_beat  <= 11'd0;
      fill_buffer <= 1'b0;
    end else if (start) begin
      recip_beat <= 11'd0;
    end else if (recip_send) begin
      recip_beat  <= recip_beat + 11'd1;
      fill_buffer <= recip_buffer;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    always_ff @(posedge clk) begin
      if (!rst_n | start) begin
        buffer_state[b] <= BUFFER_FREE;
      end else if (recip_send & recip_last_beat & (recip_buffer == 1'(b))) begin
        buffer_state[b] <= BUFFER_FULL;
      end else if (swap & (buffer_state[b] == BUFFER_FULL)) begin
        buffer_state[b] <= BUFFER_IN_USE;
      end else if (swap & (buffer_state[b] == BUFFER_IN_USE)) begin
        buffer_state[b] <= BUFFER_FREE;
      end
    end
  end

  assign recip_full        = (buffer_state[0] == BUFFER_FULL) | (buffer_state[1] == BUFFER_FULL);
  assign recip_full_buffer = buffer_state[0] != BUFFER_FULL;

  // SAMPLE CREDITS
  assign sample_send = head_valid & (head_kind == KIND_SAMPLES) & ((credits != '0) | sample_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(SAMPLE_CREDITS);
    end else begin
      credits <= credits - CREDIT_BITS'(sample_send) + CREDIT_BITS'(sample_pop);
    end
  end

  assign head_pop = geometry_pop | recip_send | sample_send;

  // DECODER REGISTERS
  assign cfg_load  = start | geometry_send;
  assign beat_load = recip_send | sample_send;

  sart_clock_gate u_cfg_gate (
    .clk       (clk),
    .enable    (cfg_load),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (cfg_clk)
  );

  sart_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (beat_load),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid_q    <= 1'b0;
      recip_valid_q  <= 8'd0;
      sample_valid_q <= 1'b0;
    end else begin
      cfg_valid_q    <= cfg_load;
      recip_valid_q  <= recip_send ? 8'(1) << recip_tile : 8'd0;
      sample_valid_q <= sample_send;
    end
  end

  // The relaxation factor goes out once per run, in the cycle after START, while the stream is still idle
  always_ff @(posedge cfg_clk) begin
    cfg_lane_q <= start ? CFG_RELAX : geometry_lane;
    cfg_data_q <= start ? {24'd0, relax} : geometry_word;
  end

  always_ff @(posedge beat_clk) begin
    recip_addr_q <= {recip_buffer, recip_beat[9:4], recip_beat[1:0]};
    beat_data_q  <= head_data;
  end

  assign sample_valid = sample_valid_q;
  assign sample_data  = beat_data_q;

  // SPINE REPEATERS
  // Each tile column has its own copy of the configuration and reciprocal repeaters, behind a clock
  // gate of its own, so that a copy sits beside the column that it feeds and is clocked from that
  // column's branch. One copy for all four columns drove the east column's pins across the spine and
  // missed setup there (design review, case 29). The copies load in the same cycle as the single
  // register did, so the round trip and every latency stay as they were. Tile t is in column t % 4.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid_r   <= 1'b0;
      recip_valid_r <= 8'd0;
    end else begin
      cfg_valid_r   <= cfg_valid_q;
      recip_valid_r <= recip_valid_q;
    end
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic [3:0]   cfg_lane_r;
    logic [31:0]  cfg_data_r;
    logic [8:0]   recip_addr_r;
    logic [127:0] recip_data_r;

    sart_clock_gate u_cfg_repeat_gate (
      .clk       (clk),
      .enable    (cfg_valid_q),
      .reset     (!rst_n),
      .scan_en   (scan_en),
      .gated_clk (cfg_repeat_clk[c])
    );

    // A column's copy loads only for a beat addressed to one of its two tiles
    sart_clock_gate u_recip_repeat_gate (
      .clk       (clk),
      .enable    (recip_valid_q[c] | recip_valid_q[c + COLUMNS]),
      .reset     (!rst_n),
      .scan_en   (scan_en),
      .gated_clk (recip_repeat_clk[c])
    );

    always_ff @(posedge cfg_repeat_clk[c]) begin
      cfg_lane_r <= cfg_lane_q;
      cfg_data_r <= cfg_data_q;
    end

    always_ff @(posedge recip_repeat_clk[c]) begin
      recip_addr_r <= recip_addr_q;
      recip_data_r <= beat_data_q;
    end

    assign cfg_lane[c]   = cfg_lane_r;
    assign cfg_data[c]   = cfg_data_r;
    assign recip_addr[c] = recip_addr_r;
    assign recip_data[c] = recip_data_r;
  end

  assign cfg_valid   = cfg_valid_r;
  assign recip_valid = recip_valid_r;

endmodule
