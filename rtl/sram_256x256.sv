// Symbol buffer macro with its own clock gate
module sram_256x256 (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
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

  fakeram7_256x256 u_macro (
    .clk(macro_clock),
    .ce_in(ce_in),
    .we_in(we_in),
    .addr_in(addr_in),
    .wd_in(wd_in),
    .rd_out(rd_out)
  );

endmodule
