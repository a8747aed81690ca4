// Adder trees along the spine that reduce the tiles' partial sums to a west and an east sum.
module sart_spine_sum
  import sart_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 column_load,          // partial sums valid at the tile edge
  input  logic                 pair_load,
  input  logic [TILES-1:0][4*PSUM_BITS-1:0] psum,

  output logic [3:0][PSUM_BITS+1:0] west_sum,
  output logic [3:0][PSUM_BITS+1:0] east_sum
);

  logic [3:0][3:0][PSUM_BITS:0] column_sum;            // [column][slot]
  logic [3:0]                   column_clk;
  logic                         west_clk;
  logic                         east_clk;

  // NORTH PLUS SOUTH, EACH COLUMN
  for (genvar c = 0; c < 4; c++) begin : g_column
    sart_clock_gate u_gate (
      .clk       (clk),
      .enable    (column_load),
      .reset     (!rst_n),
      .scan_en   (scan_en),
      .gated_clk (column_clk[c])
    );

    for (genvar i = 0; i < 4; i++) begin : g_slot
      logic [PSUM_BITS:0] sum_q;

      always_ff @(posedge column_clk[c]) begin
        sum_q <= {1'b0, psum[c][PSUM_BITS * i +: PSUM_BITS]}
               + {1'b0, psum[c + 4][PSUM_BITS * i +: PSUM_BITS]};
      end

      assign column_sum[c][i] = sum_q;
    end
  end

  // COLUMN PAIRS
  sart_clock_gate u_west_gate (
    .clk       (clk),
    .enable    (pair_load),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (west_clk)
  );

  sart_clock_gate u_east_gate (
    .clk       (clk),
    .enable    (pair_load),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (east_clk)
  );

  for (genvar i = 0; i < 4; i++) begin : g_pair
    always_ff @(posedge west_clk) begin
      west_sum[i] <= {1'b0, column_sum[0][i]} + {1'b0, column_sum[1][i]};
    end

    always_ff @(posedge east_clk) begin
      east_sum[i] <= {1'b0, column_sum[3][i]} + {1'b0, column_sum[2][i]};
    end
  end

endmodule
