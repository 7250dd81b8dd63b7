# Sign-off of a metal-only ECO on a copy of the signed-off build, made by
# make metal_eco, which passes the copy's folder as eco
include = ["signoff/ussela_pnt.limits.toml", "signoff/ussela_pnt_design.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 8

[vars]
eco = "build/eco"

[files]
synth = "$eco/flow/1_synth.v"
odb = "$eco/flow/6_final.odb"
gds = "$eco/flow/6_final.gds"

# The start is the signed-off database as it was copied. A spare used in
# place keeps its master and its site, so the base layers and the placement
# report nothing, and a change that keeps the logic (a spare buffer into a
# net) keeps the logic item too.
[frozen]
start = "$eco/flow/start.odb"
keep = ["base_layers", "placement", "pins", "outline", "logic"]
