// Reset synchronizer, active-low pin to active-high synchronous reset
module reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_n,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= reset_n;
    second_stage <= first_stage;
  end

  // pin straight through in test mode
  assign reset = test_mode ? ~reset_n : ~second_stage;

endmodule
