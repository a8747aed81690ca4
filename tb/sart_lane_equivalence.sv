// Formal harness that holds a mutated view lane against the original, sharing one ray-bank word.
module sart_lane_equivalence #(
  parameter int RESET_CYCLES = 1,                      // shortest reset the environment gives
  parameter int QUIET_CYCLES = 0                       // cycles without pass control after a reset
) (
  input  wire        clk,
  input  wire        reset,
  input  wire        geometry_write,
  input  wire [15:0] geometry_cos,
  input  wire [15:0] geometry_sin,
  input  wire [23:0] geometry_origin,
  input  wire        load,
  input  wire        forward,
  input  wire        forward_busy,
  input  wire        backward_busy,
  input  wire        token_voxel,
  input  wire        token_begin,
  input  wire        token_first,
  input  wire        token_edge,
  input  wire        token_last_row,
  input  wire [15:0] voxel,
  input  wire [15:0] voxel_late,
  input  wire        residual_read,
  input  wire [8:0]  residual_bin,
  input  wire        residual_write,
  input  wire [6:0]  residual_address,
  input  wire [15:0] residual_value,
  input  wire [63:0] bank_read_data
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

  always @(*) begin
    if (cycles < 4'd4)
      assume (reset);
    if (reset_held != 8'd0 && reset_held < RESET_CYCLES)
      assume (reset);
    if (since_reset < QUIET_CYCLES)
      assume (!(load || forward_busy || backward_busy || token_voxel || token_begin || token_first || token_edge
                || residual_read || residual_write));
  end

  // LANES
  wire        gold_contains;
  wire        mutant_contains;
  wire [27:0] gold_stored;
  wire [27:0] mutant_stored;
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
    .stored           (gold_stored),
    .interpolated     (gold_interpolated),
    .bank_rclk        (),
    .bank_wclk        (),
    .bank_ren         (gold_ren),
    .bank_raddr       (gold_raddr),
    .bank_rdata       (bank_read_data),
    .bank_wen         (gold_wen),
    .bank_waddr       (gold_waddr),
    .bank_wdata       (gold_wdata),
    .bank_wmask       (gold_wmask)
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
    .stored           (mutant_stored),
    .interpolated     (mutant_interpolated),
    .bank_rclk        (),
    .bank_wclk        (),
    .bank_ren         (mutant_ren),
    .bank_raddr       (mutant_raddr),
    .bank_rdata       (bank_read_data),
    .bank_wen         (mutant_wen),
    .bank_waddr       (mutant_waddr),
    .bank_wdata       (mutant_wdata),
    .bank_wmask       (mutant_wmask)
  );

  // OUTPUTS AND BANK PINS
  // The macro's contents follow its pins only where a write is enabled, and its output only where a read
  // is, so both lanes can share one read word as long as the pins agree in those cycles.
  always @(*) begin
    if (cycles >= 4'd4) begin
      assert (gold_contains == mutant_contains);
      assert (gold_stored == mutant_stored);
      assert (gold_interpolated == mutant_interpolated);
      assert (gold_ren == mutant_ren);
      assert (!gold_ren || gold_raddr == mutant_raddr);
      assert (gold_wen == mutant_wen);
      assert (!gold_wen || gold_waddr == mutant_waddr);
      assert (!gold_wen || gold_wmask == mutant_wmask);
      assert (!gold_wen || (gold_wdata & gold_wmask) == (mutant_wdata & mutant_wmask));
    end
  end

endmodule
