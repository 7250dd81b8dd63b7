// Signed multiply-add over slices of the multiplicand
//
// The unit forms multiplicand * multiplier + addend one multiplicand slice per
// cycle, lowest slice first, and takes the next operation in the last pass of
// the current one. Stage 2 reduces the slice times the whole multiplier, with
// the addend's slice, to carry-save rows, and stage 3 adds them to the
// accumulator shifted down one slice and retires its low bits. With accumulate
// set, the previous product is added as well, so two operations in a row
// with the second's addend zero give a sum of two products.
module serial_multiplier
  #(
    parameter int A_WIDTH = 38,
    parameter int B_WIDTH = 18,
    parameter int C_WIDTH = 41,
    parameter int A_SLICE = 13,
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
  localparam int A_EXTENDED = A_SLICES * A_SLICE;
  localparam int LOW_WIDTH = A_SLICE * (A_SLICES - 1);
  localparam int TOP_WIDTH = P_WIDTH - LOW_WIDTH;
  localparam int RANGE_WIDTH = A_SLICE + B_WIDTH + 2;
  localparam int ACCUMULATOR_WIDTH = TOP_WIDTH > RANGE_WIDTH ? TOP_WIDTH : RANGE_WIDTH;
  localparam int PASS_ROWS = B_WIDTH + 1;
  localparam logic [ACCUMULATOR_WIDTH-1:0] SLICE_MASK = ACCUMULATOR_WIDTH'((1 << A_SLICE) - 1);

  typedef logic [ACCUMULATOR_WIDTH-1:0] row_t;

  // Stage 1, operation
  logic                                active;
  logic [PASS_WIDTH-1:0]               pass;
  logic                                final_pass;
  logic signed [A_EXTENDED:0]          multiplicand_1;
  logic signed [B_WIDTH-1:0]           multiplier_1;
  logic signed [C_WIDTH-1:0]           addend_1;
  logic                                accumulate_1;
  logic [PASS_WIDTH-1:0]               last_pass_1;
  logic [TAG_WIDTH-1:0]                tag_1;

  // Stage 2, carry-save rows of one pass
  logic signed [A_SLICE:0]             factor_a;
  row_t                                factor_row;
  logic [PASS_ROWS-1:0][ACCUMULATOR_WIDTH-1:0] pass_rows;
  logic [1:0][ACCUMULATOR_WIDTH-1:0]   pass_sum;
  logic [1:0][ACCUMULATOR_WIDTH-1:0]   partial;
  logic                                valid_2;
  logic                                final_2;
  logic                                accumulate_2;
  logic [TAG_WIDTH-1:0]                tag_2;

  // Stage 3, accumulation
  logic [3:0][ACCUMULATOR_WIDTH-1:0]   accumulation_rows;
  logic [1:0][ACCUMULATOR_WIDTH-1:0]   accumulation_sum;
  logic signed [ACCUMULATOR_WIDTH-1:0] total;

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

  // Multiplicand and addend move down one slice a pass
  always_ff @(posedge clock) begin
    if (in_valid && in_ready) begin
      multiplicand_1 <= (A_EXTENDED + 1)'(multiplicand);
      addend_1 <= addend;
    end else if (active) begin
      multiplicand_1 <= multiplicand_1 >>> A_SLICE;
      addend_1 <= addend_1 >>> A_SLICE;
    end
  end

  always_ff @(posedge clock) begin
    if (in_valid && in_ready) begin
      multiplier_1 <= multiplier;
      accumulate_1 <= accumulate;
      last_pass_1 <= last_pass;
      tag_1 <= in_tag;
    end
  end

  // Multiplicand slice of this pass. The last pass of an operation carries the
  // sign, which is the bit above its slice.
  assign factor_a = $signed({final_pass && multiplicand_1[A_SLICE], multiplicand_1[A_SLICE-1:0]});
  assign factor_row = ACCUMULATOR_WIDTH'(factor_a);

  // One row per multiplier bit. The top bit weighs -2^(B_WIDTH-1), so its row
  // is inverted and the one that completes the negation enters bit 0 of row 1,
  // which is always clear. The last row is the addend's part of this pass.
  always_comb begin
    for (int j = 0; j < B_WIDTH - 1; j++) begin
      pass_rows[j] = multiplier_1[j] ? factor_row << j : '0;
    end
    pass_rows[B_WIDTH-1] = multiplier_1[B_WIDTH-1] ? ~(factor_row << (B_WIDTH - 1)) : '0;
    pass_rows[1][0] = multiplier_1[B_WIDTH-1];
    if (final_pass) begin
      pass_rows[B_WIDTH] = ACCUMULATOR_WIDTH'(addend_1);
    end else begin
      pass_rows[B_WIDTH] = ACCUMULATOR_WIDTH'(addend_1) & SLICE_MASK;
    end
  end

  carry_save_tree #(
    .WIDTH       (ACCUMULATOR_WIDTH),
    .ROWS        (PASS_ROWS),
    .OUTPUT_ROWS (2)
  ) pass_tree (
    .rows   (pass_rows),
    .result (pass_sum)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= active;
    end
  end

  always_ff @(posedge clock) begin
    partial <= pass_sum;
    final_2 <= final_pass;
    accumulate_2 <= accumulate_1;
    tag_2 <= tag_1;
  end

  // Stage 3, the pass in carry-save form, the shifted accumulator and, with
  // accumulate, the slice of the previous product
  assign accumulation_rows[1:0] = partial;

  always_comb begin
    if (!accumulate_2) begin
      accumulation_rows[3] = '0;
    end else if (final_2) begin
      accumulation_rows[3] = ACCUMULATOR_WIDTH'(product);
    end else begin
      accumulation_rows[3] = ACCUMULATOR_WIDTH'(product) & SLICE_MASK;
    end
  end

  carry_save_tree #(
    .WIDTH       (ACCUMULATOR_WIDTH),
    .ROWS        (4),
    .OUTPUT_ROWS (2)
  ) accumulation_tree (
    .rows   (accumulation_rows),
    .result (accumulation_sum)
  );

  prefix_adder #(
    .WIDTH (ACCUMULATOR_WIDTH)
  ) accumulation_adder (
    .addend_a (accumulation_sum[0]),
    .addend_b (accumulation_sum[1]),
    .sum      (total)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_2 && final_2;
    end
  end

  // Accumulator, retired slices and product. The slices enter the low
  // register from the top, so an operation that ends early leaves them in its
  // upper part. While an accumulating operation runs, the product moves down
  // one slice a pass, so each pass finds its slice of the previous product at
  // the bottom.
  if (A_SLICES > 1) begin : retired
    logic                                      first_2;
    logic [PASS_WIDTH-1:0]                     pass_2;
    logic signed [ACCUMULATOR_WIDTH-1:0]       accumulator;
    logic [LOW_WIDTH-1:0]                      low;
    logic signed [ACCUMULATOR_WIDTH+LOW_WIDTH-1:0] joined;

    always_ff @(posedge clock) begin
      first_2 <= (pass == '0);
      pass_2 <= pass;
    end

    assign accumulation_rows[2] = first_2 ? '0 : ACCUMULATOR_WIDTH'(accumulator >>> A_SLICE);

    always_ff @(posedge clock) begin
      if (valid_2) begin
        accumulator <= total;
      end
    end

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
      end else if (valid_2 && accumulate_2) begin
        product <= product >>> A_SLICE;
      end
    end
  end else begin : whole
    assign accumulation_rows[2] = '0;

    always_ff @(posedge clock) begin
      if (valid_2 && final_2) begin
        product <= P_WIDTH'(total);
        out_tag <= tag_2;
      end
    end
  end

endmodule
