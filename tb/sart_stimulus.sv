// Stimulus of one reconstruction, with its expected image from the reference model.
`timescale 1ns/1ps

package sart_stimulus;
  import sart_model::*;

  typedef enum int {BEAT_JUNK, BEAT_HEADER, BEAT_GEOMETRY, BEAT_RECIPROCAL, BEAT_SAMPLE} beat_kind_e;

  typedef struct {
    bit [127:0] data;
    beat_kind_e kind;
    int subset;
    int index;
    int gap;
    bit last;
    bit mismatch;
  } beat_t;

  typedef enum int {GEOMETRY_SPREAD, GEOMETRY_RANDOM, GEOMETRY_EXTREMES, GEOMETRY_DIAGONAL, GEOMETRY_SHORT_LANE}
    geometry_mode_e;
  typedef enum int {SAMPLES_PHANTOM, SAMPLES_TRACK, SAMPLES_FULL_SCALE, SAMPLES_FULL_THEN_ZERO} sample_mode_e;
  typedef enum int {RECIPROCALS_REALISTIC, RECIPROCALS_RANDOM, RECIPROCALS_STRONG, RECIPROCALS_FULL_THEN_QUARTER}
    reciprocal_mode_e;

  localparam int MAX_SUBSETS = 4;

  function automatic int random_range(int low, int high);
    return low + int'($urandom_range(high - low, 0));
  endfunction

  class reconstruction_plan;
    int lanes;
    bit [127:0] expected_image [IMAGE_BEATS];

    function new(int lanes);
      this.lanes = lanes;
      model = new(lanes);
    endfunction

    engine model;
    geometry_mode_e geometry_mode;
    sample_mode_e sample_mode;
    reciprocal_mode_e reciprocal_mode;
    int subsets;
    int iterations;
    int count;
    int relax;
    lane_words_t cosine [MAX_SUBSETS];
    lane_words_t sine [MAX_SUBSETS];
    lane_bins_t sample [MAX_SUBSETS];
    lane_bins_t ray_reciprocal [MAX_SUBSETS];
    raster_t reciprocal [MAX_SUBSETS];
    beat_t stream [$];
    raster_t phantom;
    int angle_offset;

    // Lane 0 of the second subset in the short-geometry run
    int short_cosine;
    int short_sine;

    // Directed cases of the extremes run
    int falling_x [$];
    int falling_y [$];
    bit reserved_bin [MAX_LANES][BINS];

    // STREAM FORMAT

    function beat_t make_beat(bit [127:0] data, beat_kind_e kind, int subset, int index);
      beat_t beat;
      beat.data = data;
      beat.kind = kind;
      beat.subset = subset;
      beat.index = index;
      beat.gap = 0;
      beat.last = 1'b0;
      beat.mismatch = 1'b0;
      return beat;
    endfunction

    function beat_t header_beat(int subsets, int iterations, bit mismatch);
      beat_t beat;
      beat = make_beat({80'b0, iterations[7:0], subsets[7:0], HEADER_TAG}, BEAT_HEADER, -1, 0);
      beat.mismatch = mismatch;
      return beat;
    endfunction

    function beat_t junk_beat();
      bit [127:0] data;
      data = {$urandom, $urandom, $urandom, $urandom};
      if (data[31:0] == HEADER_TAG)
        data[0] = ~data[0];
      return make_beat(data, BEAT_JUNK, -1, 0);
    endfunction

    function void append_geometry(int k);
      for (int j = 0; j < lane_groups(lanes); j++) begin
        bit [127:0] data;
        for (int i = 0; i < 4; i++) begin
          data[32 * i +: 16] = cosine[k][4 * j + i][15:0];
          data[32 * i + 16 +: 16] = sine[k][4 * j + i][15:0];
        end
        stream.push_back(make_beat(data, BEAT_GEOMETRY, k, j));
      end
    endfunction

    function void append_reciprocals(int k);
      for (int n = 0; n < RECIPROCAL_BEATS; n++) begin
        bit [127:0] data;
        for (int i = 0; i < 16; i++)
          data[8 * i +: 8] = reciprocal[k][(n / 16) * SLICE_WIDTH + 16 * (n % 16) + i][7:0];
        stream.push_back(make_beat(data, BEAT_RECIPROCAL, k, n));
      end
    endfunction

    function void append_samples(int k);
      for (int g = 0; g < lane_groups(lanes); g++)
        for (int b = 0; b < BINS; b++) begin
          bit [127:0] data;
          beat_t beat;
          for (int i = 0; i < 4; i++) begin
            data[32 * i +: 16] = sample[k][4 * g + i][b][15:0];
            data[32 * i + 16 +: 16] = ray_reciprocal[k][4 * g + i][b][15:0];
          end
          beat = make_beat(data, BEAT_SAMPLE, k, BINS * g + b);
          beat.last = k == count - 1 && g == lane_groups(lanes) - 1 && b == BINS - 1;
          stream.push_back(beat);
        end
    endfunction

    function void assemble_stream();
      stream.delete();
      stream.push_back(header_beat(subsets, iterations, 1'b0));
      append_geometry(0);
      append_reciprocals(0);
      for (int k = 0; k < count; k++) begin
        append_samples(k);
        if (k + 1 < count) begin
          append_geometry(k + 1);
          append_reciprocals(k + 1);
        end
      end
    endfunction

    // GEOMETRY

    function void quantize_angle(real degrees, output int cosine, output int sine);
      real radians;
      radians = degrees * 3.14159265358979 / 180.0;
      cosine = $rtoi($floor(16384.0 * $cos(radians) + 0.5));
      sine = $rtoi($floor(16384.0 * $sin(radians) + 0.5));
      while (!geometry_valid(cosine, sine)) begin
        if ((cosine < 0 ? -cosine : cosine) >= (sine < 0 ? -sine : sine))
          cosine -= cosine > 0 ? 1 : -1;
        else
          sine -= sine > 0 ? 1 : -1;
      end
    endfunction

    function real directed_angle(int k, int lane);
      real first_lane [3];
      real second_lane [3];
      real others [10];
      first_lane = '{0.0, 90.0, 10.0};
      second_lane = '{88.0, 90.0, 92.0};
      others = '{45.0, 135.0, 180.0, 225.0, 270.0, 315.0, 30.0, 150.0, 210.0, 330.0};
      if (lane == 0)
        return first_lane[k % 3];
      if (lane == 1)
        return second_lane[k % 3];
      return others[(lane - 2 + 3 * k) % 10];
    endfunction

    // Lane loops stay rolled, because Verilator would otherwise copy their bodies once per lane.
    function void choose_geometry(int k);
      /* verilator unroll_disable */
      for (int l = 0; l < MAX_LANES; l++) begin
        real degrees;
        if (l >= lanes) begin
          cosine[k][l] = int'($urandom_range(65535, 0));
          sine[k][l] = int'($urandom_range(65535, 0));
          continue;
        end
        if (geometry_mode == GEOMETRY_SHORT_LANE) begin
          cosine[k][l] = k == 1 && l == 0 ? short_cosine : 16384;
          sine[k][l] = k == 1 && l == 0 ? short_sine : 0;
          continue;
        end
        case (geometry_mode)
          GEOMETRY_SPREAD:
            degrees = 180.0 * (l * subsets + k % subsets) / (lanes * subsets) + angle_offset / 10.0;
          GEOMETRY_RANDOM:
            degrees = $urandom_range(35999, 0) / 100.0;
          GEOMETRY_DIAGONAL:
            degrees = 30.0 + 30.0 * (l % 2) + 90.0 * (l / 2 % 4) + angle_offset / 10.0;
          default:
            degrees = directed_angle(k, l);
        endcase
        quantize_angle(degrees, cosine[k][l], sine[k][l]);
      end
    endfunction

    // SAMPLES

    function void make_phantom();
      foreach (phantom[i])
        phantom[i] = 0;
      add_ellipse(127.5, 63.5, 118.0, 58.0, 900);
      /* verilator unroll_disable */
      for (int e = 0; e < 6; e++)
        add_ellipse(random_range(40, 215), random_range(20, 107), random_range(8, 50), random_range(6, 30),
                    random_range(-600, 2500));
      foreach (phantom[i])
        phantom[i] = phantom[i] < 0 ? 0 : phantom[i] > VOXEL_MAX ? VOXEL_MAX : phantom[i];
    endfunction

    function void add_ellipse(real centre_x, real centre_y, real radius_x, real radius_y, int value);
      for (int y = 0; y < SLICE_HEIGHT; y++)
        for (int x = 0; x < SLICE_WIDTH; x++) begin
          real dx;
          real dy;
          dx = (x - centre_x) / radius_x;
          dy = (y - centre_y) / radius_y;
          if (dx * dx + dy * dy <= 1.0)
            phantom[y * SLICE_WIDTH + x] += value;
        end
    endfunction

    // The sample and ray reciprocal that give a target residual against a known slice sum
    function void choose_sample(int target, int slice_sum, output int sample, output int ray_reciprocal);
      int candidates [8];
      int best_error;
      candidates = '{256, 65535, 16384, 4096, 1024, 128, 32, 8};
      best_error = -1;
      /* verilator unroll_disable */
      foreach (candidates[c]) begin
        /* verilator unroll_disable */
        for (int delta = -2; delta <= 2; delta++) begin
          int q;
          int m;
          int error;
          q = candidates[c];
          m = $rtoi($floor(((target * 65536.0) / q + slice_sum) / 256.0)) + delta;
          m = m < 0 ? 0 : m > 65535 ? 65535 : m;
          error = residual_value(m, q, slice_sum) - target;
          error = error < 0 ? -error : error;
          if (best_error < 0 || error < best_error) begin
            best_error = error;
            sample = m;
            ray_reciprocal = q;
          end
          if (error == 0)
            return;
        end
      end
    endfunction

    function int target_residual(int k, int l, int b);
      if (reserved_bin[l][b])
        return -25;
      if (k == 0)
        return l < 2 ? 24000 : 0;
      if (k == 2 && l == 2)
        return b % 2 == 0 ? -1 : 32767;
      if (k == 2 && l == 3)
        return b % 2 == 0 ? -32768 : 32767;
      if (k == 2)
        return b < BINS / 2 ? 32767 : -32768;
      return 0;
    endfunction

    function bit directed_target(int k, int l);
      if (geometry_mode != GEOMETRY_EXTREMES)
        return 1'b0;
      return k == 0 || (k == 2 && l >= 2);
    endfunction

    function void choose_samples(int k);
      lane_bins_t phantom_sum;
      lane_bins_t length_sum;
      raster_t ones;
      if (sample_mode == SAMPLES_PHANTOM) begin
        foreach (ones[i])
          ones[i] = 256;
        project_slice(phantom, lanes, cosine[k], sine[k], phantom_sum);
        project_slice(ones, lanes, cosine[k], sine[k], length_sum);
      end
      /* verilator unroll_disable */
      for (int l = 0; l < MAX_LANES; l++)
        for (int b = 0; b < BINS; b++) begin
          int m;
          int q;
          if (l >= lanes) begin
            m = int'($urandom_range(65535, 0));
            q = int'($urandom_range(65535, 0));
          end else if (directed_target(k, l) || (geometry_mode == GEOMETRY_EXTREMES && reserved_bin[l][b])) begin
            choose_sample(target_residual(k, l, b), model.slice_sum[l][b], m, q);
          end else if (sample_mode == SAMPLES_FULL_SCALE && k == 0) begin
            m = VOXEL_MAX;
            q = VOXEL_MAX;
          end else if (sample_mode == SAMPLES_FULL_THEN_ZERO) begin
            m = k == 0 ? VOXEL_MAX : 0;
            q = k == 0 ? VOXEL_MAX : 256;
          end else if (sample_mode == SAMPLES_PHANTOM) begin
            m = (phantom_sum[l][b] + 128) >>> 8;
            m = m > 65535 ? 65535 : m;
            q = length_sum[l][b] == 0 ? 0 : ((1 << 24) + length_sum[l][b] / 2) / length_sum[l][b];
            q = q > 65535 ? 65535 : q;
          end else begin
            m = ((model.slice_sum[l][b] + 128) >>> 8) + random_range(-6, 6);
            m = m < 0 ? 0 : m > 65535 ? 65535 : m;
            q = random_range(16384, 65535);
          end
          if (l % 4 == 0 && {q[15:0], m[15:0]} == HEADER_TAG)
            q = q ^ 1;
          sample[k][l][b] = m;
          ray_reciprocal[k][l][b] = q;
        end
    endfunction

    // COLUMN RECIPROCALS

    function void choose_reciprocals(int k);
      for (int i = 0; i < VOXELS; i++)
        case (reciprocal_mode)
          RECIPROCALS_REALISTIC: reciprocal[k][i] = (256 + lanes / 2) / lanes + random_range(-3, 3);
          RECIPROCALS_RANDOM: reciprocal[k][i] = random_range(0, 255);
          RECIPROCALS_FULL_THEN_QUARTER: reciprocal[k][i] = k == 0 ? 255 : 64;
          default: reciprocal[k][i] = random_range(128, 255);
        endcase
      if (geometry_mode == GEOMETRY_EXTREMES)
        target_falling_voxels(k);

      // A reciprocal beat must never carry the header tag
      for (int n = 0; n < RECIPROCAL_BEATS; n++) begin
        int first;
        first = (n / 16) * SLICE_WIDTH + 16 * (n % 16);
        if ({reciprocal[k][first + 3][7:0], reciprocal[k][first + 2][7:0], reciprocal[k][first + 1][7:0],
             reciprocal[k][first][7:0]} == HEADER_TAG)
          reciprocal[k][first] ^= 1;
      end
    endfunction

    // Reciprocals that take the chosen voxels to 0x0100 in subset 1 and then to 0x00FF in subset 2
    function void target_falling_voxels(int k);
      foreach (falling_x[i]) begin
        int x;
        int y;
        int value;
        int total;
        int goal;
        x = falling_x[i];
        y = falling_y[i];
        value = model.voxel(x, y);
        total = model.lane_sum(x, y);
        goal = k == 0 ? 300 : k == 1 ? 16'h0100 : 16'h00FF;
        for (int g = 0; g < 256; g++)
          if (k == 0 ? updated_voxel(value, total, g, relax) >= goal && updated_voxel(value, total, g, relax) < 420
                     : updated_voxel(value, total, g, relax) == goal) begin
            reciprocal[k][y * SLICE_WIDTH + x] = g;
            break;
          end
      end
    endfunction

    function void reserve_falling_bins(int k);
      foreach (reserved_bin[l, b])
        reserved_bin[l][b] = 1'b0;
      if (k == 0)
        return;
      foreach (falling_x[i])
        for (int l = 0; l < lanes; l++) begin
          int bin;
          bin = position(falling_x[i], falling_y[i], cosine[k][l], sine[k][l]) >>> 15;
          reserved_bin[l][bin] = 1'b1;
          reserved_bin[l][bin + 1] = 1'b1;
        end
    endfunction

    // RECONSTRUCTION

    function void build(int new_subsets, int new_iterations, int new_relax);
      subsets = new_subsets;
      iterations = new_iterations;
      count = new_subsets * new_iterations;
      relax = new_relax;
      angle_offset = random_range(0, 99);
      model.start(relax);
      for (int k = 0; k < count; k++) begin
        choose_geometry(k);
        if (geometry_mode == GEOMETRY_EXTREMES)
          reserve_falling_bins(k);
        model.load_geometry(cosine[k], sine[k]);
        model.forward();
        choose_samples(k);
        model.compute_residuals(sample[k], ray_reciprocal[k]);
        choose_reciprocals(k);
        model.write_reciprocals(reciprocal[k]);
        model.backward();
      end
      for (int n = 0; n < IMAGE_BEATS; n++)
        expected_image[n] = model.image_beat(n);
      assemble_stream();
    endfunction

  endclass

endpackage
