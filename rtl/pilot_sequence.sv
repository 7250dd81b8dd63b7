// Pilot generator c(n + 31) = c(n + 3) XOR c(n), two steps per in-cluster tone
module pilot_sequence (
  input  logic        clock,
  input  logic        reset,
  input  logic        load,
  input  logic [30:0] seed,
  input  logic [3:0]  symbol,
  input  logic        step,
  output logic        pilot_i,
  output logic        pilot_q
);

  logic [30:0] state;
  logic [30:0] seeded;
  logic [30:0] start_state;
  logic        feedback_first;
  logic        feedback_second;
  logic [30:0] stepped;

  // symbol start value, 1 in place of 0
  assign seeded = seed ^ {1'b0, symbol, 26'd0};
  assign start_state = (seeded == 31'd0) ? 31'd1 : seeded;

  // two steps at once
  assign feedback_first = state[0] ^ state[3];
  assign feedback_second = state[1] ^ state[4];
  assign stepped = {feedback_second, feedback_first, state[30:2]};

  always_ff @(posedge clock) begin
    if (reset) begin
      state <= 31'd1;
    end else if (load) begin
      state <= start_state;
    end else if (step) begin
      state <= stepped;
    end
  end

  assign pilot_i = state[0];
  assign pilot_q = state[1];

endmodule
