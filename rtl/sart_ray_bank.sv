// Ray bank of one lane on the 128 x 64 two-port register file.
module sart_ray_bank (
  input  logic        clk,
  input  logic        reset,                           // synchronized, active high; checks only
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask                       // 1 writes the bit
);

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

  // READ AFTER WRITE
  // A read in the cycle of a write to its entry, or in the cycle before, misses that write. The
  // lane keeps no bypass, because its flushes of one entry are at least three cycles apart.
  logic       previous_read;
  logic [6:0] previous_address;

  always_ff @(posedge clk) begin
    previous_read <= read_enable;
    previous_address <= read_address;
  end

  // The check is armed by the first reset. Before it the lane runs on whatever state power-up left,
  // which an all-ones start makes busy. The two bits start in neither all-zeros nor all-ones state
  // armed, and drive nothing, so synthesis removes them.
  logic [1:0] armed;

  always_ff @(posedge clk) begin
    if (reset)
      armed <= 2'b10;
  end

  always_ff @(posedge clk) begin
    if (write_enable && armed == 2'b10) begin
      assert (!(read_enable && read_address == write_address));
      assert (!(previous_read && previous_address == write_address));
    end
  end

endmodule
