// Faulty model of the kit's clock gate that sees only the wrapper's functional enable.
module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enabled;

  // The upward name reaches the wrapper's enable before the reset term is added to it
  always @*
    if (!CLK)
      enabled = sart_clock_gate.enable | SE;

  assign GCLK = CLK & enabled;

endmodule
