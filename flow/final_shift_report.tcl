# Extracted timing of the routed block in scan shift mode at one corner

set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
set flow_corners [list $corner]
define_corners $corner
source [file join [file dirname [info script]] setup.tcl]

read_db $flow_dir/6_final.odb
set_flow_parasitics
read_spef $flow_dir/6_final.spef
set ::clock_tree_built 1
read_flow_constraints 0 shift

# Scan enable is left free, since OpenSTA passes no clock edge through a
# clock gate whose test enable is held at 1.
unset_case_analysis [get_ports scan_en]

set reports $flow_dir/reports
report_corners "routed shift" 6_final_shift
file rename -force $reports/6_final_shift_timing.txt $reports/6_final_shift_timing_$corner.txt

set accumulators [get_cells -quiet $::env(FLOW_ACCUMULATORS)]
if {[llength $accumulators] == 0} {
  utl::error FLW 101 "no cluster accumulator registers found"
}
set slack [get_property [find_timing_paths -path_delay max -to $accumulators] slack]
set accumulator_line [format "accumulator loop worst slack in shift mode at %s %.1f ps" $corner $slack]
puts $accumulator_line
set timing [open $reports/6_final_shift_timing_$corner.txt a]
puts $timing $accumulator_line
close $timing
