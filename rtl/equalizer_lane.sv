// Deconvolution lane: s = c0 r(k) + 2 cp r(k-1) + 2 cm r(k+1) for one tone a
// cycle, rounded and saturated.
//
// Each component of s is the sum of six exact products, formed as radix-4
// Booth partial products of the taps and reduced in carry-save form. The first
// stage registers seven carry-save rows, the second reduces them to two and
// adds the low 13 bits, and the third adds the upper bits and saturates. The
// Booth digits of the taps are registered one cycle ahead, so the taps given
// in one cycle apply to the tones given in the next.
module equalizer_lane
  import ussela_pnt_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        in_valid,
  input  layer_taps_t taps,
  input  logic [31:0] tone_previous,
  input  logic [31:0] tone_current,
  input  logic [31:0] tone_next,
  output logic        out_valid,
  output logic [31:0] out_tone
);

  // The sum is formed modulo 2^29, which holds every s + 2^9 exactly
  localparam int WIDTH = 29;
  localparam int CENTER_DIGITS = 6;
  localparam int SIDE_DIGITS = 4;
  localparam int ROWS = 2 * CENTER_DIGITS + 4 * SIDE_DIGITS + 1;
  localparam int CARRY_ROWS = 7;

  typedef struct packed {
    logic negative;
    logic one;
    logic two;
  } booth_digit_t;

  typedef booth_digit_t [CENTER_DIGITS-1:0] center_digits_t;
  typedef booth_digit_t [SIDE_DIGITS-1:0] side_digits_t;
  typedef logic [WIDTH-1:0] row_t;

  // Booth digit of three tap bits
  function automatic booth_digit_t booth(input logic [2:0] bits);
    booth_digit_t digit;
    digit.negative = bits[2];
    digit.one = bits[1] ^ bits[0];
    digit.two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    return digit;
  endfunction

  function automatic center_digits_t center_digits(input logic [11:0] tap);
    center_digits_t digits;
    logic [12:0] extended;
    extended = {tap, 1'b0};
    for (int i = 0; i < CENTER_DIGITS; i++)
      digits[i] = booth(extended[2 * i +: 3]);
    return digits;
  endfunction

  function automatic side_digits_t side_digits(input logic [7:0] tap);
    side_digits_t digits;
    logic [8:0] extended;
    extended = {tap, 1'b0};
    for (int i = 0; i < SIDE_DIGITS; i++)
      digits[i] = booth(extended[2 * i +: 3]);
    return digits;
  endfunction

  // One partial product row: the 18-bit digit multiple with its sign bit
  // inverted, at its weight, and the negation bit of the row below it. The
  // constant row makes up for the inverted sign bits.
  function automatic row_t partial_row(input booth_digit_t digit, input logic negate,
                                       input logic [15:0] tone, input int shift,
                                       input logic carry, input logic [4:0] carry_position);
    logic [17:0] multiple;
    row_t row;
    multiple = ({18{digit.one}} & {{2{tone[15]}}, tone})
             | ({18{digit.two}} & {tone[15], tone, 1'b0});
    multiple = multiple ^ {18{digit.negative ^ negate}};
    multiple[17] = ~multiple[17];
    row = row_t'(multiple) << shift;
    if (shift > 1)
      row[carry_position] = carry;
    return row;
  endfunction

  // Rounding constant 2^9, less 2^17 at the weight of every row
  function automatic row_t sum_constant();
    row_t constant;
    constant = row_t'(512);
    for (int i = 0; i < CENTER_DIGITS; i++)
      constant = constant - row_t'(2) * (row_t'(1) << (17 + 2 * i));
    for (int i = 0; i < SIDE_DIGITS; i++)
      constant = constant - row_t'(4) * (row_t'(1) << (18 + 2 * i));
    return constant;
  endfunction

  localparam row_t CONSTANT = sum_constant();

  // Rows of a center product c0 t (weight 1) and a side product (weight 2).
  // A side product's last negation bit goes into bit 7 of the upper center
  // rows, which is free there.
  function automatic logic [CENTER_DIGITS-1:0][WIDTH-1:0] center_rows(
      input center_digits_t digits, input logic negate, input logic [15:0] tone,
      input logic [1:0] side_carries);
    logic [CENTER_DIGITS-1:0][WIDTH-1:0] rows;
    booth_digit_t digit;
    row_t row;
    logic carry;
    logic [4:0] carry_position;
    carry = 1'b0;
    carry_position = 5'd0;
    for (int i = 0; i < CENTER_DIGITS; i++) begin
      digit = digits[i];
      row = partial_row(digit, negate, tone, 2 * i, carry, carry_position);
      if (i >= CENTER_DIGITS - 2)
        row[7] = side_carries[i - (CENTER_DIGITS - 2)];
      rows[i] = row;
      carry = digit.negative ^ negate;
      carry_position = 5'(2 * i);
    end
    return rows;
  endfunction

  function automatic logic [SIDE_DIGITS-1:0][WIDTH-1:0] side_rows(
      input side_digits_t digits, input logic negate, input logic [15:0] tone);
    logic [SIDE_DIGITS-1:0][WIDTH-1:0] rows;
    booth_digit_t digit;
    logic carry;
    logic [4:0] carry_position;
    carry = 1'b0;
    carry_position = 5'd0;
    for (int i = 0; i < SIDE_DIGITS; i++) begin
      digit = digits[i];
      rows[i] = partial_row(digit, negate, tone, 2 * i + 1, carry, carry_position);
      carry = digit.negative ^ negate;
      carry_position = 5'(2 * i + 1);
    end
    return rows;
  endfunction

  // Tap digits
  center_digits_t center_i;
  center_digits_t center_q;
  side_digits_t previous_i_digits;
  side_digits_t previous_q_digits;
  side_digits_t next_i_digits;
  side_digits_t next_q_digits;

  always_ff @(posedge clk) begin
    center_i <= center_digits(taps.c0_i);
    center_q <= center_digits(taps.c0_q);
    previous_i_digits <= side_digits(taps.cp_i);
    previous_q_digits <= side_digits(taps.cp_q);
    next_i_digits <= side_digits(taps.cm_i);
    next_q_digits <= side_digits(taps.cm_q);
  end

  // Last negation bits of each product, inverted where the product is subtracted
  logic [3:0] side_last_i;
  logic [3:0] side_last_q;
  logic [1:0] center_last_i;
  logic [1:0] center_last_q;

  assign side_last_i[0] = previous_i_digits[SIDE_DIGITS-1].negative;
  assign side_last_i[1] = ~previous_q_digits[SIDE_DIGITS-1].negative;
  assign side_last_i[2] = next_i_digits[SIDE_DIGITS-1].negative;
  assign side_last_i[3] = ~next_q_digits[SIDE_DIGITS-1].negative;
  assign side_last_q[0] = previous_i_digits[SIDE_DIGITS-1].negative;
  assign side_last_q[1] = previous_q_digits[SIDE_DIGITS-1].negative;
  assign side_last_q[2] = next_i_digits[SIDE_DIGITS-1].negative;
  assign side_last_q[3] = next_q_digits[SIDE_DIGITS-1].negative;
  assign center_last_i[0] = center_i[CENTER_DIGITS-1].negative;
  assign center_last_i[1] = ~center_q[CENTER_DIGITS-1].negative;
  assign center_last_q[0] = center_i[CENTER_DIGITS-1].negative;
  assign center_last_q[1] = center_q[CENTER_DIGITS-1].negative;

  // Partial product rows: I = c0i ri - c0q rq + 2 (cpi mi - cpq mq + cmi pi - cmq pq),
  // Q = c0i rq + c0q ri + 2 (cpi mq + cpq mi + cmi pq + cmq pi)
  logic [ROWS-1:0][WIDTH-1:0] rows_i;
  logic [ROWS-1:0][WIDTH-1:0] rows_q;

  // The two center products' last negation bits, both of weight 2^10, enter
  // as their sum in bits 10 and 11, which the constant leaves clear
  function automatic row_t constant_row(input logic [1:0] center_last);
    row_t row;
    row = CONSTANT;
    row[10] = center_last[0] ^ center_last[1];
    row[11] = center_last[0] & center_last[1];
    return row;
  endfunction

  assign rows_i = {
    constant_row(center_last_i),
    side_rows(next_q_digits, 1'b1, tone_next[15:0]),
    side_rows(next_i_digits, 1'b0, tone_next[31:16]),
    side_rows(previous_q_digits, 1'b1, tone_previous[15:0]),
    side_rows(previous_i_digits, 1'b0, tone_previous[31:16]),
    center_rows(center_q, 1'b1, tone_current[15:0], side_last_i[3:2]),
    center_rows(center_i, 1'b0, tone_current[31:16], side_last_i[1:0])
  };

  assign rows_q = {
    constant_row(center_last_q),
    side_rows(next_q_digits, 1'b0, tone_next[31:16]),
    side_rows(next_i_digits, 1'b0, tone_next[15:0]),
    side_rows(previous_q_digits, 1'b0, tone_previous[31:16]),
    side_rows(previous_i_digits, 1'b0, tone_previous[15:0]),
    center_rows(center_q, 1'b0, tone_current[31:16], side_last_q[3:2]),
    center_rows(center_i, 1'b0, tone_current[15:0], side_last_q[1:0])
  };

  // Stage 1, carry-save rows
  logic [CARRY_ROWS-1:0][WIDTH-1:0] reduced_i;
  logic [CARRY_ROWS-1:0][WIDTH-1:0] reduced_q;
  logic                             carry_valid;
  logic [CARRY_ROWS-1:0][WIDTH-1:0] carry_i;
  logic [CARRY_ROWS-1:0][WIDTH-1:0] carry_q;

  carry_save_tree #(
    .WIDTH       (WIDTH),
    .ROWS        (ROWS),
    .OUTPUT_ROWS (CARRY_ROWS)
  ) products_i (
    .rows   (rows_i),
    .result (reduced_i)
  );

  carry_save_tree #(
    .WIDTH       (WIDTH),
    .ROWS        (ROWS),
    .OUTPUT_ROWS (CARRY_ROWS)
  ) products_q (
    .rows   (rows_q),
    .result (reduced_q)
  );

  always_ff @(posedge clk) begin
    if (reset)
      carry_valid <= 1'b0;
    else
      carry_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    carry_i <= reduced_i;
    carry_q <= reduced_q;
  end

  // Stage 2, two rows, and the low 13 bits added
  logic [1:0][WIDTH-1:0] final_i;
  logic [1:0][WIDTH-1:0] final_q;
  logic [3:0]            low_sum_i;
  logic [3:0]            low_sum_q;
  logic                  sum_valid;
  logic [1:0][15:0]      high_i;
  logic [1:0][15:0]      high_q;
  logic [3:0]            low_i;
  logic [3:0]            low_q;

  carry_save_tree #(
    .WIDTH       (WIDTH),
    .ROWS        (CARRY_ROWS),
    .OUTPUT_ROWS (2)
  ) sum_rows_i (
    .rows   (carry_i),
    .result (final_i)
  );

  carry_save_tree #(
    .WIDTH       (WIDTH),
    .ROWS        (CARRY_ROWS),
    .OUTPUT_ROWS (2)
  ) sum_rows_q (
    .rows   (carry_q),
    .result (final_q)
  );

  assign low_sum_i = 4'((14'(final_i[0][12:0]) + 14'(final_i[1][12:0])) >> 10);
  assign low_sum_q = 4'((14'(final_q[0][12:0]) + 14'(final_q[1][12:0])) >> 10);

  always_ff @(posedge clk) begin
    if (reset)
      sum_valid <= 1'b0;
    else
      sum_valid <= carry_valid;
  end

  always_ff @(posedge clk) begin
    high_i[0] <= final_i[0][28:13];
    high_i[1] <= final_i[1][28:13];
    high_q[0] <= final_q[0][28:13];
    high_q[1] <= final_q[1][28:13];
    low_i <= low_sum_i;
    low_q <= low_sum_q;
  end

  // Stage 3, upper sum and saturation. The carry out of the lower bits enters
  // both operands as a low bit, so that the sum stays a two-operand add.
  logic [15:0] upper_i;
  logic [15:0] upper_q;
  logic [18:0] sum_i;
  logic [18:0] sum_q;

  assign upper_i = 16'(({high_i[0], low_i[3]} + {high_i[1], low_i[3]}) >> 1);
  assign upper_q = 16'(({high_q[0], low_q[3]} + {high_q[1], low_q[3]}) >> 1);
  assign sum_i = {upper_i, low_i[2:0]};
  assign sum_q = {upper_q, low_q[2:0]};

  function automatic logic [15:0] saturate(input logic [18:0] value);
    if (value[18:15] == {4{value[18]}})
      return value[15:0];
    else if (value[18])
      return 16'h8000;
    else
      return 16'h7fff;
  endfunction

  always_ff @(posedge clk) begin
    if (reset)
      out_valid <= 1'b0;
    else
      out_valid <= sum_valid;
  end

  always_ff @(posedge clk) begin
    out_tone <= {saturate(sum_i), saturate(sum_q)};
  end

endmodule
