// Table-seeded reciprocal with one Newton step
//
// The unit returns a mantissa y (Q1.16) and an exponent e with 1/d close to
// y 2^(-16-e). It normalizes d to u = 2^23 + f, looks up the seed y0, forms
// c = 2^16 - t with t = rnd(u y0, 23), and returns y0 + rnd(y0 c, 16), which
// equals rnd(y0 (2^17 - t), 16). The three products share one pipelined
// multiplier, so a divisor can enter every second or third cycle and its
// result leaves thirteen cycles later with its tag.
module reciprocal
  #(
    parameter int TAG_WIDTH = 1
  )
  (
    input  logic                 clock,
    input  logic                 reset,
    input  logic                 in_valid,
    output logic                 in_ready,
    input  logic [31:0]          divisor,
    input  logic [TAG_WIDTH-1:0] in_tag,
    output logic                 out_valid,
    output logic [16:0]          mantissa,
    output logic [4:0]           exponent,
    output logic [TAG_WIDTH-1:0] out_tag
  );

  localparam int LATENCY = 13;

  // Seed table, 2^23 / (129 + 2i) rounded half up
  function automatic logic [63:0][15:0] seed_values();
    logic [63:0][15:0] values;
    for (int i = 0; i < 64; i++) begin
      values[i] = 16'(((1 << 24) + 129 + 2 * i) / (2 * (129 + 2 * i)));
    end
    return values;
  endfunction

  localparam logic [63:0][15:0] SEED = seed_values();

  logic [LATENCY:1]     valid;
  logic [TAG_WIDTH-1:0] tag [1:LATENCY-1];
  logic [4:0]           exponent_stage [3:LATENCY-1];
  logic [15:0]          seed [4:LATENCY-1];

  logic [31:0]         divisor_1;
  logic [31:0]         coarse;
  logic [1:0]          coarse_zeros;
  logic [31:0]         coarse_2;
  logic [1:0]          coarse_zeros_2;
  logic [31:0]         normalized;
  logic [4:0]          leading_zeros;
  logic [22:0]         fraction_3;
  logic [22:0]         fraction_4;
  logic [10:0]         fraction_5;
  logic [15:0]         low_product_8;
  logic [10:0]         estimate_9;
  logic signed [10:0]  correction;

  logic                multiply_issue;
  logic                multiply_ready;
  logic signed [16:0]  factor_seed;
  logic signed [12:0]  factor;
  logic                product_valid;
  logic signed [31:0]  product;
  logic                product_tag;

  logic [3:0][21:0]    estimate_rows;
  logic [1:0][21:0]    estimate_sum;
  logic [21:0]         estimate_total;
  logic [2:0][17:0]    refine_rows;
  logic [1:0][17:0]    refine_sum;
  logic [17:0]         refined;
  logic                unused_product;
  logic                unused_estimate;

  // The multiplier serves a divisor 4, 5 and 9 cycles after it enters, so a new
  // divisor must not follow one by 1, 4 or 5 cycles.
  assign in_ready = !(valid[1] || valid[4] || valid[5]);
  assign out_valid = valid[LATENCY];

  // Valid chain
  always_ff @(posedge clock) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[LATENCY-1:1], in_valid && in_ready};
    end
  end

  // Tag, exponent and seed travel with the divisor
  always_ff @(posedge clock) begin
    tag[1] <= in_tag;
    for (int s = 2; s < LATENCY; s++) begin
      tag[s] <= tag[s-1];
    end
    for (int s = 4; s < LATENCY; s++) begin
      exponent_stage[s] <= exponent_stage[s-1];
    end
    for (int s = 5; s < LATENCY; s++) begin
      seed[s] <= seed[s-1];
    end
  end

  // Stage 1, input
  always_ff @(posedge clock) begin
    divisor_1 <= divisor;
  end

  // Leading-one normalization over two stages, the 16- and 8-bit steps first.
  // A divisor of zero leaves bit 31 clear and all five shifts taken, so forcing
  // bit 23 of u and inverting the count gives the result of a divisor of one.
  always_comb begin
    coarse = divisor_1;
    coarse_zeros = '0;
    if (coarse[31:16] == '0) begin
      coarse = coarse << 16;
      coarse_zeros[1] = 1'b1;
    end
    if (coarse[31:24] == '0) begin
      coarse = coarse << 8;
      coarse_zeros[0] = 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    coarse_2 <= coarse;
    coarse_zeros_2 <= coarse_zeros;
  end

  always_comb begin
    normalized = coarse_2;
    leading_zeros = {coarse_zeros_2, 3'b000};
    if (normalized[31:28] == '0) begin
      normalized = normalized << 4;
      leading_zeros[2] = 1'b1;
    end
    if (normalized[31:30] == '0) begin
      normalized = normalized << 2;
      leading_zeros[1] = 1'b1;
    end
    if (!normalized[31]) begin
      normalized = normalized << 1;
      leading_zeros[0] = 1'b1;
    end
  end

  // Stage 3, fraction f of u
  always_ff @(posedge clock) begin
    fraction_3 <= normalized[30:8];
    exponent_stage[3] <= ~leading_zeros;
  end

  // Stage 4, seed. The seed is registered before any use, so synthesis finds
  // no register that it could move back across the table into the
  // normalization.
  always_ff @(posedge clock) begin
    seed[4] <= SEED[fraction_3[22:17]];
    fraction_4 <= fraction_3;
    fraction_5 <= fraction_4[22:12];
  end

  // Shared multiplier: the low half of f with y0 in stage 4, the high half of f
  // with y0 in stage 5, then c with y0 in stage 9. Each product is ready three
  // stages after its operands.
  assign multiply_issue = valid[4] || valid[5] || valid[9];

  always_comb begin
    if (valid[4]) begin
      factor_seed = $signed({1'b0, seed[4]});
      factor = $signed({1'b0, fraction_4[11:0]});
    end else if (valid[5]) begin
      factor_seed = $signed({1'b0, seed[5]});
      factor = $signed({2'b00, fraction_5});
    end else begin
      factor_seed = $signed({1'b0, seed[9]});
      factor = 13'(correction);
    end
  end

  serial_multiplier #(
    .A_WIDTH   (17),
    .B_WIDTH   (13),
    .C_WIDTH   (1),
    .A_SLICE   (17),
    .P_WIDTH   (32),
    .TAG_WIDTH (1)
  ) product_unit (
    .clock        (clock),
    .reset        (reset),
    .in_valid     (multiply_issue),
    .in_ready     (multiply_ready),
    .multiplicand (factor_seed),
    .multiplier   (factor),
    .addend       (1'b0),
    .accumulate   (1'b0),
    .last_pass    (1'b0),
    .in_tag       (1'b0),
    .out_valid    (product_valid),
    .product      (product),
    .out_tag      (product_tag)
  );

  // The schedule alone tells when a product is ready, and no product needs
  // more than 30 bits
  assign unused_product = ^{multiply_ready, product_valid, product_tag, product[31:30]};

  // Stage 8, keep the low product. Its low 12 bits cannot carry into bit 23
  // of f y0 + 2^22, so they are dropped.
  always_ff @(posedge clock) begin
    low_product_8 <= product[27:12];
  end

  // Stage 9, y0 + rnd(f y0, 23) modulo 2^11, from bits 21 to 11 of
  // y0 2^11 + (high product) + (low product) / 2^12 + 2^10
  assign estimate_rows = {22'(seed[8]) << 11, product[21:0], 22'(low_product_8), 22'(1 << 10)};

  carry_save_tree #(
    .WIDTH       (22),
    .ROWS        (4),
    .OUTPUT_ROWS (2)
  ) estimate_tree (
    .rows   (estimate_rows),
    .result (estimate_sum)
  );

  prefix_adder #(
    .WIDTH (22)
  ) estimate_adder (
    .addend_a (estimate_sum[0]),
    .addend_b (estimate_sum[1]),
    .sum      (estimate_total)
  );

  assign unused_estimate = ^estimate_total[10:0];

  always_ff @(posedge clock) begin
    estimate_9 <= estimate_total[21:11];
  end

  // c = 2^16 - t lies within plus or minus 508, so 11 bits of -t give it
  assign correction = $signed(-estimate_9);

  // Stage 13, y = min(y0 + rnd(y0 c, 16), 65536)
  assign refine_rows = {18'(seed[LATENCY-1]), 18'($signed(product[29:16])), 18'(product[15])};

  carry_save_tree #(
    .WIDTH       (18),
    .ROWS        (3),
    .OUTPUT_ROWS (2)
  ) refine_tree (
    .rows   (refine_rows),
    .result (refine_sum)
  );

  prefix_adder #(
    .WIDTH (18)
  ) refine_adder (
    .addend_a (refine_sum[0]),
    .addend_b (refine_sum[1]),
    .sum      (refined)
  );

  always_ff @(posedge clock) begin
    if (refined > 18'd65536) begin
      mantissa <= 17'd65536;
    end else begin
      mantissa <= refined[16:0];
    end
    exponent <= exponent_stage[LATENCY-1];
    out_tag <= tag[LATENCY-1];
  end

endmodule
