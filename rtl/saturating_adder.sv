// Signed sum clamped to the width, sat(a + b, WIDTH)
module saturating_adder #(
  parameter int WIDTH = 26
) (
  input  logic signed [WIDTH-1:0] addend_a,
  input  logic signed [WIDTH-1:0] addend_b,
  output logic signed [WIDTH-1:0] sum
);

  logic [WIDTH-1:0] raw_sum;
  logic             overflow;
  logic [WIDTH-1:0] limit;

  prefix_adder #(
    .WIDTH(WIDTH)
  ) u_adder (
    .addend_a(addend_a),
    .addend_b(addend_b),
    .sum(raw_sum)
  );

  // overflow when both signs agree and the result sign differs
  assign overflow = (addend_a[WIDTH-1] == addend_b[WIDTH-1]) && (raw_sum[WIDTH-1] != addend_a[WIDTH-1]);
  assign limit = {addend_a[WIDTH-1], {(WIDTH-1){~addend_a[WIDTH-1]}}};
  assign sum = overflow ? limit : raw_sum;

endmodule
