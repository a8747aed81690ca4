// Residual unit at the spine centre, from the sample queue to the residual broadcast.
module sart_residual
  import sart_pkg::*;
#(
  parameter int QUEUE_DEPTH = 4                        // a power of two
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // SEQUENCER
  input  logic         bin_issue,                      // round-trip cycle -2, takes the queue head
  output logic         samples_waiting,

  // SAMPLE QUEUE
  input  logic         sample_valid,
  input  logic [127:0] sample_data,

  // SPINE SUMS
  output logic         column_load,
  output logic         pair_load,
  input  logic [3:0][PSUM_BITS+1:0] west_sum,
  input  logic [3:0][PSUM_BITS+1:0] east_sum,

  // BROADCAST
  output logic         res_valid_west,
  output logic [63:0]  res_data_west,
  output logic         res_valid_east,
  output logic [63:0]  res_data_east
);

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int PRODUCT_BITS = SLICE_BITS + 17;      // difference times reciprocal
  localparam int LIVE_LOW     = 7;                     // lowest product bit kept in carry-save form

  logic [POINTER_BITS-1:0] write_slot;
  logic [QUEUE_DEPTH-1:0]  read_select;              // one-hot head of the queue
  logic [127:0]            head;
  logic [POINTER_BITS:0]   count;
  logic [127:0]            entry [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]  entry_clk;

  logic                    lead_valid;             // round-trip cycle -1
  logic [8:0]              stage_valid;            // bit k: round-trip cycle k
  logic [5:0]              line_load;
  logic [5:0]              line_clk;
  logic [127:0]            sample_line [6];        // entry k: round-trip cycle k - 1

  logic                    difference_clk;
  logic                    partial_clk;
  logic                    product_clk;
  logic                    residual_clk;
  logic                    west_clk;
  logic                    east_clk;

  logic signed [SLICE_BITS:0]  difference [4];
  logic [15:0]                 weight [4];
  logic [PRODUCT_BITS-1:LIVE_LOW] partial_sum [4];
  logic [PRODUCT_BITS-1:LIVE_LOW] partial_carry [4];
  logic signed [SLICE_BITS:0]  product [4];
  logic [63:0]                 residual;
  logic [63:0]                 residual_next;

  function automatic logic [PRODUCT_BITS-1:0] majority(
    input logic [PRODUCT_BITS-1:0] a,
    input logic [PRODUCT_BITS-1:0] b,
    input logic [PRODUCT_BITS-1:0] c
  );
    return (a & b) | (a & c) | (b & c);
  endfunction

  // SAMPLE QUEUE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot  <= '0;
      read_select <= QUEUE_DEPTH'(1);
      count       <= '0;
    end else begin
      if (sample_valid) begin
        write_slot <= write_slot + 1'b1;
      end
      if (bin_issue) begin
        read_select <= {read_select[QUEUE_DEPTH-2:0], read_select[QUEUE_DEPTH-1]};
      end
      count <= count + (POINTER_BITS + 1)'(sample_valid) - (POINTER_BITS + 1)'(bin_issue);
    end
  end

  // A bin issued in this cycle has already claimed the head
  assign samples_waiting = (count > (POINTER_BITS + 1)'(bin_issue));

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    sart_clock_gate u_gate (
      .clk       (clk),
      .enable    (sample_valid & (write_slot == POINTER_BITS'(e))),
      .reset     (!rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[e])
    );

    logic [127:0] word_q;

    always_ff @(posedge entry_clk[e]) begin
      word_q <= sample_data;
    end

    assign entry[e] = word_q;
  end

  // Head select
  always_comb begin
    head = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      head = head | ({128{read_select[e]}} & entry[e]);
    end
  end

  // ROUND-TRIP VALID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_valid  <= 1'b0;
      stage_valid <= 9'd0;
    end else begin
      lead_valid  <= bin_issue;
      stage_valid <= {stage_valid[7:0], lead_valid};
    end
  end

  assign column_load = stage_valid[2];
  assign pair_load   = stage_valid[3];

  // SAMPLE ALIGNMENT
  // The head leaves the queue when its bin is issued and travels with the bin up
  // to cycle 4, which frees the entry early and keeps the queue at four entries.
  assign line_load = {stage_valid[3:0], lead_valid, bin_issue};

  for (genvar k = 0; k < 6; k++) begin : g_line
    sart_clock_gate u_gate (
      .clk       (clk),
      .enable    (line_load[k]),
      .reset     (!rst_n),
      .scan_en   (scan_en),
      .gated_clk (line_clk[k])
    );

    logic [127:0] word_q;

    if (k == 0) begin : g_head
      always_ff @(posedge line_clk[k]) begin
        word_q <= head;
      end
    end else begin : g_delay
      always_ff @(posedge line_clk[k]) begin
        word_q <= sample_line[k - 1];
      end
    end

    assign sample_line[k] = word_q;
  end

  // CYCLE 5: SAMPLE MINUS SLICE SUM
  // One carry-save step and one carry-propagate add. The two increments of the
  // negated sums ride in bit 0 of the shifted sample and bit 0 of the carry word.
  sart_clock_gate u_difference_gate (
    .clk       (clk),
    .enable    (stage_valid[4]),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (difference_clk)
  );

  for (genvar i = 0; i < 4; i++) begin : g_difference
    logic [SLICE_BITS:0]     sample_term;
    logic [SLICE_BITS:0]     west_term;
    logic [SLICE_BITS:0]     east_term;
    logic [SLICE_BITS:0]     save_sum;
    logic [SLICE_BITS:0]     save_carry;
    logic [SLICE_BITS-1:0]   save_majority;

    assign sample_term   = {{(SLICE_BITS - 23){1'b0}}, sample_line[5][32 * i +: 16], 8'd1};
    assign west_term     = ~{2'd0, west_sum[i]};
    assign east_term     = ~{2'd0, east_sum[i]};
    assign save_sum      = sample_term ^ west_term ^ east_term;
    assign save_majority = (sample_term[SLICE_BITS-1:0] & west_term[SLICE_BITS-1:0])
                         | (sample_term[SLICE_BITS-1:0] & east_term[SLICE_BITS-1:0])
                         | (west_term[SLICE_BITS-1:0] & east_term[SLICE_BITS-1:0]);
    assign save_carry    = {save_majority, 1'b1};

    always_ff @(posedge difference_clk) begin
      difference[i] <= save_sum + save_carry;
      weight[i]     <= sample_line[5][32 * i + 16 +: 16];
    end
  end

  // CYCLE 6: PARTIAL PRODUCTS
  // Sixteen rows of the product and the rounding half are reduced to a sum and a
  // carry word by six carry-save levels, so cycle 8 is left with the saturation only.
  sart_clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (stage_valid[5]),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  for (genvar i = 0; i < 4; i++) begin : g_partial
    logic [PRODUCT_BITS-1:0] row [17];
    logic [PRODUCT_BITS-1:0] level1 [12];
    logic [PRODUCT_BITS-1:0] level2 [8];
    logic [PRODUCT_BITS-1:0] level3 [6];
    logic [PRODUCT_BITS-1:0] level4 [4];
    logic [PRODUCT_BITS-1:0] level5 [3];
    logic [PRODUCT_BITS-1:0] last_sum;
    logic [PRODUCT_BITS-1:0] last_carry;

    always_comb begin
      for (int j = 0; j < 16; j++) begin
        row[j] = weight[i][j] ? (PRODUCT_BITS'(difference[i]) << j) : '0;
      end
      row[16] = PRODUCT_BITS'(32768);

      for (int k = 0; k < 5; k++) begin
        level1[2 * k]     = row[3 * k] ^ row[3 * k + 1] ^ row[3 * k + 2];
        level1[2 * k + 1] = majority(row[3 * k], row[3 * k + 1], row[3 * k + 2]) << 1;
      end
      level1[10] = row[15];
      level1[11] = row[16];

      for (int k = 0; k < 4; k++) begin
        level2[2 * k]     = level1[3 * k] ^ level1[3 * k + 1] ^ level1[3 * k + 2];
        level2[2 * k + 1] = majority(level1[3 * k], level1[3 * k + 1], level1[3 * k + 2]) << 1;
      end

      for (int k = 0; k < 2; k++) begin
        level3[2 * k]     = level2[3 * k] ^ level2[3 * k + 1] ^ level2[3 * k + 2];
        level3[2 * k + 1] = majority(level2[3 * k], level2[3 * k + 1], level2[3 * k + 2]) << 1;
      end
      level3[4] = level2[6];
      level3[5] = level2[7];

      for (int k = 0; k < 2; k++) begin
        level4[2 * k]     = level3[3 * k] ^ level3[3 * k + 1] ^ level3[3 * k + 2];
        level4[2 * k + 1] = majority(level3[3 * k], level3[3 * k + 1], level3[3 * k + 2]) << 1;
      end

      level5[0] = level4[0] ^ level4[1] ^ level4[2];
      level5[1] = majority(level4[0], level4[1], level4[2]) << 1;
      level5[2] = level4[3];

      last_sum   = level5[0] ^ level5[1] ^ level5[2];
      last_carry = majority(level5[0], level5[1], level5[2]) << 1;
    end

    // The carry word is zero below bit LIVE_LOW, so the sum's low bits never carry into the
    // product. They are not registered, which keeps the registers equal to the netlist's.
    always_ff @(posedge partial_clk) begin
      partial_sum[i]   <= last_sum[PRODUCT_BITS-1:LIVE_LOW];
      partial_carry[i] <= last_carry[PRODUCT_BITS-1:LIVE_LOW];
    end
  end

  // CYCLE 7: FINAL ADD
  sart_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (stage_valid[6]),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  for (genvar i = 0; i < 4; i++) begin : g_product
    logic [PRODUCT_BITS-1:LIVE_LOW] full;

    assign full = partial_sum[i] + partial_carry[i];

    always_ff @(posedge product_clk) begin
      product[i] <= full[PRODUCT_BITS-1:16];
    end
  end

  // CYCLE 8: SATURATION
  for (genvar i = 0; i < 4; i++) begin : g_saturate
    logic overflow;

    assign overflow = !((&product[i][SLICE_BITS:15]) | !(|product[i][SLICE_BITS:15]));

    assign residual_next[16 * i +: 16] = overflow ? {product[i][SLICE_BITS], {15{!product[i][SLICE_BITS]}}}
                                                  : product[i][15:0];
  end

  sart_clock_gate u_residual_gate (
    .clk       (clk),
    .enable    (stage_valid[7]),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (residual_clk)
  );

  always_ff @(posedge residual_clk) begin
    residual <= residual_next;
  end

  // CYCLE 9: BROADCAST REPEATERS
  sart_clock_gate u_west_gate (
    .clk       (clk),
    .enable    (stage_valid[8]),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (west_clk)
  );

  sart_clock_gate u_east_gate (
    .clk       (clk),
    .enable    (stage_valid[8]),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (east_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid_west <= 1'b0;
      res_valid_east <= 1'b0;
    end else begin
      res_valid_west <= stage_valid[8];
      res_valid_east <= stage_valid[8];
    end
  end

  always_ff @(posedge west_clk) begin
    res_data_west <= residual;
  end

  always_ff @(posedge east_clk) begin
    res_data_east <= residual;
  end

endmodule
