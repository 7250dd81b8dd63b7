// ASAP7 clock gate from its Liberty state table, which read_liberty leaves out
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always @*
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
