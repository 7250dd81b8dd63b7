// Signed multiply-add over slices of the multiplicand
//
// The unit forms multiplicand * multiplier + addend one multiplicand slice per
// cycle, lowest slice first, and takes the next operation in the last pass of
// the current one. Stage 2 forms the partial products of one slice, and stage 3
// adds them to the accumulator shifted right by one slice and retires its low
// bits. With accumulate set, the previous product replaces the addend, so two
// operations in a row give a sum of two products.
module serial_multiplier
  #(
    parameter int A_WIDTH = 38,
    parameter int B_WIDTH = 18,
    parameter int C_WIDTH = 41,
    parameter int A_SLICE = 13,
    parameter int B_SLICE = 18,
    parameter int P_WIDTH = 56,
    parameter int TAG_WIDTH = 1,
    localparam int A_SLICES = (A_WIDTH + A_SLICE - 1) / A_SLICE,
    localparam int PASS_WIDTH = A_SLICES > 1 ? $clog2(A_SLICES) : 1
  )
  (
    input  logic                      clock,
    input  logic                      reset,
    input  logic                      in_valid,
    output logic                      in_ready,
    input  logic signed [A_WIDTH-1:0] multiplicand,
    input  logic signed [B_WIDTH-1:0] multiplier,
    input  logic signed [C_WIDTH-1:0] addend,
    input  logic                      accumulate,
    input  logic [PASS_WIDTH-1:0]     last_pass,
    input  logic [TAG_WIDTH-1:0]      in_tag,
    output logic                      out_valid,
    output logic signed [P_WIDTH-1:0] product,
    output logic [TAG_WIDTH-1:0]      out_tag
  );

  // An operation that ends before the last slice must have a multiplicand that
  // fits (last_pass + 1) * A_SLICE + 1 signed bits, and a product that fits the
  // accumulator and the slices retired before it.
  localparam int B_SLICES = (B_WIDTH + B_SLICE - 1) / B_SLICE;
  localparam int A_EXTENDED = A_SLICES * A_SLICE;
  localparam int B_EXTENDED = B_SLICES * B_SLICE;
  localparam int PARTIAL_WIDTH = A_SLICE + B_SLICE + 2;
  localparam int LOW_WIDTH = A_SLICE * (A_SLICES - 1);
  localparam int TOP_WIDTH = P_WIDTH - LOW_WIDTH;
  localparam int RANGE_WIDTH = A_SLICE + B_EXTENDED + 2;
  localparam int ACCUMULATOR_WIDTH = TOP_WIDTH > RANGE_WIDTH ? TOP_WIDTH : RANGE_WIDTH;
  localparam int ROWS = B_SLICES + 2;

  // Stage 1, operation
  logic                                active;
  logic [PASS_WIDTH-1:0]               pass;
  logic                                final_pass;
  logic signed [A_EXTENDED:0]          multiplicand_1;
  logic signed [B_EXTENDED-1:0]        multiplier_1;
  logic signed [C_WIDTH-1:0]           addend_1;
  logic                                accumulate_1;
  logic [PASS_WIDTH-1:0]               last_pass_1;
  logic [TAG_WIDTH-1:0]                tag_1;

  // Stage 2, partial products of one pass
  logic signed [A_SLICE:0]             factor_a;
  logic signed [PARTIAL_WIDTH-1:0]     partial [B_SLICES];
  logic signed [ACCUMULATOR_WIDTH-1:0] addend_2;
  logic                                valid_2;
  logic                                first_2;
  logic                                final_2;
  logic                                accumulate_2;
  logic [PASS_WIDTH-1:0]               pass_2;
  logic [TAG_WIDTH-1:0]                tag_2;

  // Stage 3, accumulation
  logic [ACCUMULATOR_WIDTH-1:0]        rows [ROWS];
  logic [ACCUMULATOR_WIDTH-1:0]        sum;
  logic [ACCUMULATOR_WIDTH-1:0]        carry;
  logic [ACCUMULATOR_WIDTH-1:0]        next_sum;
  logic signed [ACCUMULATOR_WIDTH-1:0] accumulator;
  logic signed [ACCUMULATOR_WIDTH-1:0] total;

  // Part of a P_WIDTH value that a pass adds: one unsigned slice, or on the
  // last pass everything from that slice up, with its sign
  function automatic logic signed [ACCUMULATOR_WIDTH-1:0] pass_slice(
      input logic signed [P_WIDTH-1:0] value,
      input logic [PASS_WIDTH-1:0]     index,
      input logic                      last);
    logic signed [ACCUMULATOR_WIDTH-1:0] shifted;
    shifted = ACCUMULATOR_WIDTH'(value >>> (32'(index) * A_SLICE));
    if (last) begin
      pass_slice = shifted;
    end else begin
      pass_slice = shifted & ACCUMULATOR_WIDTH'((1 << A_SLICE) - 1);
    end
  endfunction

  assign final_pass = active && (pass == last_pass_1);
  assign in_ready = !active || final_pass;

  always_ff @(posedge clock) begin
    if (reset) begin
      active <= 1'b0;
      pass <= '0;
    end else if (in_valid && in_ready) begin
      active <= 1'b1;
      pass <= '0;
    end else if (final_pass) begin
      active <= 1'b0;
    end else if (active) begin
      pass <= pass + 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (in_valid && in_ready) begin
      multiplicand_1 <= (A_EXTENDED + 1)'(multiplicand);
    end else if (active) begin
      multiplicand_1 <= multiplicand_1 >>> A_SLICE;
    end
  end

  always_ff @(posedge clock) begin
    if (in_valid && in_ready) begin
      multiplier_1 <= B_EXTENDED'(multiplier);
      addend_1 <= addend;
      accumulate_1 <= accumulate;
      last_pass_1 <= last_pass;
      tag_1 <= in_tag;
    end
  end

  // Multiplicand slice of this pass. The last pass of an operation carries the
  // sign, which is the bit above its slice.
  assign factor_a = $signed({final_pass && multiplicand_1[A_SLICE], multiplicand_1[A_SLICE-1:0]});

  for (genvar j = 0; j < B_SLICES; j++) begin : slice_b
    logic signed [B_SLICE:0] factor_b;

    if (j == B_SLICES - 1) begin : signed_b
      assign factor_b = $signed({multiplier_1[B_EXTENDED-1], multiplier_1[j*B_SLICE +: B_SLICE]});
    end else begin : unsigned_b
      assign factor_b = $signed({1'b0, multiplier_1[j*B_SLICE +: B_SLICE]});
    end

    always_ff @(posedge clock) begin
      partial[j] <= PARTIAL_WIDTH'(factor_a * factor_b);
    end

    assign rows[j] = ACCUMULATOR_WIDTH'(partial[j]) << (j * B_SLICE);
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= active;
    end
  end

  always_ff @(posedge clock) begin
    addend_2 <= pass_slice(P_WIDTH'(addend_1), pass, final_pass);
    first_2 <= (pass == '0);
    final_2 <= final_pass;
    accumulate_2 <= accumulate_1;
    pass_2 <= pass;
    tag_2 <= tag_1;
  end

  // Stage 3, carry-save sum of the partial products, the shifted accumulator
  // and the addend slice
  assign rows[B_SLICES] = first_2 ? '0 : ACCUMULATOR_WIDTH'(accumulator >>> A_SLICE);
  assign rows[B_SLICES+1] = accumulate_2 ? pass_slice(product, pass_2, final_2) : addend_2;

  always_comb begin
    sum = rows[0];
    carry = rows[1];
    next_sum = '0;
    for (int r = 2; r < ROWS; r++) begin
      next_sum = sum ^ carry ^ rows[r];
      carry = ((sum & carry) | (sum & rows[r]) | (carry & rows[r])) << 1;
      sum = next_sum;
    end
  end

  assign total = sum + carry;

  always_ff @(posedge clock) begin
    if (valid_2) begin
      accumulator <= total;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_2 && final_2;
    end
  end

  // Retired slices and product. The slices enter the low register from the
  // top, so an operation that ends early leaves them in its upper part.
  if (A_SLICES > 1) begin : retired
    logic [LOW_WIDTH-1:0]                      low;
    logic signed [ACCUMULATOR_WIDTH+LOW_WIDTH-1:0] joined;

    assign joined = {total, low};

    always_ff @(posedge clock) begin
      if (valid_2 && !final_2) begin
        low <= LOW_WIDTH'({total[A_SLICE-1:0], low} >> A_SLICE);
      end
    end

    always_ff @(posedge clock) begin
      if (valid_2 && final_2) begin
        product <= P_WIDTH'(joined >>> ((A_SLICES - 1 - 32'(pass_2)) * A_SLICE));
        out_tag <= tag_2;
      end
    end
  end else begin : whole
    always_ff @(posedge clock) begin
      if (valid_2 && final_2) begin
        product <= P_WIDTH'(total);
        out_tag <= tag_2;
      end
    end
  end

endmodule
