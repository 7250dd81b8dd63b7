// Clock select for a static test_mode, test_clock when it is high
module clock_mux (
  input  logic test_mode,
  input  logic functional_clock,
  input  logic test_clock,
  output logic clock
);

  logic functional_select;

  // ASAP7 has no mux cell. An AND-OR cell passes one clock cleanly while its
  // select is still, and both resets are asserted after test_mode falls.
  INVx1_ASAP7_75t_L u_select_inverter (
    .A(test_mode),
    .Y(functional_select)
  );

  AO22x2_ASAP7_75t_L u_select (
    .A1(test_clock),
    .A2(test_mode),
    .B1(functional_clock),
    .B2(functional_select),
    .Y(clock)
  );

endmodule
