// Arithmetic engine shared by both Kalman trackers and the tap deriver
//
// The engine holds the serial multiplier, the reciprocal and the rounding
// shifter that each filter pass needs. A client asks for it with its request
// and keeps it until the request falls, which it lowers only once every
// result of its pass has come back, so results always belong to the owner.
// The owner issues operations into the operation register and takes results
// with its own destination codes.
module arithmetic_engine
  import ussela_pnt_pkg::*;
  #(
    parameter int CLIENTS = 3
  )
  (
    input  logic                                clock,
    input  logic                                reset,
    input  logic                                scan_enable,
    input  logic [CLIENTS-1:0]                  request,
    output logic [CLIENTS-1:0]                  grant,
    input  logic [CLIENTS-1:0]                  issue,
    input  engine_operation_t [CLIENTS-1:0]     operation_in,
    output logic                                accepting,
    output logic                                result_valid,
    output logic [5:0]                          result_destination,
    output logic signed [37:0]                  result,
    output logic                                inverse_valid,
    output logic [5:0]                          inverse_destination,
    output logic [16:0]                         inverse_mantissa,
    output logic [4:0]                          inverse_exponent
  );

  logic [CLIENTS-1:0]  owner;
  logic [CLIENTS-1:0]  first_request;
  logic                datapath_clock;

  engine_operation_t   selected;
  engine_operation_t   operation;
  logic                selected_issue;
  logic                operation_valid;
  logic                operation_taken;
  logic                multiply_issue;
  logic                reciprocal_issue;
  logic signed [37:0]  inverted_difference;
  logic signed [37:0]  operand_a;
  logic [31:0]         divisor_sum;

  // Multiplier tag
  typedef struct packed {
    logic [5:0]     destination;
    logic [5:0]     shift;
    result_format_t format;
  } operation_tag_t;

  operation_tag_t      operation_tag;
  logic                multiply_ready;
  logic                product_valid;
  logic signed [55:0]  product;
  operation_tag_t      product_tag;
  operation_tag_t      shifted_tag;
  logic signed [37:0]  shifted;
  logic                round_bit;
  logic                in_range;
  logic                negative;
  logic                shifted_valid;
  logic signed [38:0]  low_bound;
  logic signed [38:0]  high_bound;
  logic signed [38:0]  clamped;
  logic                reciprocal_ready;

  // Ownership, lowest client first
  always_comb begin
    first_request = '0;
    for (int c = CLIENTS - 1; c >= 0; c--) begin
      if (request[c]) begin
        first_request = '0;
        first_request[c] = 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      owner <= '0;
    end else if (owner == '0) begin
      owner <= first_request;
    end else if ((owner & request) == '0) begin
      owner <= '0;
    end
  end

  assign grant = owner;

  clock_gate datapath_gate (
    .clk         (clock),
    .enable      ((owner != '0) || reset),
    .test_enable (scan_enable),
    .gated_clk   (datapath_clock)
  );

  // Owner's operation
  always_comb begin
    selected = '0;
    selected_issue = 1'b0;
    for (int c = 0; c < CLIENTS; c++) begin
      if (owner[c]) begin
        selected = operation_in[c];
        selected_issue = issue[c];
      end
    end
  end

  // Operation register
  assign operation_taken = operation_valid && (operation.multiply ? multiply_ready : reciprocal_ready);
  assign accepting = !operation_valid || operation_taken;

  always_ff @(posedge clock) begin
    if (reset) begin
      operation_valid <= 1'b0;
    end else if (selected_issue) begin
      operation_valid <= 1'b1;
    end else if (operation_taken) begin
      operation_valid <= 1'b0;
    end
  end

  always_ff @(posedge datapath_clock) begin
    if (selected_issue) begin
      operation <= selected;
    end
  end

  assign multiply_issue = operation_valid && operation.multiply;
  assign reciprocal_issue = operation_valid && !operation.multiply;

  // Multiplicand left - right as ~(~left + right), divisor left + right
  prefix_adder #(
    .WIDTH (38)
  ) difference_adder (
    .addend_a (~operation.left),
    .addend_b (38'(operation.right)),
    .sum      (inverted_difference)
  );

  assign operand_a = ~inverted_difference;

  prefix_adder #(
    .WIDTH (32)
  ) divisor_adder (
    .addend_a (operation.left[31:0]),
    .addend_b (32'(operation.right)),
    .sum      (divisor_sum)
  );

  assign operation_tag = '{operation.destination, operation.shift, operation.format};

  // Multiplier and shift
  serial_multiplier #(
    .A_WIDTH   (38),
    .B_WIDTH   (24),
    .C_WIDTH   (41),
    .A_SLICE   (13),
    .P_WIDTH   (56),
    .TAG_WIDTH ($bits(operation_tag_t))
  ) product_unit (
    .clock        (datapath_clock),
    .reset        (reset),
    .in_valid     (multiply_issue),
    .in_ready     (multiply_ready),
    .multiplicand (operand_a),
    .multiplier   (operation.value),
    .addend       (operation.addend),
    .accumulate   (operation.accumulate),
    .last_pass    (operation.last_pass),
    .in_tag       (operation_tag),
    .out_valid    (product_valid),
    .product      (product),
    .out_tag      (product_tag)
  );

  rounding_shifter #(
    .P_WIDTH (56),
    .F_WIDTH (38)
  ) shifter (
    .clock     (datapath_clock),
    .product   (product),
    .shift     (product_tag.shift),
    .shifted   (shifted),
    .round_bit (round_bit),
    .in_range  (in_range),
    .negative  (negative)
  );

  always_ff @(posedge datapath_clock) begin
    if (reset) begin
      shifted_valid <= 1'b0;
    end else begin
      shifted_valid <= product_valid;
    end
  end

  always_ff @(posedge datapath_clock) begin
    shifted_tag <= product_tag;
  end

  // Saturation bounds of the result format
  always_comb begin
    case (shifted_tag.format)
      FORMAT_SIGNED_24: begin
        low_bound = -39'sd8388608;
        high_bound = 39'sd8388607;
      end
      FORMAT_UNSIGNED_24: begin
        low_bound = 39'sd0;
        high_bound = 39'sd16777215;
      end
      FORMAT_GAIN: begin
        low_bound = 39'sd0;
        high_bound = 39'sd65536;
      end
      FORMAT_UNSIGNED_32: begin
        low_bound = 39'sd0;
        high_bound = 39'sd4294967295;
      end
      FORMAT_SIGNED_32: begin
        low_bound = -39'sd2147483648;
        high_bound = 39'sd2147483647;
      end
      FORMAT_SIGNED_18: begin
        low_bound = -39'sd131072;
        high_bound = 39'sd131071;
      end
      FORMAT_SIGNED_12: begin
        low_bound = -39'sd2048;
        high_bound = 39'sd2047;
      end
      default: begin
        low_bound = -39'sd128;
        high_bound = 39'sd127;
      end
    endcase
  end

  // A raw result is the shifted product without rounding or saturation
  always_comb begin
    if (shifted_tag.format == FORMAT_RAW) begin
      clamped = 39'(shifted);
    end else if (!in_range) begin
      clamped = negative ? low_bound : high_bound;
    end else if (39'(shifted) >= high_bound) begin
      clamped = high_bound;
    end else if (39'(shifted) < low_bound) begin
      clamped = low_bound;
    end else begin
      clamped = 39'(shifted) + 39'(round_bit);
    end
  end

  // Result register
  always_ff @(posedge datapath_clock) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= shifted_valid;
    end
  end

  always_ff @(posedge datapath_clock) begin
    result <= 38'(clamped);
    result_destination <= shifted_tag.destination;
  end

  // Reciprocal
  reciprocal #(
    .TAG_WIDTH (6)
  ) divider (
    .clock     (datapath_clock),
    .reset     (reset),
    .in_valid  (reciprocal_issue),
    .in_ready  (reciprocal_ready),
    .divisor   (divisor_sum),
    .in_tag    (operation.destination),
    .out_valid (inverse_valid),
    .mantissa  (inverse_mantissa),
    .exponent  (inverse_exponent),
    .out_tag   (inverse_destination)
  );

endmodule
