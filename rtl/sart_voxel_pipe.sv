// Voxel pipeline: forward voxel feed, backward lane sum, scaling, clip and image word assembly.
module sart_voxel_pipe
  import sart_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  input  logic                     forward_busy,
  input  logic                     backward_busy,
  input  logic                     clear_start,
  input  logic [127:0]             image_word,         // image read data register
  input  logic [127:0]             recip_word,
  input  logic [7:0]               relax,

  // FORWARD FEED
  input  logic                     extract_voxel,
  input  logic [2:0]               extract_column,
  output logic [VOXEL_BITS-1:0]    voxel,
  output logic [VOXEL_BITS-1:0]    voxel_late,

  // BACKWARD UPDATE
  input  logic [RESIDUAL_BITS-1:0] interpolated [LANES],
  input  logic [3:0]               recip_column,
  input  logic [2:0]               previous_column,
  input  logic [7:0]               slot_load,
  output logic [127:0]             write_word
);

  localparam int QUAD_BITS    = RESIDUAL_BITS + 2;
  localparam int SUM_BITS     = RESIDUAL_BITS + $clog2(LANES);
  localparam int ROUNDED_BITS = SUM_BITS + 16;

  // CLOCK GATES
  logic forward_clk;
  logic backward_clk;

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

  // FORWARD FEED
  logic [VOXEL_BITS-1:0] voxel_early;
  logic [VOXEL_BITS-1:0] voxel_middle;

  assign voxel = extract_voxel ? image_word[16*extract_column +: 16] : '0;

  always_ff @(posedge forward_clk) begin
    voxel_early  <= voxel;
    voxel_middle <= voxel_early;
    voxel_late   <= voxel_middle;
  end

  // LANE SUM
  logic signed [QUAD_BITS-1:0] quad_next [GROUPS];
  logic signed [QUAD_BITS-1:0] quad_sum [GROUPS];
  logic signed [SUM_BITS-1:0]  total;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      quad_next[g] = '0;
      for (int i = 4 * g; i < 4 * g + 4 && i < LANES; i++)
        quad_next[g] = quad_next[g] + QUAD_BITS'($signed(interpolated[i]));
    end
  end

  always_ff @(posedge backward_clk) begin
    for (int g = 0; g < GROUPS; g++)
      quad_sum[g] <= quad_next[g];
  end

  always_comb begin
    total = '0;
    for (int g = 0; g < GROUPS; g++)
      total = total + SUM_BITS'(quad_sum[g]);
  end

  // RECIPROCAL AND RELAXATION
  // g x lambda is formed beside the lane sum, so that one product of s and g x lambda remains. Each
  // product is split into carry-save partial products and a final add in the next cycle.
  logic [7:0]                     recip;
  logic [15:0]                    scale_sum;
  logic [15:0]                    scale_carry;
  logic [15:0]                    scale_sum_q;
  logic [15:0]                    scale_carry_q;
  logic [15:0]                    scale;               // g x lambda
  logic signed [SUM_BITS-1:0]     sum;
  logic [ROUNDED_BITS-1:0]        update_sum;
  logic [ROUNDED_BITS-1:0]        update_carry;
  logic [ROUNDED_BITS-1:0]        update_sum_q;
  logic [ROUNDED_BITS-1:0]        update_carry_q;
  logic [ROUNDED_BITS-1:0]        rounded;
  logic signed [SUM_BITS-1:0]     delta;

  sart_carry_save_product #(
    .MULTIPLICAND_BITS (9),
    .MULTIPLIER_BITS   (8),
    .WIDTH             (16)
  ) u_scale (
    .multiplicand ({1'b0, recip}),
    .multiplier   (relax),
    .addend       ('0),
    .sum          (scale_sum),
    .carry        (scale_carry)
  );

  sart_carry_save_product #(
    .MULTIPLICAND_BITS (SUM_BITS),
    .MULTIPLIER_BITS   (16),
    .WIDTH             (ROUNDED_BITS)
  ) u_update (
    .multiplicand (sum),
    .multiplier   (scale),
    .addend       (ROUNDED_BITS'(32768)),
    .sum          (update_sum),
    .carry        (update_carry)
  );

  assign rounded = update_sum_q + update_carry_q;

  always_ff @(posedge backward_clk) begin
    recip          <= recip_word[8*recip_column +: 8];
    scale_sum_q    <= scale_sum;
    scale_carry_q  <= scale_carry;
    scale          <= scale_sum_q + scale_carry_q;
    sum            <= total;
    update_sum_q   <= update_sum;
    update_carry_q <= update_carry;
    delta          <= rounded[ROUNDED_BITS-1:16];
  end

  // CLIP AND SATURATE
  logic [VOXEL_BITS-1:0]       previous;
  logic signed [SUM_BITS:0]    updated;
  logic [VOXEL_BITS-1:0]       clipped;

  always_ff @(posedge backward_clk) begin
    previous <= image_word[16*previous_column +: 16];
  end

  assign updated = $signed({{(SUM_BITS + 1 - VOXEL_BITS){1'b0}}, previous}) + (SUM_BITS + 1)'(delta);

  always_comb begin
    if (updated < 0)
      clipped = '0;
    else if (updated > (SUM_BITS + 1)'(65535))
      clipped = '1;
    else
      clipped = updated[VOXEL_BITS-1:0];
  end

  // WORD ASSEMBLY
  // Each slot has its own gate and loads once per word; CLEAR zeroes the word that the clear writes.
  for (genvar i = 0; i < 8; i++) begin : g_slot
    logic                  slot_clk;
    logic [VOXEL_BITS-1:0] slot;

    sart_clock_gate u_gate_slot (
      .clk       (clk),
      .enable    (slot_load[i] | clear_start),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot <= clear_start ? '0 : clipped;
    end

    assign write_word[16*i +: 16] = slot;
  end

endmodule
