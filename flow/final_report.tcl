# Extracted timing of the routed block at one corner, and at the slow corner
# its parasitics, counts and picture

set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
set flow_corners [list $corner]

# One corner a session, as sign-off times it, so that the port budgets take
# their reference register at this corner alone. The corner is named, so
# that its scene can be reported.
define_corners $corner
source [file join [file dirname [info script]] setup.tcl]

read_db $flow_dir/6_final.odb
set_flow_parasitics

set reports $flow_dir/reports
file mkdir $reports

# Parasitics
# The kit has one rule set, which serves every corner, so the slow corner's
# session extracts them and the sessions of the other corners read its SPEF.
if {$corner eq "slow"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $flow_dir/6_final.spef
}
read_spef $flow_dir/6_final.spef

# Timing
# Functional mode as sign-off reads it, with scan enable low. The
# constraints come after the parasitics, as in sign-off, so that the port
# budgets take their reference register from the extracted tree.
set ::clock_tree_built 1
read_flow_constraints 0
report_corners "routed" 6_final
file rename -force $reports/6_final_timing.txt $reports/6_final_timing_$corner.txt
set accumulators [get_cells -quiet $::env(FLOW_ACCUMULATORS)]
if {[llength $accumulators] == 0} {
  utl::error FLW 100 "no cluster accumulator registers found"
}
report_checks -path_delay max -to $accumulators -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/6_final_accumulators_$corner.rpt
set slack [get_property [find_timing_paths -path_delay max -to $accumulators] slack]
set accumulator_line [format "accumulator loop worst slack at %s %.1f ps" $corner $slack]
puts $accumulator_line
set timing [open $reports/6_final_timing_$corner.txt a]
puts $timing $accumulator_line
close $timing

# Cells, routing markers and the picture, once
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set counts [dict create logic 0 tap 0 fill 0 macro 0]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      dict incr counts macro
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
      dict incr counts fill
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      dict incr counts tap
      set cell_area [expr {$cell_area + $area}]
    } else {
      dict incr counts logic
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

  set markers [open $reports/route_markers.txt]
  set marker_line [string trim [read $markers]]
  close $markers

  set cells [open $reports/6_final_cells.txt w]
  foreach line [list \
    "logic cells [dict get $counts logic], tap cells [dict get $counts tap], fill cells [dict get $counts fill], macros [dict get $counts macro]" \
    [format "utilization %.1f%% (cells, taps and macros over the core, fill left out)" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
    $marker_line] {
    puts $line
    puts $cells $line
  }
  close $cells

  # Layout picture without the grid
  save_image -width 1400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $flow_dir/final.png
}
