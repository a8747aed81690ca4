// Shared sizes, formats and codes of the reconstruction engine.
package sart_pkg;

  // LANES AND SCHEDULE
  localparam int LANES          = 6;                   // view lanes per tile, 6 to 10
  localparam int GROUPS         = (LANES + 3) / 4;     // lane groups of the residual phase
  localparam int BINS           = 288;
  localparam int FORWARD_CYCLES  = 4240;
  localparam int RESIDUAL_DRAIN  = 16;
  localparam int RESIDUAL_CYCLES = GROUPS * BINS + RESIDUAL_DRAIN;
  localparam int BACKWARD_CYCLES = 4176;
  localparam int CLEAR_CYCLES    = 256;
  localparam int SUBSET_CYCLES   = FORWARD_CYCLES + RESIDUAL_CYCLES + BACKWARD_CYCLES;

  // FORMATS
  localparam int VOXEL_BITS    = 16;
  localparam int PSUM_BITS     = 28;                   // tile partial sum of one ray, below 4,096 x 65,536
  localparam int SLICE_BITS    = 31;                   // slice sum of one ray, below 8 x 2^28
  localparam int RESIDUAL_BITS = 16;
  localparam int POSITION_BITS = 24;                   // bin position, 15 fraction bits

  // STREAM
  localparam logic [31:0] HEADER_TAG = 32'h5341_5254;
  localparam int GEOMETRY_BEATS = GROUPS;
  localparam int RECIP_BEATS    = 2048;
  localparam int SAMPLE_BEATS   = GROUPS * BINS;

  // TILE COMMANDS
  localparam logic [1:0] OP_CLEAR    = 2'd0;
  localparam logic [1:0] OP_FORWARD  = 2'd1;
  localparam logic [1:0] OP_BACKWARD = 2'd2;
  localparam logic [3:0] CFG_RELAX   = 4'd15;          // cfg_lane code of the relaxation factor

  // SCAN
  localparam int TILES        = 8;
  localparam int TILE_CHAINS  = 4;
  localparam int TOP_CHAINS   = 5;                     // four clk chains, one pclk chain
  localparam int SCAN_CHAINS  = TILES * TILE_CHAINS + TOP_CHAINS;

endpackage
