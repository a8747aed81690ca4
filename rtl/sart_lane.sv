// View lane: bin stepping, forward scatter into its ray bank and backward interpolation.
module sart_lane
  import sart_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,              // synchronized, active high
  input  logic                     scan_en,

  // GEOMETRY
  input  logic                     geometry_write,
  input  logic [15:0]              geometry_cos,
  input  logic [15:0]              geometry_sin,
  input  logic [POSITION_BITS-1:0] geometry_origin,
  input  logic                     load,               // take the shadow geometry for a forward pass

  // PASS CONTROL
  input  logic                     forward,
  input  logic                     forward_busy,
  input  logic                     backward_busy,
  input  logic                     token_voxel,
  input  logic                     token_begin,        // row start, takes the row position
  input  logic                     token_first,        // voxel u = 0
  input  logic                     token_edge,         // row-end flush
  input  logic                     token_last_row,
  input  logic [VOXEL_BITS-1:0]    voxel,              // zero outside voxel tokens
  input  logic [VOXEL_BITS-1:0]    voxel_late,         // the same voxel one cycle later

  // RESIDUAL PHASE
  input  logic                     residual_read,
  input  logic [8:0]               residual_bin,
  input  logic                     residual_write,
  input  logic [6:0]               residual_address,
  input  logic [RESIDUAL_BITS-1:0] residual_value,
  output logic                     contains,           // bin inside the written interval
  output logic [PSUM_BITS-1:0]     stored,

  // BACKWARD RESULT
  output logic [RESIDUAL_BITS-1:0] interpolated
);

  localparam int WINDOW_BITS = 22;                     // one row's share of a bin, below 64 x 65,535

  // CLOCK GATES
  logic pass_clk;
  logic forward_clk;
  logic backward_clk;
  logic write_clk;
  logic shadow_clk;
  logic working_clk;
  logic write_load;
  logic flush_x4;

  assign write_load = flush_x4 | residual_write;

  sart_clock_gate u_gate_pass (
    .clk       (clk),
    .enable    (forward_busy | backward_busy),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (pass_clk)
  );

  sart_clock_gate u_gate_forward (
    .clk       (clk),
    .enable    (forward_busy),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (forward_clk)
  );

  sart_clock_gate u_gate_backward (
    .clk       (clk),
    .enable    (backward_busy),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (backward_clk)
  );

  sart_clock_gate u_gate_write (
    .clk       (clk),
    .enable    (write_load),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  sart_clock_gate u_gate_shadow (
    .clk       (clk),
    .enable    (geometry_write),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  sart_clock_gate u_gate_working (
    .clk       (clk),
    .enable    (load),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (working_clk)
  );

  // SHADOW AND WORKING GEOMETRY
  logic [15:0]              shadow_cos;
  logic [15:0]              shadow_sin;
  logic [POSITION_BITS-1:0] shadow_origin;
  logic [15:0]              view_cos;
  logic [15:0]              view_sin;
  logic [POSITION_BITS-1:0] view_origin;

  always_ff @(posedge shadow_clk) begin
    shadow_cos    <= geometry_cos;
    shadow_sin    <= geometry_sin;
    shadow_origin <= geometry_origin;
  end

  always_ff @(posedge working_clk) begin
    view_cos    <= shadow_cos;
    view_sin    <= shadow_sin;
    view_origin <= shadow_origin;
  end

  // POSITION
  logic [POSITION_BITS-1:0] column_step;
  logic [POSITION_BITS-1:0] row_step;
  logic [POSITION_BITS-1:0] position;
  logic [POSITION_BITS-1:0] row_position;

  assign column_step = {{7{view_cos[15]}}, view_cos, 1'b0};
  assign row_step    = {{7{view_sin[15]}}, view_sin, 1'b0};

  // The last row puts the origin back, so a backward pass starts without a load
  always_ff @(posedge pass_clk) begin
    if (token_begin)
      position <= row_position;
    else if (token_voxel && !token_first)
      position <= position + column_step;

    if (load)
      row_position <= shadow_origin;
    else if (token_begin)
      row_position <= token_last_row ? view_origin : row_position + row_step;
  end

  logic voxel_x1;
  logic begin_x1;
  logic first_x1;
  logic edge_x1;

  always_ff @(posedge clk) begin
    if (reset) begin
      voxel_x1 <= 1'b0;
      begin_x1 <= 1'b0;
      first_x1 <= 1'b0;
      edge_x1  <= 1'b0;
    end else begin
      voxel_x1 <= token_voxel;
      begin_x1 <= token_begin;
      first_x1 <= token_first;
      edge_x1  <= token_edge;
    end
  end

  // BIN STEP
  logic [8:0] bin;
  logic [7:0] fraction;
  logic [8:0] base;                                    // window base after the previous token
  logic       descending;
  logic       moved;
  logic       shift;
  logic       step_up;
  logic       step_down;
  logic [8:0] base_above;
  logic [8:0] base_below;
  logic [8:0] bin_above;
  logic       read_next;
  logic [8:0] read_bin_next;

  assign bin        = position[23:15];
  assign fraction   = position[14:7];
  assign descending = view_cos[15];
  assign base_above = base + 9'd1;
  assign base_below = base - 9'd1;
  assign bin_above  = bin + 9'd1;

  // The position moves at most one bin per voxel, so the low bit tells a move
  assign moved     = bin[0] ^ base[0];
  assign shift     = edge_x1 | (voxel_x1 & !first_x1 & moved);
  assign step_up   = shift & !descending;
  assign step_down = shift & descending;

  // Forward flushes the bin that leaves the window, backward reads the bin that enters it
  always_comb begin
    if (forward) begin
      read_next     = step_up | step_down;
      read_bin_next = step_up ? base : base_above;
    end else begin
      read_next     = begin_x1 | first_x1 | step_up | step_down;
      read_bin_next = (first_x1 | step_up) ? bin_above : bin;
    end
  end

  logic [8:0] read_bin;
  logic       read_enable;
  logic       first_x2;
  logic       up_x2;
  logic       down_x2;
  logic       begin_x2;
  logic [7:0] fraction_x2;

  always_ff @(posedge pass_clk) begin
    base        <= edge_x1 ? (step_up ? base_above : base_below) : bin;
    read_bin    <= read_bin_next;
    fraction_x2 <= fraction;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable <= 1'b0;
      first_x2    <= 1'b0;
      up_x2       <= 1'b0;
      down_x2     <= 1'b0;
      begin_x2    <= 1'b0;
    end else begin
      read_enable <= read_next;
      first_x2    <= first_x1;
      up_x2       <= step_up;
      down_x2     <= step_down;
      begin_x2    <= begin_x1;
    end
  end

  // FLUSH ADDRESS
  // Forward reads the bank one stage later than backward, when the product of the voxel is ready.
  logic [8:0] flush_bin;
  logic       flush_valid;
  logic       first_x3;
  logic       up_x3;
  logic       down_x3;
  logic       begin_x3;
  logic [7:0] fraction_x3;

  always_ff @(posedge pass_clk) begin
    flush_bin   <= read_bin;
    fraction_x3 <= fraction_x2;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_valid <= 1'b0;
      first_x3    <= 1'b0;
      up_x3       <= 1'b0;
      down_x3     <= 1'b0;
      begin_x3    <= 1'b0;
    end else begin
      flush_valid <= forward & read_enable;
      first_x3    <= first_x2;
      up_x3       <= up_x2;
      down_x3     <= down_x2;
      begin_x3    <= begin_x2;
    end
  end

  // WRITTEN INTERVAL
  logic [8:0] compare_bin;
  logic [8:0] interval_low;
  logic [8:0] interval_high;
  logic       interval_empty;
  logic       above_low;
  logic       below_high;

  assign compare_bin = residual_read ? residual_bin : flush_bin;
  assign above_low   = compare_bin >= interval_low;
  assign below_high  = compare_bin <= interval_high;
  assign contains    = !interval_empty & above_low & below_high;

  // Row footprints overlap, so every flush lies inside the interval or next to it
  always_ff @(posedge forward_clk) begin
    if (flush_valid && (interval_empty || !above_low))
      interval_low <= flush_bin;
    if (flush_valid && (interval_empty || !below_high))
      interval_high <= flush_bin;
  end

  always_ff @(posedge clk) begin
    if (reset || load)
      interval_empty <= 1'b1;
    else if (flush_valid)
      interval_empty <= 1'b0;
  end

  // RAY BANK
  logic [6:0]           write_address;
  logic [PSUM_BITS-1:0] write_data;
  logic                 write_enable;
  logic [63:0]          bank_data;
  logic                 bank_read;
  logic [6:0]           bank_address;

  always_comb begin
    if (residual_read) begin
      bank_read    = contains;
      bank_address = residual_bin[6:0];
    end else if (forward) begin
      bank_read    = flush_valid;
      bank_address = flush_bin[6:0];
    end else begin
      bank_read    = read_enable;
      bank_address = read_bin[6:0];
    end
  end

  sart_ray_bank u_bank (
    .clk           (clk),
    .reset         (reset),
    .read_enable   (bank_read),
    .read_address  (bank_address),
    .read_data     (bank_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    ({{(64 - PSUM_BITS){1'b0}}, write_data}),
    .write_mask    ({{(64 - PSUM_BITS){1'b0}}, {PSUM_BITS{1'b1}}})
  );

  assign stored = bank_data[PSUM_BITS-1:0];

  // LANE MULTIPLIER
  // Operands, then carry-save partial products, then the final add: 17 x 8 signed by unsigned.
  logic [16:0] operand;                                // voxel forward, residual difference backward
  logic [7:0]  weight;
  logic [16:0] difference;
  logic [24:0] partial_sum;
  logic [24:0] partial_carry;
  logic [24:0] partial_sum_q;
  logic [24:0] partial_carry_q;
  logic [24:0] full_product;
  logic [16:0] product;                                // operand x weight / 256, floored

  always_ff @(posedge pass_clk) begin
    operand <= forward ? {1'b0, voxel} : difference;
    weight  <= forward ? fraction : fraction_x3;
  end

  sart_carry_save_product #(
    .MULTIPLICAND_BITS (17),
    .MULTIPLIER_BITS   (8),
    .WIDTH             (25)
  ) u_product (
    .multiplicand (operand),
    .multiplier   (weight),
    .addend       ('0),
    .sum          (partial_sum),
    .carry        (partial_carry)
  );

  assign full_product = partial_sum_q + partial_carry_q;

  always_ff @(posedge pass_clk) begin
    partial_sum_q   <= partial_sum;
    partial_carry_q <= partial_carry;
    product         <= full_product[24:8];
  end

  // FLUSH STAGE
  logic       inside_x4;
  logic       first_x4;
  logic       up_x4;
  logic       down_x4;
  logic [6:0] address_x4;

  always_ff @(posedge pass_clk) begin
    address_x4 <= flush_bin[6:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_x4  <= 1'b0;
      inside_x4 <= 1'b0;
      first_x4  <= 1'b0;
      up_x4     <= 1'b0;
      down_x4   <= 1'b0;
    end else begin
      flush_x4  <= flush_valid;
      inside_x4 <= contains;
      first_x4  <= first_x3;
      up_x4     <= up_x3;
      down_x4   <= down_x3;
    end
  end

  // READ-MODIFY-WRITE
  logic [PSUM_BITS-1:0]   previous;
  logic [WINDOW_BITS-1:0] window_low;                  // bin at the window base
  logic [WINDOW_BITS-1:0] window_high;                 // the bin above it
  logic [WINDOW_BITS-1:0] leaving;

  // An entry outside the interval holds stale data and is overwritten. No forwarding is needed: two
  // flushes of one entry are at least three cycles apart, so the earlier write has landed.
  assign previous = inside_x4 ? stored : '0;
  assign leaving  = up_x4 ? window_low : window_high;

  always_ff @(posedge write_clk) begin
    if (residual_write) begin
      write_address <= residual_address;
      write_data    <= {{(PSUM_BITS - RESIDUAL_BITS){1'b0}}, residual_value};
    end else begin
      write_address <= address_x4;
      write_data    <= previous + {{(PSUM_BITS - WINDOW_BITS){1'b0}}, leaving};
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      write_enable <= 1'b0;
    else
      write_enable <= write_load;
  end

  // FORWARD WINDOW
  logic [WINDOW_BITS-1:0] low_base;
  logic [WINDOW_BITS-1:0] high_base;
  logic [WINDOW_BITS-1:0] voxel_part;
  logic [WINDOW_BITS-1:0] upper_part;

  // The voxel splits as lo = v - hi into the base bin and hi into the bin above
  assign voxel_part = {{(WINDOW_BITS - VOXEL_BITS){1'b0}}, voxel_late};
  assign upper_part = {{(WINDOW_BITS - 16){1'b0}}, product[15:0]};

  always_comb begin
    if (first_x4 || down_x4)
      low_base = '0;
    else if (up_x4)
      low_base = window_high;
    else
      low_base = window_low;

    if (first_x4 || up_x4)
      high_base = '0;
    else if (down_x4)
      high_base = window_low;
    else
      high_base = window_high;
  end

  always_ff @(posedge forward_clk) begin
    window_low  <= low_base + voxel_part - upper_part;
    window_high <= high_base + upper_part;
  end

  // BACKWARD WINDOW
  logic [RESIDUAL_BITS-1:0] residual;
  logic [RESIDUAL_BITS-1:0] lower;                     // r[b]
  logic [RESIDUAL_BITS-1:0] upper;                     // r[b+1]
  logic [RESIDUAL_BITS-1:0] lower_next;
  logic [RESIDUAL_BITS-1:0] upper_next;
  logic [RESIDUAL_BITS-1:0] lower_late;
  logic [RESIDUAL_BITS-1:0] lower_later;
  logic [16:0]              sum;

  assign residual = bank_data[RESIDUAL_BITS-1:0];

  always_comb begin
    if (begin_x3 || down_x3)
      lower_next = residual;
    else if (up_x3)
      lower_next = upper;
    else
      lower_next = lower;

    if (first_x3 || up_x3)
      upper_next = residual;
    else if (down_x3)
      upper_next = lower;
    else
      upper_next = upper;
  end

  assign difference = {upper_next[15], upper_next} - {lower_next[15], lower_next};
  assign sum        = {lower_later[15], lower_later} + product;

  // The sum lies between r[b] and r[b+1], so 16 bits hold it
  always_ff @(posedge backward_clk) begin
    lower        <= lower_next;
    upper        <= upper_next;
    lower_late   <= lower;
    lower_later  <= lower_late;
    interpolated <= sum[15:0];
  end

endmodule
