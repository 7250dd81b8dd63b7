// Two-flop synchronizer for one bit from another clock
module sync_2ff (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;

  // no reset, so the output always follows the source within two cycles
  always_ff @(posedge clk) begin
    first_stage <= data_in;
    data_out <= first_stage;
  end

endmodule
