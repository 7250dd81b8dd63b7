# Timing ECO on the routed block, on its extracted parasitics

set flow_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

read_db $flow_dir/6_route.odb
set_flow_dont_use
set ::clock_tree_built 1
set_flow_parasitics
foreach corner $flow_corners {
  read_spef -corner $corner $flow_dir/6_route.spef
}

set reports $flow_dir/reports
file mkdir $reports

# Shift mode
# Sign-off found the functional mode met at both corners, and shift mode
# short of hold at the register port's flops, whose clock comes through the
# clock mux about 120 ps after the mean arrival. The constraints are read
# after the parasitics, so that the port delays count from the same mean
# arrival as in sign-off.
read_flow_constraints 0 shift

# OpenSTA passes no clock edge through a clock gate whose test enable is
# held at 1, which would leave every gated register untimed here, while
# sign-off times them. Scan enable is left free, so that both the D and the
# SI paths are timed.
unset_case_analysis [get_ports scan_en]
report_corners "routed, shift mode" 6_route_shift
set hold_worst [sta::worst_slack_cmd min]
set slew_violations [sta::max_slew_violation_count]
puts "hold WNS [format %.1f [expr {$hold_worst * 1e12}]] ps, slew violations $slew_violations"

# Scan inputs
# Each scan input feeds the first flop of its chain, which may sit on a late
# branch of the tree: run release-c kept 10.3 ps of hold there at FF, the
# least of any input, and two abutted instances whose clock pins share one
# buffer read -1.1 ps. The global route stage cannot see this, because its
# estimates gave these long wires twice their extracted capacitance and so
# 25 to 37 ps more hold. Here, on extracted parasitics, the scan inputs are
# held to scan_in_hold, so that a chip clock that reaches core_clk up to
# 20 ps later than the budgets assume leaves them positive.
set scan_in_hold 30.0
set scan_inputs [get_ports {scan_in[*]}]
set scan_in_worst [expr {[get_property [lindex [find_timing_paths -path_delay min -from $scan_inputs] 0] slack] }]
puts [format "scan input hold WNS %.1f ps, held to %.1f ps" $scan_in_worst $scan_in_hold]
set scan_line [open $reports/6_route_shift_timing.txt a]
puts $scan_line [format "routed, shift mode: scan input hold WNS %.1f ps" $scan_in_worst]
close $scan_line

# Registers on upper tree nets
# The tree builder can hang a register that lies far from every cluster on
# a net that also drives tree buffers, at the end of a long wire: the spare
# flop spare_west_00_flop_0 of run release-e read 76 ps of clock slew at TT
# there, against 60. Clock gates, the clock mux and the SRAMs are tapped on
# such nets on purpose and stay.
set block [ord::get_db_block]
set upper_registers {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} continue
  set tree_loads 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match clkbuf* [$inst getName]]} {
      incr tree_loads
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend registers $iterm
    }
  }
  if {$tree_loads > 0} {
    lappend upper_registers {*}$registers
  }
}
puts "registers on upper tree nets: [llength $upper_registers]"

# Slow leaves and far dummy loads
# Release 1.2's routed tree, which release 1.3 kept, read at most 54.8 ps at
# the inputs of the clock gates and 58.2 ps at the dummy loads at SS (run
# release-g2, release 1.2 rebuilt up to its route stage). On the placement of
# release 1.3.1 the tree builder hung sixteen ICGx4 gates on one leaf buffer
# (38 by 37 um), whose far gates read 60.5 ps, and the tree stage's split
# left a dummy load 66 um from its driver at 61.0 ps (run release-k). Here
# a leaf net with a clock gate input above leaf_gate_slew gets a copy of its
# buffer, fed from the same net, which takes the half of the loads on the
# far side of the buffer along the net's longer extent, and a dummy load
# above dummy_slew moves next to its net's driver. The SRAMs' own gates sit
# on upper nets and are bounded by the tree stage.
set leaf_gate_slew 54.8
set dummy_slew 58.2

proc pin_slew {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin slew_max]
}

proc drives_macro {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach load [$net getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

set slow_leaves {}
set far_dummies {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} continue
  set gate_worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name] && ![drives_macro [$inst findITerm GCLK]]} {
      set slew [pin_slew $iterm]
      if {$slew > $gate_worst} {
        set gate_worst $slew
      }
    } elseif {[string match clkload* [$inst getName]] && [$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] eq "NULL"} {
      set slew [pin_slew $iterm]
      if {$slew > $dummy_slew} {
        lappend far_dummies $iterm
        puts [format "dummy load %s reads %.1f ps on %s" [$inst getName] $slew [$net getName]]
      }
    }
  }
  if {$gate_worst > $leaf_gate_slew} {
    lappend slow_leaves $net
    puts [format "leaf net %s reads %.1f ps at a clock gate" [$net getName] $gate_worst]
  }
}

