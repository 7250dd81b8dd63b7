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

  function automatic int source_of(input int level, input int position);
    return ((position >> (level + 1)) << (level + 1)) + (1 << level) - 1;
  endfunction

  function automatic bit combines(input int level, input int position);
    return ((position >> level) & 1) == 1;
  endfunction

  // Propagate terms of one level that a later level reads, worked down from
  // the top level
  function automatic logic [WIDTH-1:0] propagate_mask(input int level);
    logic [WIDTH-1:0] above;
    logic [WIDTH-1:0] needed;
    above = '0;
    for (int current = LEVELS - 1; current >= level; current--) begin
      needed = '0;
      for (int position = 0; position < WIDTH; position++) begin
        if (combines(current, position) && position < WIDTH - 1) begin
          needed[position] = 1'b1;
        end
        if (above[position]) begin
          needed[position] = 1'b1;
        end
        if (above[position] && combines(current, position)) begin
          needed[source_of(current, position)] = 1'b1;
        end
      end
      above = needed;
    end
    return above;
  endfunction

  // The tree nets are kept, so synthesis maps each prefix node on its own and
  // cannot fold the tree back into a ripple chain where it sees slack. Nodes
  // that the sum never reads, the carry out of the top bit and propagate
  // terms that no later level takes, are tied low, since a kept node would
  // otherwise stay behind as an unloaded cell.
  (* keep *) logic [WIDTH-1:0] generate_bits [LEVELS+1];
  (* keep *) logic [WIDTH-1:0] propagate_bits [LEVELS];

  // bit generate and propagate
  assign generate_bits[0] = {1'b0, addend_a[WIDTH-2:0] & addend_b[WIDTH-2:0]};
  assign propagate_bits[0] = addend_a ^ addend_b;

  // prefix tree, each upper half block takes the carry of the block below
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar position = 0; position < WIDTH; position++) begin : g_position
      localparam int SOURCE = source_of(level, position);
      if (position == WIDTH - 1) begin : g_top
        assign generate_bits[level+1][position] = 1'b0;
      end else if (combines(level, position)) begin : g_combine
        assign generate_bits[level+1][position] = generate_bits[level][position] | (propagate_bits[level][position] & generate_bits[level][SOURCE]);
      end else begin : g_pass
        assign generate_bits[level+1][position] = generate_bits[level][position];
      end
      if (level + 1 < LEVELS) begin : g_propagate
        localparam logic [WIDTH-1:0] NEEDED = propagate_mask(level + 1);
        if (!NEEDED[position]) begin : g_unused
          assign propagate_bits[level+1][position] = 1'b0;
        end else if (combines(level, position)) begin : g_combine
          assign propagate_bits[level+1][position] = propagate_bits[level][position] & propagate_bits[level][SOURCE];
        end else begin : g_pass
          assign propagate_bits[level+1][position] = propagate_bits[level][position];
        end
      end
    end
  end

  // sum
  assign sum = propagate_bits[0] ^ {generate_bits[LEVELS][WIDTH-2:0], 1'b0};

endmodule
