// Tone times a conjugated QPSK pilot, from I + Q and I - Q of the tone
module pilot_product (
  input  logic signed [16:0] tone_sum,
  input  logic signed [16:0] tone_difference,
  input  logic               pilot_i,
  input  logic               pilot_q,
  output logic signed [17:0] product_i,
  output logic signed [17:0] product_q
);

  logic               same_signs;
  logic signed [17:0] magnitude_i;
  logic signed [17:0] magnitude_q;

  // pilot (1 - 2 pilot_i) + j (1 - 2 pilot_q)
  assign same_signs = pilot_i == pilot_q;
  assign magnitude_i = same_signs ? 18'(tone_sum) : 18'(tone_difference);
  assign magnitude_q = same_signs ? 18'(tone_difference) : 18'(tone_sum);
  assign product_i = pilot_i ? -magnitude_i : magnitude_i;
  assign product_q = pilot_q ? magnitude_q : -magnitude_q;

endmodule
