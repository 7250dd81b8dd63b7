// Engine monitor in every ussela_pnt
bind ussela_pnt engine_monitor #(
  .CLIENTS (CLIENTS)
) u_engine_monitor (
  .clock           (core_clk),
  .reset           (core_reset),
  .engine_request  (engine_request),
  .engine_grant    (engine_grant),
  .engine_issue    (engine_issue),
  .result_valid    (result_valid),
  .inverse_valid   (inverse_valid),
  .totals_valid    (totals_valid),
  .totals_ready    (totals_ready),
  .taps_valid      (taps_valid),
  .taps_ready      (taps_ready),
  .queue_valid     (queue_valid),
  .queue_ready     (queue_ready),
  .queue_tag       (queue_tag),
  .stream_valid    (stream_valid),
  .stream_has_tone (stream_has_tone),
  .stream_end      (stream_end),
  .stream_tag      (stream_tag)
);
