# Libraries, parasitics and constraints for every stage

set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(FLOW_THREADS)

source $platform_dir/liberty_suppressions.tcl

# Kept spare cells are skipped by every global_connect after the one that
# joined their supplies, with a warning for each.
suppress_message ODB 383

# Corners
# A stage times the slow corner alone unless it sets flow_corners before it
# sources this file. The typical corner serves the hand-off views and reports.
# The SRAMs have a typical view only, which serves every corner.
# The kit's cells are read first, so that the SDC's ps and fF are the session's units.
if {![info exists flow_corners]} {
  set flow_corners {slow}
}
if {[llength $flow_corners] > 1} {
  define_corners {*}$flow_corners
}
foreach corner $flow_corners {
  set process [dict get {slow SS typical TT fast FF} $corner]
  set corner_option [expr {[llength $flow_corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {LVT SLVT} {
    read_liberty {*}$corner_option $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty {*}$corner_option $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  read_liberty {*}$corner_option $platform_dir/lib/NLDM/fakeram7_256x256.lib
  read_liberty {*}$corner_option $platform_dir/lib/NLDM/fakeram_256x64.lib
}

proc read_design_lefs {} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform_dir/lef/fakeram7_256x256.lef
  read_lef $platform_dir/lef/fakeram_256x64.lef
}

# Cells kept out of sizing and buffering
# SLVT stays out of repair, and only a named path may take it later.
proc set_flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL}
}

# Wire estimates
# The layer values are the platform's, and clock wires are estimated on M5,
# where the tree is built, in place of the platform's 51 ohm/um average.
proc set_flow_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# The flow times the functional mode with scan enable free, so shift paths
# are timed too. A name that matches nothing stops the stage.
proc read_flow_constraints {{scan_en_free 1} {mode func}} {
  set ::scan_en_free $scan_en_free
  utl::teeStringBegin
  read_sdc constraints/ussela_pnt_$mode.sdc
  set messages [utl::teeStringEnd]
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $messages problem]} {
    utl::error FLW 1 "constraints: $problem"
  }
}

proc check_flow_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set messages [string trim [utl::teeStringEnd]]
  if {$messages ne ""} {
    utl::error FLW 2 "check_setup is not clean"
  }
}

proc macro_instances {master_name {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_instance_names $found]
}

proc compare_instance_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Macros inside the core, apart and fixed
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      utl::error FLW 14 "[$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 12 "[$inst getName] lies outside the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        utl::error FLW 13 "[$inst getName] overlaps [$other getName]"
      }
    }
    puts "[$inst getName] [$inst getOrient] at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]"
  }
}

# Every supply pin on its net, and both nets whole
proc check_supplies {args} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
        incr unconnected
      }
    }
  }
  if {$unconnected > 0} {
    utl::error FLW 20 "$unconnected supply pins are unconnected"
  }
  check_power_grid {*}$args -net VDD
  check_power_grid {*}$args -net VSS
}

proc port_names {ports} {
  return [lmap port $ports {get_name $port}]
}

# Electrical repair
# test_mode is held by case analysis, under which repair leaves its net
# alone, so the hold is lifted while the net is buffered. The margins cover
# the step from estimated to extracted parasitics.
proc repair_flow_design {} {
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports test_mode]
}

# Worst slack per corner, and the worst paths into the stage's reports
proc report_corners {label {stage ""}} {
  global flow_dir flow_corners
  file mkdir $flow_dir/reports
  set lines {}
  foreach corner $flow_corners {
    set scene [sta::find_scene $corner]
    lappend lines [format "%s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
    if {$stage ne ""} {
      report_checks -path_delay max -scenes $corner -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $flow_dir/reports/${stage}_setup_$corner.rpt
      report_checks -path_delay min -scenes $corner -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $flow_dir/reports/${stage}_hold_$corner.rpt
    }
  }
  foreach line $lines {
    puts $line
  }
  if {$stage ne ""} {
    set summary [open $flow_dir/reports/${stage}_timing.txt w]
    puts $summary [join $lines "\n"]
    close $summary
  }
}

proc write_stage {name} {
  global flow_dir
  write_db $flow_dir/$name.odb
}
