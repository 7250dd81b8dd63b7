// Arithmetic right shift with round bit, for round-half-up narrowing
//
// The registered stage shifts a product right by 0 to 63 bits and keeps the
// last bit shifted out, so shifted + round_bit is rnd(product, shift) of the
// specification. in_range tells whether the shifted value fits F_WIDTH signed
// bits. When it does not, the owner saturates by negative alone, because the
// value then lies beyond any narrower output range.
module rounding_shifter
  #(
    parameter int P_WIDTH = 56,
    parameter int F_WIDTH = 38
  )
  (
    input  logic                      clock,
    input  logic signed [P_WIDTH-1:0] product,
    input  logic [5:0]                shift,
    output logic signed [F_WIDTH-1:0] shifted,
    output logic                      round_bit,
    output logic                      in_range,
    output logic                      negative
  );

  logic signed [P_WIDTH:0] extended;

  assign extended = $signed({product, 1'b0}) >>> shift;

  always_ff @(posedge clock) begin
    shifted <= extended[F_WIDTH:1];
    round_bit <= extended[0];
    in_range <= (extended[P_WIDTH:F_WIDTH] == '0) || (extended[P_WIDTH:F_WIDTH] == '1);
    negative <= product[P_WIDTH-1];
  end

endmodule
