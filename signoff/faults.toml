# Planted faults of the project's own sign-off scripts

# Four-state reset simulation
[[fault]]
name = "egress_markers_unreset"
patch = "tests/faults/egress_markers_unreset.patch"
command = "bash scripts/four_state.sh"
says = "out_index xxxxxxxxxxx"

# SLVT share, on the placed block
[[fault]]
name = "slvt_over_limit"
build = "openroad -no_init -no_splash -exit -threads 2 tests/faults/slvt_over_limit.tcl"
command = "SLVT_ODB=build/flow/placed.odb openroad -no_init -no_splash -exit -threads 2 scripts/slvt_share.tcl"
says = "SLVT share 30.00% is above 28%"
needs = ["build/flow/placed.odb"]

# Floorplan and scan targets, on the placed block
[[fault]]
name = "macro_moved"
build = "openroad -no_init -no_splash -exit -threads 2 tests/faults/macro_moved.tcl"
command = "CHECK_ODB=build/flow/placed.odb openroad -no_init -no_splash -exit -threads 2 scripts/check_floorplan.tcl"
says = "FAIL  channel of 10.00 um before u_layer1_buffer1.u_macro"
needs = ["build/flow/placed.odb"]

[[fault]]
name = "clock_pin_moved"
build = "openroad -no_init -no_splash -exit -threads 2 tests/faults/clock_pin_moved.tcl"
command = "CHECK_ODB=build/flow/placed.odb openroad -no_init -no_splash -exit -threads 2 scripts/check_floorplan.tcl"
says = "FAIL  core clock and reset at the southwest corner"
needs = ["build/flow/placed.odb"]

[[fault]]
name = "chain_unbalanced"
build = "openroad -no_init -no_splash -exit -threads 2 tests/faults/chain_unbalanced.tcl"
command = "CHECK_ODB=build/flow/placed.odb openroad -no_init -no_splash -exit -threads 2 scripts/check_floorplan.tcl"
says = "FAIL  chains balanced within one flop"
needs = ["build/flow/placed.odb", "build/flow/scan_chains.txt"]

# Clock insertion delay and skew, on the clock tree database with placement
# parasitics at the fast corner, where the clean tree has the most margin
[[fault]]
name = "late_clock_pin"
build = "openroad -no_init -no_splash -exit -threads 2 tests/faults/late_clock_pin.tcl"
command = "CLOCK_ODB=build/flow/5_cts.odb CLOCK_CORNER=fast FLOW_THREADS=2 openroad -no_init -no_splash -exit -threads 2 scripts/clock_report.tcl"
says = "core_clk misses 2 limits"
needs = ["build/flow/5_cts.odb"]

# Scan shift simulation of the hand-off netlist
[[fault]]
name = "chains_crossed"
build = "python3 tests/faults/chains_crossed.py"
command = "bash scripts/scan_shift.sh build/handoff/ussela_pnt.v"
says = "chain 3 does not shift"
needs = ["build/handoff/ussela_pnt.v", "build/flow/scan_chains.txt"]

# Spare cells, on the placed block against the scan stage's database
[[fault]]
name = "spare_moved"
build = "openroad -no_init -no_splash -exit -threads 2 tests/faults/spare_moved.tcl"
command = "SPARE_ODB=build/flow/placed.odb SPARE_REFERENCE=build/flow/4_scan.odb openroad -no_init -no_splash -exit -threads 2 scripts/spare_check.tcl"
says = "FAIL  spare_band_00_nand2_0 moved from"
needs = ["build/flow/placed.odb", "build/flow/4_scan.odb", "build/flow/scan_chains.txt"]

[[fault]]
name = "spare_input_used"
build = "openroad -no_init -no_splash -exit -threads 2 tests/faults/spare_input_used.tcl"
command = "SPARE_ODB=build/flow/placed.odb SPARE_REFERENCE=build/flow/4_scan.odb openroad -no_init -no_splash -exit -threads 2 scripts/spare_check.tcl"
says = "FAIL  spare_west_00_nand2_0/A is on net"
needs = ["build/flow/placed.odb", "build/flow/4_scan.odb", "build/flow/scan_chains.txt"]

# Symbol buffer reads against the output beats, in every bench run
[[fault]]
name = "idle_buffer_read"
patch = "tests/buffers/read_on_inverted.patch"
command = "bash tests/buffers/run_buffer_monitor.sh build/buffer_monitor"
says = "reads for 4752 output beats"
