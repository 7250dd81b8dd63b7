{
  "top": "ussela_pnt",
  "files": [
    "rtl/ussela_pnt_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_256x64.sv",
    "rtl/prefix_adder.sv",
    "rtl/saturating_adder.sv",
    "rtl/pilot_product.sv",
    "rtl/pilot_sequence.sv",
    "rtl/tone_ingress.sv",
    "rtl/symbol_writer.sv",
    "rtl/cluster_correlator.sv",
    "rtl/carry_save_tree.sv",
    "rtl/serial_multiplier.sv",
    "rtl/rounding_shifter.sv",
    "rtl/reciprocal.sv",
    "rtl/arithmetic_engine.sv",
    "rtl/kalman_tracker.sv",
    "rtl/tap_deriver.sv",
    "rtl/equalizer_lane.sv",
    "rtl/deconv_equalizer.sv",
    "rtl/tone_egress.sv",
    "rtl/tap_store.sv",
    "rtl/csr_bridge.sv",
    "rtl/csr_registers.sv",
    "rtl/ussela_pnt.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "reg_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "ussela_pnt_tb",
    "files": ["tb/register_master.sv", "tb/beat_source.sv", "tb/beat_sink.sv", "tb/ussela_pnt_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 60,
    "plusargs": [
      "+test=workload",
      "+test=early_late",
      "+test=stalls +seed=3",
      "+test=registers",
      "+test=core_reset +seed=5",
      "+test=reg_reset +seed=7",
      "+test=resets_together +seed=11",
      "+test=saturation",
      "+test=zero_clusters",
      "+test=band_edge",
      "+test=malformed",
      "+test=no_noise"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ussela_pnt_model.py",
  "macros": ["fakeram7_256x256", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": ["constraints/ussela_pnt_func.sdc"]
  },
  "goal": {"figure": "bench_drain_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
