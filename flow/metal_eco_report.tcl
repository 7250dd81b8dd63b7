# Extracted timing of the metal-only ECO's start or result at SS and FF,
# over the whole block and through the pins that the ECO rewired

set flow_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

set state $::env(ECO_STATE)
read_db $flow_dir/$state.odb
set_flow_parasitics

# The kit has one rule set, which serves both corners. The start's
# parasitics come with the build.
if {![file exists $flow_dir/$state.spef]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $flow_dir/$state.spef
}
foreach corner $flow_corners {
  read_spef -corner $corner $flow_dir/$state.spef
}
set ::clock_tree_built 1
read_flow_constraints 0

# Rewired pins of the connection list
set block [ord::get_db_block]
set pins {}
set stream [open $::env(ECO_CHANGES)]
foreach line [split [read $stream] "\n"] {
  set words [regexp -inline -all {\S+} [regsub {#.*} $line ""]]
  if {[lindex $words 0] in {connect disconnect}} {
    set pin [get_pins -quiet [lindex $words 1]]
    if {[llength $pin] > 0 && [get_property $pin direction] eq "input"} {
      lappend pins $pin
    }
  }
}
close $stream

set reports $flow_dir/reports
file mkdir $reports
set summary [open $reports/metal_eco_timing_$state.txt w]
foreach corner $flow_corners {
  set scene [sta::find_scene $corner]
  set line [format "%s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" $state $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  foreach delay {max min} {
    set worst ""
    foreach pin $pins {
      foreach path [find_timing_paths -path_delay $delay -through $pin -scenes $corner] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    append line [expr {$delay eq "max" ? ", through the rewired pins setup" : " hold"}]
    append line [expr {$worst eq "" ? " none" : [format " %.1f ps" $worst]}]
  }
  puts $line
  puts $summary $line
  if {[llength $pins] == 0} continue
  report_checks -path_delay max -through $pins -scenes $corner -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $reports/metal_eco_${state}_setup_$corner.rpt
}
close $summary
