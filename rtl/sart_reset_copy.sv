// Registered copy of the synchronized clk reset for one unit or tile.
module sart_reset_copy (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  // Kept, because synthesis would otherwise merge every copy of one reset into a single flop
  (* keep *) always_ff @(posedge clk) begin
    rst_n_out <= rst_n_in;
  end

endmodule
