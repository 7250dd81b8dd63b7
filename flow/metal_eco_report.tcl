# Extracted timing of the metal-only ECO's start or result at one corner in
# one mode, over the whole block, through every pin that the ECO rewired and
# through the driver of every net that it tapped

set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set flow_corners [list $corner]
source [file join [file dirname [info script]] setup.tcl]

set state $::env(ECO_STATE)
read_db $flow_dir/$state.odb
set_flow_parasitics

# The kit has one rule set, which serves every corner. The start's
# parasitics come with the build, and the first session on the result
# extracts its own.
if {![file exists $flow_dir/$state.spef]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $flow_dir/$state.spef
}
read_spef $flow_dir/$state.spef
set ::clock_tree_built 1
read_flow_constraints 0 $mode

# Pins of the connection list, and the nets that it taps: nets of the start
# that gain a load and keep their driver
set block [ord::get_db_block]
set rewired {}
set tapped {}
set new_nets {}
set stream [open $::env(ECO_CHANGES)]
foreach line [split [read $stream] "\n"] {
  set words [regexp -inline -all {\S+} [regsub {#.*} $line ""]]
  switch [lindex $words 0] {
    net {
      lappend new_nets [lindex $words 1]
    }
    connect {
      lappend rewired [lindex $words 1]
      set net [lindex $words 2]
      if {$net ni $new_nets && $net ni $tapped} {
        lappend tapped $net
      }
    }
    disconnect {
      lappend rewired [lindex $words 1]
    }
  }
}
close $stream

proc worst_slack {delay through} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -through $through -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "untimed" : [format %.1f $worst]}]
}

set reports $flow_dir/reports
file mkdir $reports
set summary [open $reports/metal_eco_timing_${state}_${mode}_$corner.txt w]
puts $summary [format "%s %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" $state $mode $corner \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Tie pins and open outputs carry no path and read as untimed.
puts $summary [format "%-44s %10s %10s" "pin ($mode, $corner, ps)" setup hold]
set timed_pins {}
foreach name $rewired {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    puts $summary [format "%-44s %10s %10s" $name absent absent]
    continue
  }
  lappend timed_pins $pin
  puts $summary [format "%-44s %10s %10s" $name [worst_slack max $pin] [worst_slack min $pin]]
}
puts $summary [format "%-44s %10s %10s" "tapped net, through its driver" setup hold]
foreach name $tapped {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [get_pins -quiet [$iterm getName]]
    }
  }
  if {$driver eq ""} {
    puts $summary [format "%-44s %10s %10s" $name "no driver" ""]
    continue
  }
  puts $summary [format "%-44s %10s %10s" $name [worst_slack max $driver] [worst_slack min $driver]]
}
close $summary

if {[llength $timed_pins] > 0} {
  report_checks -path_delay max -through $timed_pins -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/metal_eco_${state}_${mode}_setup_$corner.rpt
  report_checks -path_delay min -through $timed_pins -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/metal_eco_${state}_${mode}_hold_$corner.rpt
}
