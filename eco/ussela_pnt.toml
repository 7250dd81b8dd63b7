# Sign-off of release 1.3, the metal-only ECO on release 1.2's database,
# with the locked limits of the block
include = ["signoff/ussela_pnt.limits.toml", "signoff/ussela_pnt_design.toml", "signoff/power_sources.toml",
           "signoff/faults.toml", "eco/faults.toml", "eco/rebuilt.toml"]
design = "$source/design.json"
patience = 8

[vars]
source = "build/eco_source"
eco = "build/eco"
base = "build/flow"

# The equivalence check compares the ECO's netlist with the patched RTL's
# own synthesis.
[files]
synth = "$eco/synth/1_synth.v"
odb = "$eco/flow/6_final.odb"
gds = "$eco/flow/6_final.gds"

# Release 1.2's database as make rebuilt it, which the base check holds to
# the signed-off one. The function changes, so the logic and the netlist
# are not kept.
[frozen]
start = "$base/6_final.odb"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline", "ports"]
