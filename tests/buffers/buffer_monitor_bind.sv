// Buffer access monitor in every ussela_pnt
bind ussela_pnt buffer_monitor u_buffer_monitor (
  .clock         (core_clk),
  .reset         (core_reset),
  .buffer_enable (buffer_enable),
  .write_enable  (write_enable),
  .out_valid     (out_valid),
  .out_ready     (out_ready),
  .out_sym_first (out_sym_first)
);
