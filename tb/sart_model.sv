// Bit-exact reference model of the engine in its original memory organization.
`timescale 1ns/1ps

package sart_model;

  // SLICE AND TILES
  localparam int SLICE_WIDTH = 256;
  localparam int SLICE_HEIGHT = 128;
  localparam int VOXELS = SLICE_WIDTH * SLICE_HEIGHT;
  localparam int TILE_SIDE = 64;
  localparam int TILE_COLUMNS = 4;
  localparam int TILES = 8;
  localparam int BINS = 288;
  localparam int MAX_LANES = 12;
  localparam int VOXEL_MAX = 65535;

  // STREAM AND IMAGE FORMAT
  localparam bit [31:0] HEADER_TAG = 32'h5341_5254;
  localparam int RECIPROCAL_BEATS = VOXELS / 16;
  localparam int IMAGE_BEATS = VOXELS / 8;

  // MEMORIES
  localparam int MEMORY_WORDS = 256;
  localparam int MEMORY_READ_LATENCY = 1;
  localparam int IMAGE_BANKS = 2;
  localparam int RECIPROCAL_BUFFERS = 2;

  // SUBSET SCHEDULE
  localparam int FORWARD_ROW_CYCLES = TILE_SIDE + 2;
  localparam int FORWARD_FILL = 16;
  localparam int BACKWARD_ROW_CYCLES = TILE_SIDE + 1;
  localparam int BACKWARD_FILL = 16;
  localparam int RESIDUAL_DRAIN = 16;
  localparam int CLEAR_CYCLES = MEMORY_WORDS;  // both banks at once

  // IMAGE OUTPUT PATH
  localparam int SPINE_READ_STAGES = 1;
  localparam int TILE_INPUT_STAGES = 1;
  localparam int TILE_READ_STAGES = 1 + MEMORY_READ_LATENCY + 1;
  localparam int SPINE_DATA_STAGES = TILE_COLUMNS;
  localparam int OUTPUT_QUEUE_STAGES = 1;
  localparam int OUTPUT_REGISTER_STAGES = 1;

  typedef enum int {BUFFER_FREE, BUFFER_FULL, BUFFER_IN_USE} buffer_state_e;

  typedef int lane_bins_t [MAX_LANES][BINS];
  typedef int lane_words_t [MAX_LANES];
  typedef int raster_t [VOXELS];

  // SCHEDULE

  function automatic int lane_groups(int lanes);
    return (lanes + 3) / 4;
  endfunction

  function automatic int forward_cycles();
    return TILE_SIDE * FORWARD_ROW_CYCLES + FORWARD_FILL;
  endfunction

  function automatic int residual_cycles(int lanes);
    return BINS * lane_groups(lanes) + RESIDUAL_DRAIN;
  endfunction

  function automatic int backward_cycles();
    return TILE_SIDE * BACKWARD_ROW_CYCLES + BACKWARD_FILL;
  endfunction

  function automatic int subset_cycles(int lanes);
    return forward_cycles() + residual_cycles(lanes) + backward_cycles();
  endfunction

  // Cycles from the sequencer's read issue to image_valid at the east edge. Every tile
  // column sees the same total, because the read and its data both move one column per cycle.
  function automatic int image_path_latency();
    return SPINE_READ_STAGES + TILE_INPUT_STAGES + TILE_READ_STAGES + SPINE_DATA_STAGES
           + OUTPUT_QUEUE_STAGES + OUTPUT_REGISTER_STAGES;
  endfunction

  // Cycles from the cycle that takes the header to the first cycle with image_valid high,
  // when nothing stalls. The clear follows the header, the subsets follow the clear, and the
  // first read issues in the cycle after the last subset.
  function automatic int first_image_delay(int lanes, int subsets);
    return CLEAR_CYCLES + subsets * subset_cycles(lanes) + 1 + image_path_latency();
  endfunction

  // ARITHMETIC

  // The heavy functions stay out of line and the tile loops stay rolled, because Verilator would
  // otherwise expand them into more C++ than the compiler can take in reasonable time.
  function automatic int position(int x, int y, int cosine, int sine);
    return (2 * x - 255) * cosine + (2 * y - 127) * sine + 287 * 16384;
  endfunction

  function automatic int saturate16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  function automatic int residual_value(int sample, int ray_reciprocal, int slice_sum);
    /* verilator no_inline_task */
    longint difference;
    longint product;
    difference = 256 * longint'(sample) - longint'(slice_sum);
    product = difference * longint'(ray_reciprocal) + 32768;
    return saturate16(product >>> 16);
  endfunction

  function automatic int voxel_delta(int lane_sum, int reciprocal, int relax);
    longint product;
    product = longint'(lane_sum) * longint'(reciprocal) * longint'(relax) + 32768;
    return int'(product >>> 16);
  endfunction

  function automatic int updated_voxel(int value, int lane_sum, int reciprocal, int relax);
    /* verilator no_inline_task */
    int next;
    next = value + voxel_delta(lane_sum, reciprocal, relax);
    if (next < 0)
      return 0;
    if (next > VOXEL_MAX)
      return VOXEL_MAX;
    return next;
  endfunction

  function automatic bit geometry_valid(int cosine, int sine);
    return longint'(cosine) * longint'(cosine) + longint'(sine) * longint'(sine) <= longint'(268435456);
  endfunction

  // Forward projection of a window of a raster image (x fastest), as the lanes compute it
  function automatic void project(const ref raster_t image, input int x_first, input int y_first,
                                  input int width, input int height, input int lanes,
                                  const ref lane_words_t cosine, const ref lane_words_t sine,
                                  ref lane_bins_t sums);
    /* verilator no_inline_task */
    for (int l = 0; l < MAX_LANES; l++)
      for (int b = 0; b < BINS; b++)
        sums[l][b] = 0;
    for (int y = y_first; y < y_first + height; y++)
      for (int x = x_first; x < x_first + width; x++) begin
        int value;
        value = image[y * SLICE_WIDTH + x];
        if (value != 0)
          for (int l = 0; l < lanes; l++) begin
            int p;
            int bin;
            int weight;
            int high;
            p = position(x, y, cosine[l], sine[l]);
            bin = p >>> 15;
            weight = (p >>> 7) & 255;
            if (bin < 0 || bin + 1 >= BINS)
              $fatal(1, "model: voxel (%0d, %0d) of lane %0d falls outside the detector", x, y, l);
            high = (value * weight) >>> 8;
            sums[l][bin] += value - high;
            sums[l][bin + 1] += high;
          end
      end
  endfunction

  function automatic void project_slice(const ref raster_t image, input int lanes,
                                        const ref lane_words_t cosine, const ref lane_words_t sine,
                                        ref lane_bins_t sums);
    /* verilator no_inline_task */
    project(image, 0, 0, SLICE_WIDTH, SLICE_HEIGHT, lanes, cosine, sine, sums);
  endfunction

  // MEMORY OF THE ORIGINAL RELEASE

  class memory_256x128;
    bit [127:0] word [MEMORY_WORDS];

    function bit [127:0] read(int address);
      return word[address];
    endfunction

    function void write(int address, bit [127:0] data);
      word[address] = data;
    endfunction
  endclass

  // TILE

  // Image word 8v + u/8 holds voxel u mod 8 in bits [16i+15:16i], and word bit 8 selects the
  // bank. Reciprocal word 4v + u/16 holds byte u mod 16 of the voxel (u, v).
  class tile_store;
    memory_256x128 image_bank [IMAGE_BANKS];
    memory_256x128 reciprocal_buffer [RECIPROCAL_BUFFERS];

    function new();
      foreach (image_bank[i])
        image_bank[i] = new();
      foreach (reciprocal_buffer[i])
        reciprocal_buffer[i] = new();
    endfunction

    function bit [127:0] read_image_word(int address);
      return image_bank[address >> 8].read(address & 255);
    endfunction

    function void write_image_word(int address, bit [127:0] data);
      image_bank[address >> 8].write(address & 255, data);
    endfunction

    function int voxel(int u, int v);
      bit [127:0] word;
      word = read_image_word(8 * v + u / 8);
      return int'(word[16 * (u % 8) +: 16]);
    endfunction

    function void set_voxel(int u, int v, int value);
      bit [127:0] word;
      int address;
      address = 8 * v + u / 8;
      word = read_image_word(address);
      word[16 * (u % 8) +: 16] = value[15:0];
      write_image_word(address, word);
    endfunction

    function int reciprocal(int buffer, int u, int v);
      bit [127:0] word;
      word = reciprocal_buffer[buffer].read(4 * v + u / 16);
      return int'(word[8 * (u % 16) +: 8]);
    endfunction

    function void clear_image();
      for (int address = 0; address < IMAGE_BANKS * MEMORY_WORDS; address++)
        write_image_word(address, '0);
    endfunction
  endclass

  // ENGINE

  class engine;
    int lanes;
    int relax;
    tile_store tiles [TILES];
    buffer_state_e buffer_state [RECIPROCAL_BUFFERS];
    int subsets_done;

    lane_words_t cosine;
    lane_words_t sine;
    lane_bins_t slice_sum;
    lane_bins_t residual;

    // Events that the directed cases must reach
    int wide_differences;
    int saturated_voxels;
    int clipped_voxels;
    int falling_voxels;
    int max_slice_sum;
    int partial_peak [MAX_LANES];
    int subset_partial_peak [$];                       // largest tile partial sum of each subset
    int subset_slice_peak [$];

    function new(int lanes);
      this.lanes = lanes;
      foreach (tiles[t])
        tiles[t] = new();
    endfunction

    function void start(int relax);
      this.relax = relax;
      subsets_done = 0;
      subset_partial_peak.delete();
      subset_slice_peak.delete();
      foreach (tiles[t])
        tiles[t].clear_image();
      foreach (buffer_state[i])
        buffer_state[i] = BUFFER_FREE;
    endfunction

    function int voxel(int x, int y);
      return tiles[(y / TILE_SIDE) * TILE_COLUMNS + x / TILE_SIDE].voxel(x % TILE_SIDE, y % TILE_SIDE);
    endfunction

    function void raster(ref raster_t image);
      for (int y = 0; y < SLICE_HEIGHT; y++)
        for (int x = 0; x < SLICE_WIDTH; x++)
          image[y * SLICE_WIDTH + x] = voxel(x, y);
    endfunction

    function bit [127:0] image_beat(int beat);
      int y;
      int x;
      y = beat / 32;
      x = 8 * (beat % 32);
      return tiles[(y / TILE_SIDE) * TILE_COLUMNS + x / TILE_SIDE]
             .read_image_word(8 * (y % TILE_SIDE) + (x % TILE_SIDE) / 8);
    endfunction

    function void load_geometry(const ref lane_words_t new_cosine, const ref lane_words_t new_sine);
      for (int l = 0; l < MAX_LANES; l++) begin
        cosine[l] = l < lanes ? new_cosine[l] : 0;
        sine[l] = l < lanes ? new_sine[l] : 0;
        if (l < lanes && !geometry_valid(cosine[l], sine[l]))
          $fatal(1, "model: lane %0d geometry (%0d, %0d) outside the unit circle", l, cosine[l], sine[l]);
      end
    endfunction

    // Reciprocal beat n of the stream is word 4v + u/16 of one tile.
    function void write_reciprocal_beat(int buffer, int beat, bit [127:0] data);
      int y;
      int x;
      y = beat / 16;
      x = 16 * (beat % 16);
      tiles[(y / TILE_SIDE) * TILE_COLUMNS + x / TILE_SIDE].reciprocal_buffer[buffer]
        .write(4 * (y % TILE_SIDE) + (x % TILE_SIDE) / 16, data);
    endfunction

    function void write_reciprocals(const ref raster_t reciprocal);
      int buffer;
      buffer = -1;
      for (int i = RECIPROCAL_BUFFERS - 1; i >= 0; i--)
        if (buffer_state[i] == BUFFER_FREE)
          buffer = i;
      if (buffer < 0)
        $fatal(1, "model: reciprocals of subset %0d found no free buffer", subsets_done);
      for (int beat = 0; beat < RECIPROCAL_BEATS; beat++) begin
        bit [127:0] data;
        for (int i = 0; i < 16; i++)
          data[8 * i +: 8] = reciprocal[(beat / 16) * SLICE_WIDTH + 16 * (beat % 16) + i][7:0];
        write_reciprocal_beat(buffer, beat, data);
      end
      buffer_state[buffer] = BUFFER_FULL;
    endfunction

    // Slice sums reach 2^31 - 2^15 at most, so they are added in longint and checked against 31 bits
    // before they are stored as int. A wrap then stops the model instead of passing silently.
    function void forward();
      raster_t image;
      lane_bins_t partial;
      longint total [MAX_LANES][BINS];
      int subset_partial;
      int subset_slice;
      raster(image);
      foreach (total[l, b])
        total[l][b] = 0;
      subset_partial = 0;
      subset_slice = 0;

      // Tile partial sums, then the spine's sum of all tiles
      /* verilator unroll_disable */
      for (int t = 0; t < TILES; t++) begin
        project(image, TILE_SIDE * (t % TILE_COLUMNS), TILE_SIDE * (t / TILE_COLUMNS), TILE_SIDE, TILE_SIDE,
                lanes, cosine, sine, partial);
        for (int l = 0; l < lanes; l++)
          for (int b = 0; b < BINS; b++) begin
            if (partial[l][b] >= (1 << 28))
              $fatal(1, "model: tile %0d lane %0d bin %0d partial sum %0d exceeds 28 bits", t, l, b, partial[l][b]);
            if (partial[l][b] > partial_peak[l])
              partial_peak[l] = partial[l][b];
            if (partial[l][b] > subset_partial)
              subset_partial = partial[l][b];
            total[l][b] += partial[l][b];
          end
      end

      // Slice sums
      foreach (slice_sum[l, b]) begin
        if (total[l][b] >= longint'(1) << 31)
          $fatal(1, "model: lane %0d bin %0d slice sum %0d exceeds 31 bits", l, b, total[l][b]);
        slice_sum[l][b] = int'(total[l][b]);
        if (slice_sum[l][b] > max_slice_sum)
          max_slice_sum = slice_sum[l][b];
        if (slice_sum[l][b] > subset_slice)
          subset_slice = slice_sum[l][b];
      end
      subset_partial_peak.push_back(subset_partial);
      subset_slice_peak.push_back(subset_slice);
    endfunction

    function void compute_residuals(const ref lane_bins_t sample, const ref lane_bins_t ray_reciprocal);
      foreach (residual[l, b])
        residual[l][b] = l < lanes ? residual_value(sample[l][b], ray_reciprocal[l][b], slice_sum[l][b]) : 0;
    endfunction

    // Sum over the lanes of the interpolated residual at one voxel
    function int lane_sum(int x, int y);
      int total;
      total = 0;
      for (int l = 0; l < lanes; l++) begin
        int p;
        int bin;
        int weight;
        int difference;
        p = position(x, y, cosine[l], sine[l]);
        bin = p >>> 15;
        weight = (p >>> 7) & 255;
        difference = residual[l][bin + 1] - residual[l][bin];
        total += residual[l][bin] + ((difference * weight) >>> 8);
      end
      return total;
    endfunction

    function void count_lane_events(int x, int y);
      for (int l = 0; l < lanes; l++) begin
        int p;
        int bin;
        int difference;
        p = position(x, y, cosine[l], sine[l]);
        bin = p >>> 15;
        difference = residual[l][bin + 1] - residual[l][bin];
        if (((p >>> 7) & 255) != 0 && (difference > 32767 || difference < -32768))
          wide_differences++;
      end
    endfunction

    function void backward();
      int buffer;

      // Buffer swap at the start of the pass
      for (int i = 0; i < RECIPROCAL_BUFFERS; i++)
        if (buffer_state[i] == BUFFER_IN_USE)
          buffer_state[i] = BUFFER_FREE;
      buffer = -1;
      for (int i = 0; i < RECIPROCAL_BUFFERS; i++)
        if (buffer_state[i] == BUFFER_FULL)
          buffer = i;
      if (buffer < 0)
        $fatal(1, "model: backward pass of subset %0d has no full reciprocal buffer", subsets_done);
      buffer_state[buffer] = BUFFER_IN_USE;

      // Voxel update
      /* verilator unroll_disable */
      for (int t = 0; t < TILES; t++) begin
        /* verilator unroll_disable */
        for (int v = 0; v < TILE_SIDE; v++) begin
          /* verilator unroll_disable */
          for (int u = 0; u < TILE_SIDE; u++) begin
            int x;
            int y;
            int value;
            int next;
            int total;
            int reciprocal;
            x = TILE_SIDE * (t % TILE_COLUMNS) + u;
            y = TILE_SIDE * (t / TILE_COLUMNS) + v;
            value = tiles[t].voxel(u, v);
            total = lane_sum(x, y);
            reciprocal = tiles[t].reciprocal(buffer, u, v);
            next = updated_voxel(value, total, reciprocal, relax);
            count_lane_events(x, y);
            if (value + voxel_delta(total, reciprocal, relax) > VOXEL_MAX)
              saturated_voxels++;
            if (value + voxel_delta(total, reciprocal, relax) < 0)
              clipped_voxels++;
            if (value == 16'h0100 && next == 16'h00FF)
              falling_voxels++;
            tiles[t].set_voxel(u, v, next);
          end
        end
      end
      subsets_done++;
    endfunction
  endclass

endpackage
