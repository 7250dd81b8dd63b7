// Tap store macro with its own clock gate
module sram_256x64 (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [63:0]  wd_in,
  output logic [63:0]  rd_out
);

  logic gate_enable;
  logic macro_clock;

  assign gate_enable = ce_in | reset;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_enable),
    .gated_clk(macro_clock)
  );

  fakeram_256x64 u_macro (
    .clk(macro_clock),
    .ce_in(ce_in),
    .we_in(we_in),
    .addr_in(addr_in),
    .wd_in(wd_in),
    .rd_out(rd_out)
  );

endmodule
