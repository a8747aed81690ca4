// Signed-by-unsigned product plus an addend, left in carry-save form for the next stage to add.
module sart_carry_save_product #(
  parameter int MULTIPLICAND_BITS = 17,                // signed
  parameter int MULTIPLIER_BITS   = 8,                 // unsigned
  parameter int WIDTH             = 25
) (
  input  logic [MULTIPLICAND_BITS-1:0] multiplicand,
  input  logic [MULTIPLIER_BITS-1:0]   multiplier,
  input  logic [WIDTH-1:0]             addend,
  output logic [WIDTH-1:0]             sum,
  output logic [WIDTH-1:0]             carry           // sum + carry is the result, modulo 2^WIDTH
);

  localparam int ROWS = MULTIPLIER_BITS + 1;

  // PARTIAL PRODUCTS
  logic [WIDTH-1:0] extended;
  logic [WIDTH-1:0] row [ROWS];

  assign extended = WIDTH'($signed(multiplicand));

  always_comb begin
    for (int j = 0; j < MULTIPLIER_BITS; j++)
      row[j] = multiplier[j] ? extended << j : '0;
    row[MULTIPLIER_BITS] = addend;
  end

  // 3:2 REDUCTION
  // Each pass turns every group of three rows into two; the loops are bounded by the row count.
  logic [WIDTH-1:0] level [ROWS];
  logic [WIDTH-1:0] next [ROWS];
  int               count;
  int               groups;

  always_comb begin
    for (int r = 0; r < ROWS; r++)
      level[r] = row[r];
    count = ROWS;
    for (int pass = 0; pass < ROWS; pass++) begin
      if (count > 2) begin
        groups = count / 3;
        for (int r = 0; r < ROWS; r++)
          next[r] = level[r];
        for (int g = 0; g < ROWS / 3; g++) begin
          if (g < groups) begin
            next[2*g]   = level[3*g] ^ level[3*g+1] ^ level[3*g+2];
            next[2*g+1] = ((level[3*g] & level[3*g+1]) | (level[3*g] & level[3*g+2])
                           | (level[3*g+1] & level[3*g+2])) << 1;
          end
        end
        for (int r = 0; r < ROWS; r++) begin
          if (r >= 3 * groups && r < count)
            next[r - groups] = level[r];
        end
        for (int r = 0; r < ROWS; r++)
          level[r] = next[r];
        count = count - groups;
      end
    end
    sum   = level[0];
    carry = level[1];
  end

endmodule
