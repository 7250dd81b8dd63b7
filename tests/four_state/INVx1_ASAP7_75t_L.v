// ASAP7 inverter
module INVx1_ASAP7_75t_L (
  input  A,
  output Y
);

  assign Y = ~A;

endmodule
