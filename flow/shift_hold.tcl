# Hold repair in scan shift mode, after the tree

set flow_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

read_db $flow_dir/5_tree.odb
set_flow_dont_use
set ::clock_tree_built 1
set_flow_parasitics
estimate_parasitics -placement

# The constraints are read after the parasitics, so that the port delays
# count from the tree's mean arrival as in sign-off. OpenSTA passes no clock
# edge through a clock gate whose test enable is held at 1, which would
# leave every gated register untimed, so scan enable is left free and both
# the D and the SI paths are timed.
read_flow_constraints 0 shift
unset_case_analysis [get_ports scan_en]

# In shift mode the register port's flops run on core_clk behind the clock
# mux, and every input is timed on core_clk, so hold there differs from the
# functional mode's. Only hold is repaired, since the shift clock leaves
# setup ample room.
report_corners "shift mode"
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 15
detailed_placement
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 64 "$violations placement violations"
}
estimate_parasitics -placement
report_corners "shift mode repaired" 5_cts_shift

global_connect
check_supplies
write_stage 5_cts
