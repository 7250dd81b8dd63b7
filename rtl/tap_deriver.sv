// Tap deriver for both layers
//
// Once both trackers offer a tap set and the queue entry is free, the deriver
// turns each TRP's taps into a center tap and two side taps and pushes both
// layers' taps as one queue entry. One serial multiplier and one reciprocal do
// the arithmetic, in fixed phases that issue operations as fast as the unit
// takes them and then wait for every result.
module tap_deriver
  import ussela_pnt_pkg::*;
  (
    input  logic                  clock,
    input  logic                  reset,
    input  logic                  scan_enable,
    input  logic [1:0]            taps_valid,
    output logic [1:0]            taps_ready,
    input  tracked_taps_t [1:0]   taps,
    input  symbol_tag_t [1:0]     taps_tag,
    input  layer_config_t [1:0]   layer_config,
    output logic                  config_taken,
    output logic                  queue_valid,
    input  logic                  queue_ready,
    output layer_taps_t [1:0]     queue_taps,
    output symbol_tag_t           queue_tag
  );

  localparam logic [15:0] AMPLITUDE_RESET = 16'd4096;

  typedef enum logic [2:0] {
    IDLE,
    PRODUCTS,
    RECIPROCALS,
    SCALE,
    CENTER,
    TAKE,
    SIDE
  } phase_t;

  typedef enum logic [2:0] {
    TO_NONE,
    TO_GAIN,
    TO_WIDE,
    TO_NARROW,
    TO_CENTER,
    TO_SIDE
  } target_t;

  // Index bits are {TRP, side tap, component} for the ratios and side taps and
  // {TRP, component} for the center taps.
  typedef struct packed {
    target_t    target;
    logic [2:0] index;
  } destination_t;

  phase_t       phase;
  logic [4:0]   item;
  logic [4:0]   phase_items;
  logic [3:0]   in_flight;
  logic         items_left;
  logic         issue;
  logic         completing;
  logic         phase_done;
  logic         start;
  logic         datapath_clock;
  logic [15:0]  amplitude [2];

  // Operation register
  typedef struct packed {
    logic               multiply;
    logic signed [31:0] left;
    logic signed [25:0] right;
    logic signed [23:0] value;
    logic               accumulate;
    logic               last_pass;
    logic [5:0]         shift;
    destination_t       destination;
  } operation_t;

  operation_t          next_operation;
  operation_t          operation;
  logic                operation_valid;
  logic                operation_taken;
  logic                multiply_issue;
  logic                reciprocal_issue;
  logic                trp;
  logic                second;
  logic [31:0]         inverted_difference;
  logic signed [31:0]  operand_a;

  // Multiplier and write-back
  typedef struct packed {
    destination_t destination;
    logic [5:0]   shift;
  } operation_tag_t;

  operation_tag_t      operation_tag;
  logic                multiply_ready;
  logic                product_valid;
  logic signed [55:0]  product;
  operation_tag_t      product_tag;
  destination_t        write_destination;
  logic signed [32:0]  shifted;
  logic                round_bit;
  logic                in_range;
  logic                negative;
  logic                write_back;
  logic [31:0]         result_unsigned;
  logic signed [31:0]  result_wide;
  logic signed [31:0]  result_narrow;
  logic signed [11:0]  result_center;
  logic signed [7:0]   result_side;

  // Reciprocal
  logic                reciprocal_ready;
  logic                reciprocal_valid;
  logic [16:0]         reciprocal_mantissa;
  logic [4:0]          reciprocal_exponent;
  logic                reciprocal_tag;

  // Working registers
  logic [31:0]         gain [2];
  logic [16:0]         inverse_mantissa [2];
  logic [4:0]          inverse_exponent [2];
  logic signed [31:0]  ratio [8];
  logic signed [11:0]  center [4];
  logic signed [7:0]   side [8];

  logic signed [23:0]  center_i [2];
  logic signed [23:0]  center_q [2];
  logic signed [23:0]  side_i [2][2];
  logic signed [23:0]  side_q [2][2];
  logic                unused_config;

  function automatic logic signed [33:0] clamp(
      input logic signed [32:0] value,
      input logic               round_up,
      input logic               fits,
      input logic               below,
      input logic signed [33:0] low,
      input logic signed [33:0] high);
    if (!fits) begin
      clamp = below ? low : high;
    end else if (34'(value) >= high) begin
      clamp = high;
    end else if (34'(value) < low) begin
      clamp = low;
    end else begin
      clamp = 34'(value) + 34'(round_up);
    end
  endfunction

  assign unused_config = ^{layer_config[0].first_start, layer_config[0].spacing, layer_config[0].count,
                           layer_config[0].length, layer_config[0].seed,
                           layer_config[1].first_start, layer_config[1].spacing, layer_config[1].count,
                           layer_config[1].length, layer_config[1].seed};

  // Offered taps, by TRP and side tap
  for (genvar t = 0; t < 2; t++) begin : offered
    assign center_i[t] = taps[t].x0_i;
    assign center_q[t] = taps[t].x0_q;
    assign side_i[t][0] = taps[t].xp_i;
    assign side_q[t][0] = taps[t].xp_q;
    assign side_i[t][1] = taps[t].xm_i;
    assign side_q[t][1] = taps[t].xm_q;
  end

  // Datapath clock
  clock_gate datapath_gate (
    .clk         (clock),
    .enable      ((phase != IDLE) || reset),
    .test_enable (scan_enable),
    .gated_clk   (datapath_clock)
  );

  // Items per phase
  always_comb begin
    case (phase)
      PRODUCTS: phase_items = 5'd20;
      RECIPROCALS: phase_items = 5'd2;
      SCALE: phase_items = 5'd10;
      CENTER: phase_items = 5'd4;
      SIDE: phase_items = 5'd16;
      default: phase_items = 5'd0;
    endcase
  end

  assign items_left = (phase_items != 5'd0) && (item != phase_items);
  assign issue = items_left && (!operation_valid || operation_taken);
  assign completing = write_back || reciprocal_valid;
  assign phase_done = !items_left && ((in_flight == 4'd0) || ((in_flight == 4'd1) && completing));
  assign start = (phase == IDLE) && (&taps_valid) && !queue_valid;

  // Sequencer
  always_ff @(posedge clock) begin
    if (reset) begin
      phase <= IDLE;
      item <= '0;
      in_flight <= '0;
      queue_valid <= 1'b0;
      config_taken <= 1'b0;
    end else begin
      in_flight <= in_flight + 4'(issue ? 1 : 0) - 4'(completing ? 1 : 0);
      config_taken <= start && taps_tag[0].slot_first;

      if (issue) begin
        item <= item + 5'd1;
      end

      if (queue_valid && queue_ready) begin
        queue_valid <= 1'b0;
      end

      case (phase)
        IDLE: begin
          if (start) begin
            phase <= PRODUCTS;
          end
        end

        TAKE: begin
          phase <= SIDE;
        end

        SIDE: begin
          if (phase_done) begin
            phase <= IDLE;
            item <= '0;
            queue_valid <= 1'b1;
          end
        end

        default: begin
          if (phase_done) begin
            phase <= phase_t'(phase + 3'd1);
            item <= '0;
          end
        end
      endcase
    end
  end

  // The tap sets are read in place and taken once the center taps are formed,
  // since the side taps no longer need them.
  assign taps_ready = {2{phase == TAKE}};

  // Stage copy of the amplitudes
  always_ff @(posedge clock) begin
    if (reset) begin
      amplitude[0] <= AMPLITUDE_RESET;
      amplitude[1] <= AMPLITUDE_RESET;
    end else if (start && taps_tag[0].slot_first) begin
      amplitude[0] <= layer_config[0].amplitude;
      amplitude[1] <= layer_config[1].amplitude;
    end
  end

  // Next operation, from the phase and the item. Pairs of products issued in
  // a row are summed, the second with accumulate set. Each operation is
  // registered before the subtraction that forms its multiplicand, so the
  // item selects and the adder fall in different cycles.
  always_comb begin
    next_operation = '0;
    next_operation.multiply = (phase != RECIPROCALS);
    next_operation.last_pass = 1'b1;
    next_operation.destination = '{TO_NONE, 3'd0};
    trp = 1'b0;
    second = item[0];

    case (phase)
      // w = xs conj(x0) for items 0 to 15, |x0|^2 for items 16 to 19
      PRODUCTS: begin
        next_operation.accumulate = second;
        next_operation.shift = 6'd16;
        if (item[4]) begin
          trp = item[1];
          next_operation.left = 32'(second ? center_q[trp] : center_i[trp]);
          next_operation.value = second ? center_q[trp] : center_i[trp];
          next_operation.destination = '{second ? TO_GAIN : TO_NONE, {2'd0, trp}};
        end else begin
          trp = item[2];
          case ({item[1], second})
            2'b00: begin
              next_operation.left = 32'(side_i[trp][item[3]]);
              next_operation.value = center_i[trp];
            end
            2'b01: begin
              next_operation.left = 32'(side_q[trp][item[3]]);
              next_operation.value = center_q[trp];
            end
            2'b10: begin
              next_operation.left = 32'(side_q[trp][item[3]]);
              next_operation.value = center_i[trp];
            end
            default: begin
              next_operation.right = 26'(side_i[trp][item[3]]);
              next_operation.value = center_q[trp];
            end
          endcase
          next_operation.destination = '{second ? TO_WIDE : TO_NONE, {trp, item[3], item[1]}};
        end
      end

      // reciprocal(|x0|^2), the TRP in the destination index
      RECIPROCALS: begin
        next_operation.left = gain[item[0]];
        next_operation.destination = '{TO_NONE, {2'd0, item[0]}};
      end

      // q = w' / |x0|^2 for items 0 to 7, g = A / |x0|^2 for items 8 and 9
      SCALE: begin
        if (item[3]) begin
          trp = item[0];
          next_operation.last_pass = 1'b0;
          next_operation.left = 32'(amplitude[trp]);
          next_operation.shift = 6'd8;
          next_operation.destination = '{TO_GAIN, {2'd0, trp}};
        end else begin
          trp = item[2];
          next_operation.left = ratio[item[2:0]];
          next_operation.shift = 6'(inverse_exponent[trp]);
          next_operation.destination = '{TO_NARROW, item[2:0]};
        end
        next_operation.value = 24'(inverse_mantissa[trp]);
      end

      // c0 = g conj(x0)
      CENTER: begin
        trp = item[1];
        next_operation.shift = 6'(inverse_exponent[trp]) + 6'd6;
        if (item[0]) begin
          next_operation.right = 26'(gain[trp][24:0]);
          next_operation.value = center_q[trp];
        end else begin
          next_operation.left = 32'(gain[trp][24:0]);
          next_operation.value = center_i[trp];
        end
        next_operation.destination = '{TO_CENTER, {1'b0, item[1:0]}};
      end

      // cs = -(q c0), with the center tap as the one-pass multiplicand
      SIDE: begin
        next_operation.accumulate = second;
        next_operation.last_pass = 1'b0;
        trp = item[3];
        next_operation.shift = 6'd17;
        case ({item[1], second})
          2'b00: begin
            next_operation.left = 32'(center[{trp, 1'b1}]);
            next_operation.value = 24'(ratio[{item[3:2], 1'b1}]);
          end
          2'b01: begin
            next_operation.right = 26'(center[{trp, 1'b0}]);
            next_operation.value = 24'(ratio[{item[3:2], 1'b0}]);
          end
          2'b10: begin
            next_operation.right = 26'(center[{trp, 1'b1}]);
            next_operation.value = 24'(ratio[{item[3:2], 1'b0}]);
          end
          default: begin
            next_operation.right = 26'(center[{trp, 1'b0}]);
            next_operation.value = 24'(ratio[{item[3:2], 1'b1}]);
          end
        endcase
        next_operation.destination = '{second ? TO_SIDE : TO_NONE, {item[3:2], item[1]}};
      end

      default: begin
      end
    endcase
  end

  // Operation register
  assign operation_taken = operation_valid && (operation.multiply ? multiply_ready : reciprocal_ready);

  always_ff @(posedge clock) begin
    if (reset) begin
      operation_valid <= 1'b0;
    end else if (issue) begin
      operation_valid <= 1'b1;
    end else if (operation_taken) begin
      operation_valid <= 1'b0;
    end
  end

  always_ff @(posedge datapath_clock) begin
    if (issue) begin
      operation <= next_operation;
    end
  end

  assign multiply_issue = operation_valid && operation.multiply;
  assign reciprocal_issue = operation_valid && !operation.multiply;

  // left - right as ~(~left + right)
  prefix_adder #(
    .WIDTH (32)
  ) difference_adder (
    .addend_a (~operation.left),
    .addend_b (32'(operation.right)),
    .sum      (inverted_difference)
  );

  assign operand_a = ~inverted_difference;
  assign operation_tag = '{operation.destination, operation.shift};

  // Multiplier, shift and write-back
  serial_multiplier #(
    .A_WIDTH   (32),
    .B_WIDTH   (24),
    .C_WIDTH   (1),
    .A_SLICE   (16),
    .P_WIDTH   (56),
    .TAG_WIDTH ($bits(operation_tag_t))
  ) product_unit (
    .clock        (datapath_clock),
    .reset        (reset),
    .in_valid     (multiply_issue),
    .in_ready     (multiply_ready),
    .multiplicand (operand_a),
    .multiplier   (operation.value),
    .addend       (1'b0),
    .accumulate   (operation.accumulate),
    .last_pass    (operation.last_pass),
    .in_tag       (operation_tag),
    .out_valid    (product_valid),
    .product      (product),
    .out_tag      (product_tag)
  );

  rounding_shifter #(
    .P_WIDTH (56),
    .F_WIDTH (33)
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
      write_back <= 1'b0;
    end else begin
      write_back <= product_valid;
    end
  end

  always_ff @(posedge datapath_clock) begin
    write_destination <= product_tag.destination;
  end

  assign result_unsigned = 32'(clamp(shifted, round_bit, in_range, negative, 34'sd0, 34'sd4294967295));
  assign result_wide = 32'(clamp(shifted, round_bit, in_range, negative, -34'sd2147483648, 34'sd2147483647));
  assign result_narrow = 32'(clamp(shifted, round_bit, in_range, negative, -34'sd131072, 34'sd131071));
  assign result_center = 12'(clamp(shifted, round_bit, in_range, negative, -34'sd2048, 34'sd2047));
  assign result_side = 8'(clamp(shifted, round_bit, in_range, negative, -34'sd128, 34'sd127));

  // Reciprocal of |x0|^2
  reciprocal #(
    .TAG_WIDTH (1)
  ) divider (
    .clock     (datapath_clock),
    .reset     (reset),
    .in_valid  (reciprocal_issue),
    .in_ready  (reciprocal_ready),
    .divisor   (operation.left),
    .in_tag    (operation.destination.index[0]),
    .out_valid (reciprocal_valid),
    .mantissa  (reciprocal_mantissa),
    .exponent  (reciprocal_exponent),
    .out_tag   (reciprocal_tag)
  );

  // Datapath registers
  always_ff @(posedge datapath_clock) begin
    if (write_back) begin
      case (write_destination.target)
        TO_GAIN: gain[write_destination.index[0]] <= result_unsigned;
        TO_WIDE: ratio[write_destination.index] <= result_wide;
        TO_NARROW: ratio[write_destination.index] <= result_narrow;
        TO_CENTER: center[write_destination.index[1:0]] <= result_center;
        TO_SIDE: side[write_destination.index] <= result_side;
        default: begin
        end
      endcase
    end

    if (reciprocal_valid) begin
      inverse_mantissa[reciprocal_tag] <= reciprocal_mantissa;
      inverse_exponent[reciprocal_tag] <= reciprocal_exponent;
    end

    if (phase == TAKE) begin
      queue_tag <= taps_tag[0];
    end
  end

  for (genvar t = 0; t < 2; t++) begin : layer
    assign queue_taps[t] = '{
      c0_i: center[2*t],
      c0_q: center[2*t+1],
      cp_i: side[4*t],
      cp_q: side[4*t+1],
      cm_i: side[4*t+2],
      cm_q: side[4*t+3]
    };
  end

  // Both trackers deliver the taps of the same symbol
  always_ff @(posedge clock) begin
    if (!reset && phase == TAKE) begin
      assert (taps_tag[0] == taps_tag[1]);
    end
  end

endmodule
