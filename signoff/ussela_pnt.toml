include = ["signoff/ussela_pnt.limits.toml", "signoff/ussela_pnt_design.toml", "signoff/power_sources.toml", "signoff/faults.toml", "signoff/rebuilt.toml"]
design = "design.json"
patience = 8

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"
