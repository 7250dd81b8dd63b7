# Placed timing at the slow corner and cell counts

source [file join [file dirname [info script]] setup.tcl]

read_db $flow_dir/placed.odb
read_flow_constraints 0
set_flow_parasitics
estimate_parasitics -placement

set reports $flow_dir/reports
file mkdir $reports

# Cells
set block [ord::get_db_block]
set logic_cells 0
set tap_cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
  } elseif {[string match TAPCELL* [$master getName]]} {
    incr tap_cells
  } else {
    incr logic_cells
  }
}

# Timing
# Functional mode as sign-off reads it, with ideal clocks, the derates and
# the setup uncertainty.
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/placed_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 > $reports/placed_hold.rpt
report_check_types -violators > $reports/placed_violators.rpt

# Accumulator loops
# The cluster accumulators of both correlators, each a one-cycle loop
# through its saturating adder.
set accumulators [get_cells -quiet $::env(FLOW_ACCUMULATORS)]
if {[llength $accumulators] == 0} {
  utl::error FLW 50 "no cluster accumulator registers found"
}
report_checks -path_delay max -to $accumulators -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/placed_accumulators.rpt
set accumulator_path [find_timing_paths -path_delay max -to $accumulators]
set accumulator_slack [get_property $accumulator_path slack]

set summary [open $reports/placed_summary.txt w]
foreach line [list \
  "logic cells [expr {$logic_cells}]" \
  "tap cells $tap_cells" \
  "macros $macros" \
  "setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps" \
  "setup TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps" \
  "hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps" \
  "accumulator loop worst slack [format %.1f $accumulator_slack] ps ([llength $accumulators] registers)"] {
  puts $line
  puts $summary $line
}
utl::teeStringBegin
report_design_area
puts $summary [string trim [utl::teeStringEnd]]
close $summary

# Layout picture without the grid
set no_grid {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
save_image -width 1400 {*}$no_grid $flow_dir/placed.png

# Density and congestion maps
# The maps are filled when first drawn, so each is saved as a picture first.
save_image -width 1000 {*}$no_grid -display_option {{Heat Maps/Placement Density} true} $reports/placed_density.png
gui::dump_heatmap Placement $reports/placed_density.csv
save_image -width 1000 {*}$no_grid -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $reports/placed_rudy.png
gui::dump_heatmap RUDY $reports/placed_rudy.csv
