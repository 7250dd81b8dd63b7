// Table-seeded reciprocal with one Newton step
//
// The unit returns a mantissa y (Q1.16) and an exponent e with 1/d close to
// y 2^(-16-e). It normalizes d to u = 2^23 + f, looks up the seed y0, forms
// c = 2^16 - t with t = rnd(u y0, 23), and returns y0 + rnd(y0 c, 16), which
// equals rnd(y0 (2^17 - t), 16). The three products share one multiplier, so
// a divisor can enter every second or third cycle and its result leaves ten
// cycles later with its tag.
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

  localparam int LATENCY = 10;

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
  logic [4:0]           exponent_stage [2:LATENCY-1];
  logic [15:0]          seed [3:LATENCY-1];
  logic signed [10:0]   correction [6:7];

  logic [31:0]         divisor_1;
  logic [31:0]         normalized;
  logic [4:0]          leading_zeros;
  logic [22:0]         fraction_2;
  logic [10:0]         fraction_3;
  logic signed [12:0]  factor;
  logic [15:0]         factor_seed;
  logic signed [29:0]  core_result;
  logic [15:0]         low_product_5;
  logic [16:0]         estimate_offset;
  logic [17:0]         refined;

  // The multiplier serves a divisor 3, 4 and 8 cycles after it enters, so a new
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
    for (int s = 3; s < LATENCY; s++) begin
      exponent_stage[s] <= exponent_stage[s-1];
    end
    for (int s = 4; s < LATENCY; s++) begin
      seed[s] <= seed[s-1];
    end
    correction[7] <= correction[6];
  end

  // Stage 1, input
  always_ff @(posedge clock) begin
    divisor_1 <= divisor;
  end

  // Leading-one normalization. A divisor of zero leaves bit 31 clear and all
  // five shifts taken, so forcing bit 23 of u and inverting the count gives the
  // result of a divisor of one.
  always_comb begin
    normalized = divisor_1;
    leading_zeros = '0;
    if (normalized[31:16] == '0) begin
      normalized = normalized << 16;
      leading_zeros[4] = 1'b1;
    end
    if (normalized[31:24] == '0) begin
      normalized = normalized << 8;
      leading_zeros[3] = 1'b1;
    end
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

  // Stage 2, fraction f of u
  always_ff @(posedge clock) begin
    fraction_2 <= normalized[30:8];
    exponent_stage[2] <= ~leading_zeros;
  end

  // Stage 3, seed
  always_ff @(posedge clock) begin
    fraction_3 <= fraction_2[22:12];
    seed[3] <= SEED[fraction_2[22:17]];
  end

  // Shared multiplier. Its operands are chosen a cycle ahead into registers:
  // the low half of f with y0, the high half of f with y0, then c with y0.
  always_ff @(posedge clock) begin
    if (valid[2]) begin
      factor <= $signed({1'b0, fraction_2[11:0]});
      factor_seed <= SEED[fraction_2[22:17]];
    end else if (valid[3]) begin
      factor <= $signed({2'b00, fraction_3});
      factor_seed <= seed[3];
    end else begin
      factor <= 13'(correction[7]);
      factor_seed <= seed[7];
    end
  end

  always_ff @(posedge clock) begin
    core_result <= factor * $signed({1'b0, factor_seed});
  end

  // Stage 5, keep the low product. Its low 12 bits cannot carry into bit 23
  // of f y0 + 2^22, so they are dropped.
  always_ff @(posedge clock) begin
    low_product_5 <= core_result[27:12];
  end

  // Stage 6, c = 2^16 - t with t = y0 + rnd(f y0, 23), within plus or minus 508
  assign estimate_offset = 17'((28'(core_result[26:0]) + 28'(low_product_5) + 28'(1 << 10)) >> 11);

  always_ff @(posedge clock) begin
    correction[6] <= 11'(18'h10000 - 18'(seed[5]) - 18'(estimate_offset));
  end

  // Stage 10, y = min(y0 + rnd(y0 c, 16), 65536)
  assign refined = 18'(seed[LATENCY-1]) + 18'($signed(core_result[29:16])) + 18'(core_result[15]);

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
