// Tap deriver against its mutated copy, every output compared in every step
module deriver_miter (
  input wire         clock,
  input wire         reset,
  input wire [1:0]   taps_valid,
  input wire [287:0] taps,
  input wire [71:0]  taps_tag,
  input wire [161:0] layer_config,
  input wire         queue_ready,
  input wire         engine_grant,
  input wire         engine_accepting,
  input wire         result_valid,
  input wire [5:0]   result_destination,
  input wire [37:0]  result,
  input wire         inverse_valid,
  input wire [5:0]   inverse_destination,
  input wire [16:0]  inverse_mantissa,
  input wire [4:0]   inverse_exponent
);

  wire [1:0]   gold_taps_ready;
  wire         gold_config_taken;
  wire         gold_queue_valid;
  wire [111:0] gold_queue_taps;
  wire [35:0]  gold_queue_tag;
  wire [1:0]   mutant_taps_ready;
  wire         mutant_config_taken;
  wire         mutant_queue_valid;
  wire [111:0] mutant_queue_taps;
  wire [35:0]  mutant_queue_tag;
  wire         gold_engine_request;
  wire         gold_engine_issue;
  wire [148:0] gold_engine_operation;
  wire         mutant_engine_request;
  wire         mutant_engine_issue;
  wire [148:0] mutant_engine_operation;

  // scan_enable held at 0, as the sign-off configuration holds scan_en
  tap_deriver gold (
    .clock        (clock),
    .reset        (reset),
    .scan_enable  (1'b0),
    .taps_valid   (taps_valid),
    .taps_ready   (gold_taps_ready),
    .taps         (taps),
    .taps_tag     (taps_tag),
    .layer_config (layer_config),
    .config_taken (gold_config_taken),
    .queue_valid  (gold_queue_valid),
    .queue_ready  (queue_ready),
    .queue_taps   (gold_queue_taps),
    .queue_tag    (gold_queue_tag),
    .engine_request      (gold_engine_request),
    .engine_grant        (engine_grant),
    .engine_issue        (gold_engine_issue),
    .engine_operation    (gold_engine_operation),
    .engine_accepting    (engine_accepting),
    .result_valid        (result_valid),
    .result_destination  (result_destination),
    .result              (result),
    .inverse_valid       (inverse_valid),
    .inverse_destination (inverse_destination),
    .inverse_mantissa    (inverse_mantissa),
    .inverse_exponent    (inverse_exponent)
  );

  tap_deriver_mutant mutant (
    .clock        (clock),
    .reset        (reset),
    .scan_enable  (1'b0),
    .taps_valid   (taps_valid),
    .taps_ready   (mutant_taps_ready),
    .taps         (taps),
    .taps_tag     (taps_tag),
    .layer_config (layer_config),
    .config_taken (mutant_config_taken),
    .queue_valid  (mutant_queue_valid),
    .queue_ready  (queue_ready),
    .queue_taps   (mutant_queue_taps),
    .queue_tag    (mutant_queue_tag),
    .engine_request      (mutant_engine_request),
    .engine_grant        (engine_grant),
    .engine_issue        (mutant_engine_issue),
    .engine_operation    (mutant_engine_operation),
    .engine_accepting    (engine_accepting),
    .result_valid        (result_valid),
    .result_destination  (result_destination),
    .result              (result),
    .inverse_valid       (inverse_valid),
    .inverse_destination (inverse_destination),
    .inverse_mantissa    (inverse_mantissa),
    .inverse_exponent    (inverse_exponent)
  );

  // The clock toggles in every step, and the inputs change only as it falls
  reg         started = 1'b0;
  reg         last_clock;
  reg [601:0] last_inputs;
  wire [601:0] inputs = {reset, taps_valid, taps, taps_tag, layer_config, queue_ready, engine_grant,
                         engine_accepting, result_valid, result_destination, result, inverse_valid,
                         inverse_destination, inverse_mantissa, inverse_exponent};

  always @($global_clock) begin
    started <= 1'b1;
    last_clock <= clock;
    last_inputs <= inputs;
  end

  always @* begin
    if (started) begin
      assume (clock != last_clock);
      if (!(last_clock && !clock))
        assume (inputs == last_inputs);
    end
    assert (gold_taps_ready == mutant_taps_ready);
    assert (gold_config_taken == mutant_config_taken);
    assert (gold_queue_valid == mutant_queue_valid);
    assert (gold_queue_taps == mutant_queue_taps);
    assert (gold_queue_tag == mutant_queue_tag);
    assert (gold_engine_request == mutant_engine_request);
    assert (gold_engine_issue == mutant_engine_issue);
    assert (gold_engine_operation == mutant_engine_operation);
  end

endmodule