if {$hold_worst >= 0.0 && $slew_violations == 0 && $scan_in_worst >= $scan_in_hold && [llength $upper_registers] == 0 &&
    [llength $slow_leaves] == 0 && [llength $far_dummies] == 0} {
  puts "no ECO needed"
} else {
  # Repair
  # Cells that repair leaves alone are locked, so that legalisation moves
  # only new and resized ones.
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
  global_route -start_incremental

  # Each register on an upper tree net gets a tree buffer of its own halfway
  # along the wire from the net's driver, which cuts the wire in two.
  set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
  set index 0
  foreach iterm $upper_registers {
    set net [$iterm getNet]
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    set buffer [odb::dbInst_create $block $clock_buffer "clock_sink_buffer_$index"]
    set sink_net [odb::dbNet_create $block "clock_sink_net_$index"]
    $sink_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $sink_net
    $iterm disconnect
    $iterm connect $sink_net
    $buffer setLocation [expr {($driver_x + $sink_x) / 2}] [expr {($driver_y + $sink_y) / 2}]
    $buffer setPlacementStatus PLACED
    puts "[[$iterm getInst] getName] takes clock_sink_buffer_$index on [$net getName]"
    incr index
  }

  # Copies of slow leaf buffers, and dummy loads moved. The leaf nets lose
  # pins without a new cell on them, and the dummy loads move without a new
  # master, so both are listed for the reroute and the legalisation below.
  set moved {}
  set rerouted {}
  set index 0
  foreach net $slow_leaves {
    set driver [[$net getFirstOutput] getInst]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $iterm $x $y]
      }
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set half [expr {[llength $loads] / 2}]
    set near [lrange $loads 0 [expr {$half - 1}]]
    set far [lrange $loads $half end]
    set driver_at [lindex [$driver getLocation] [expr {$axis - 1}]]
    set middle [expr {([lindex $near end $axis] + [lindex $far 0 $axis]) / 2.0}]
    if {$driver_at >= $middle} {
      set far $near
    }
    set xs [lmap load $far {lindex $load 1}]
    set ys [lmap load $far {lindex $load 2}]
    set copy [odb::dbInst_create $block [$driver getMaster] "clock_leaf_copy_$index"]
    set copy_net [odb::dbNet_create $block "clock_leaf_net_$index"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach load $far {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation [expr {round(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0)}] \
      [expr {round(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0)}]
    $copy setPlacementStatus PLACED
    lappend rerouted $net
    puts "clock_leaf_copy_$index takes [llength $far] of [llength $loads] pins of [$net getName]"
    incr index
  }
  foreach iterm $far_dummies {
    set inst [$iterm getInst]
    set net [$iterm getNet]
    $inst setLocation {*}[[[$net getFirstOutput] getInst] getLocation]
    $inst setPlacementStatus PLACED
    lappend moved [$inst getName]
    lappend rerouted $net
    puts "[$inst getName] moves next to the driver of [$net getName]"
  }
  global_connect
  repair_design -slew_margin 5 -cap_margin 5
  # The scan inputs' minimum delay is lowered by the hold that they must keep
  # beyond the margin, for this repair alone.
  set hold_margin 10.0
  set_input_delay {*}$::core_outside -min [expr {$hold_margin - $scan_in_hold}] $scan_inputs
  repair_timing -hold -hold_margin $hold_margin
  set_input_delay {*}$::core_outside -min 0 $scan_inputs

  # The repaired nets are timed on the resizer's estimates until the block
  # is extracted again.
  set scan_in_repaired [get_property [lindex [find_timing_paths -path_delay min -from $scan_inputs] 0] slack]
  puts [format "scan input hold WNS %.1f ps after repair" $scan_in_repaired]
  set scan_line [open $reports/6_route_shift_timing.txt a]
  puts $scan_line [format "routed, shift mode: scan input hold WNS %.1f ps after repair, repaired nets estimated" $scan_in_repaired]
  close $scan_line

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName] || $name in $moved} {
      lappend changed $inst
    } elseif {![$inst isFixed]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  set violations [check_placement -verbose]
  if {$violations > 0} {
    utl::error FLW 91 "$violations placement violations after the ECO"
  }
  puts "ECO cells: [llength $changed]"

  # Wires of every net on a new or resized cell are taken up, so that the
  # router connects the new pins.
  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net $rerouted {
    dict set nets [$net getName] $net
  }
  # A new cell can take the only access to a pin of the cell beside it, and
  # the router then stopped in its third pass with DRT-1231 on a flop's scan
  # enable (run release-k). The nets of every cell that touches a new or
  # resized one are routed again as well.
  set touching 0
  foreach inst $changed {
    set box [$inst getBBox]
    set reach [ord::microns_to_dbu 0.1]
    foreach neighbour [$block getInsts] {
      if {$neighbour eq $inst || [$neighbour isFixed] && [[$neighbour getMaster] getType] ne "CORE"} continue
      set other [$neighbour getBBox]
      if {[$other xMin] > [$box xMax] + $reach || [$other xMax] < [$box xMin] - $reach ||
          [$other yMin] >= [$box yMax] || [$other yMax] <= [$box yMin]} continue
      foreach iterm [$neighbour getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $nets [$net getName]]} {
          dict set nets [$net getName] $net
          incr touching
        }
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO nets: [dict size $nets], $touching of them on cells beside the ECO's"
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
}

# The detailed route of the ECO runs in sessions of its own (eco_route.tcl),
# which read this database and the list of nets that it routes.
set listing [open $flow_dir/eco_nets.txt w]
if {[info exists nets]} {
  foreach name [lsort [dict keys $nets]] {
    puts $listing $name
  }
}
close $listing
global_connect
write_stage 6_eco_global
