// Sklansky parallel-prefix adder, carry-in zero
module prefix_adder #(
  parameter int WIDTH = 26
) (
  input  logic [WIDTH-1:0] addend_a,
  input  logic [WIDTH-1:0] addend_b,
  output logic [WIDTH-1:0] sum
);

  function automatic int prefix_levels(input int width);
    int levels;
    levels = 0;
    while ((1 << levels) < width) begin
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = prefix_levels(WIDTH);

  // The tree nets are kept, so synthesis maps each prefix node on its own and
  // cannot fold the tree back into a ripple chain where it sees slack.
  (* keep *) logic [WIDTH-1:0] generate_bits [LEVELS+1];
  (* keep *) logic [WIDTH-1:0] propagate_bits [LEVELS];

  // bit generate and propagate
  assign generate_bits[0] = addend_a & addend_b;
  assign propagate_bits[0] = addend_a ^ addend_b;

  // prefix tree, each upper half block takes the carry of the block below
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar position = 0; position < WIDTH; position++) begin : g_position
      localparam int SOURCE = ((position >> (level + 1)) << (level + 1)) + (1 << level) - 1;
      if (((position >> level) & 1) == 1) begin : g_combine
        assign generate_bits[level+1][position] = generate_bits[level][position] | (propagate_bits[level][position] & generate_bits[level][SOURCE]);
        if (level + 1 < LEVELS) begin : g_propagate
          assign propagate_bits[level+1][position] = propagate_bits[level][position] & propagate_bits[level][SOURCE];
        end
      end else begin : g_pass
        assign generate_bits[level+1][position] = generate_bits[level][position];
        if (level + 1 < LEVELS) begin : g_propagate
          assign propagate_bits[level+1][position] = propagate_bits[level][position];
        end
      end
    end
  end

  // sum
  assign sum = propagate_bits[0] ^ {generate_bits[LEVELS][WIDTH-2:0], 1'b0};

endmodule
