// Wallace reduction of equal-width rows to fewer rows of the same sum
module carry_save_tree #(
  parameter int WIDTH = 29,
  parameter int ROWS = 3,
  parameter int OUTPUT_ROWS = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0]        rows,
  output logic [OUTPUT_ROWS-1:0][WIDTH-1:0] result
);

  localparam int GROUPS = ROWS / 3;
  localparam int NEXT_ROWS = ROWS - GROUPS;

  if (ROWS == OUTPUT_ROWS) begin : done
    assign result = rows;
  end
  else begin : level
    logic [NEXT_ROWS-1:0][WIDTH-1:0] next;

    for (genvar group = 0; group < GROUPS; group++) begin : compress
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;

      assign first = rows[3 * group];
      assign second = rows[3 * group + 1];
      assign third = rows[3 * group + 2];
      assign next[2 * group] = first ^ second ^ third;
      assign next[2 * group + 1] = {(first[WIDTH-2:0] & second[WIDTH-2:0])
                                    | (first[WIDTH-2:0] & third[WIDTH-2:0])
                                    | (second[WIDTH-2:0] & third[WIDTH-2:0]), 1'b0};
    end

    for (genvar row = 3 * GROUPS; row < ROWS; row++) begin : pass
      assign next[row - GROUPS] = rows[row];
    end

    carry_save_tree #(
      .WIDTH       (WIDTH),
      .ROWS        (NEXT_ROWS),
      .OUTPUT_ROWS (OUTPUT_ROWS)
    ) reduce (
      .rows   (next),
      .result (result)
    );
  end

endmodule
