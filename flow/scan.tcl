# Scan: swap every flop for its scan twin and stitch eight chains by location

source [file join [file dirname [info script]] setup.tcl]

read_db $flow_dir/3_grid.odb
set_flow_dont_use
read_flow_constraints
set_flow_parasitics

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set test_mode [[$block findBTerm test_mode] getNet]

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

# Scan flops
# SDFH has only QN like the DFFHQN it replaces, so every chain inverts. The
# instance keeps its name, so the registers still match the RTL.
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQNx*_ASAP7_75t_L $master]} {
    lappend plain_flops $inst
  } elseif {[is_flop $inst] && ![string match SDFH* $master]} {
    utl::error FLW 30 "[$inst getName] is a $master, which has no scan twin"
  }
}

set scan_flops {}
foreach old $plain_flops {
  set name [$old getName]
  set size [regsub {^DFFHQN(x[0-9]+)_.*} [[$old getMaster] getName] {\1}]
  set nets [dict create D [pin_net $old D] CLK [pin_net $old CLK] QN [pin_net $old QN]]
  $old rename "$name.replaced"
  set new [odb::dbInst_create $block [$db findMaster SDFH${size}_ASAP7_75t_L] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$new findITerm $pin] connect $net
    }
  }
  [$new findITerm SE] connect $scan_enable
  odb::dbInst_destroy $old
  lappend scan_flops $new
}
global_connect
puts "scan flops: [llength $scan_flops]"

# Clock trees
# Flops reached from reg_clk hang on the clock mux. In shift mode that
# subtree runs on core_clk but is not balanced to the core tree.
proc clock_sinks {net} {
  set sinks {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]]} {
        lappend pending [pin_net $inst GCLK]
      } elseif {[$master isSequential] || [$master isBlock]} {
        lappend sinks $inst
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

set muxed [dict create]
foreach inst [clock_sinks [[$block findBTerm reg_clk] getNet]] {
  dict set muxed [$inst getName] 1
}
set clocked [dict create]
foreach inst [clock_sinks [[$block findBTerm core_clk] getNet]] {
  dict set clocked [$inst getName] 1
}
set core_flops {}
set muxed_flops {}
foreach inst $scan_flops {
  if {[dict exists $muxed [$inst getName]]} {
    lappend muxed_flops $inst
  } elseif {[dict exists $clocked [$inst getName]]} {
    lappend core_flops $inst
  } else {
    utl::error FLW 33 "[$inst getName] is clocked by neither core_clk nor reg_clk"
  }
}
puts "core_clk tree: [llength $core_flops] flops, clock mux tree: [llength $muxed_flops] flops"

# Synchronizer first stages
# A flop whose data comes within two cells from a reset port or from a flop
# of the other tree is taken as a first stage. Taking a few more than the
# real ones costs nothing, since they only may not end a chain.
set reset_nets [list [[$block findBTerm core_rst_n] getNet] [[$block findBTerm reg_rst_n] getNet]]

proc data_sources {net depth} {
  set found [list [list net $net]]
  if {$depth == 0} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      lappend found [list flop $inst]
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend found {*}[data_sources [$input getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

set first_stages [dict create]
foreach inst $scan_flops {
  set own_tree [dict exists $muxed [$inst getName]]
  foreach source [data_sources [pin_net $inst D] 2] {
    lassign $source kind object
    if {$kind eq "net" && $object in $reset_nets} {
      dict set first_stages [$inst getName] 1
    } elseif {$kind eq "flop" && [dict exists $muxed [$object getName]] != $own_tree} {
      dict set first_stages [$inst getName] 1
    }
  }
}
puts "possible synchronizer first stages: [dict size $first_stages]"

# Locations for stitching
# The placement stage's density and routability setting, so that the flops
# spread here as they will there and the spare clusters cover them.
global_placement -density 0.55 -routability_driven -overflow 0.3

# Spare cells
# The spare flops are ungated sinks of core_clk and join the chains like any
# other flop, so that a fix that uses one changes only its data input.
source [file join [file dirname [info script]] spares.tcl]
lappend core_flops {*}$spare_flops

# Chain order
# The flops are taken in horizontal bands from north to south, alternately
# eastward and westward, so the core tree ends in the southwest beside the
# register port, where the clock mux tree follows it.
set chain_count 8
set core [$block getCoreArea]
set band_height [expr {([$core yMax] - [$core yMin]) / $chain_count}]

proc serpentine {flops core band_height} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {([$core yMax] - $y) / $band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

set order [concat [serpentine $core_flops $core $band_height] [serpentine $muxed_flops $core $band_height]]
set total [llength $order]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
  lappend chains [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length
}

# No chain ends on a first stage, and no first stage drives a lockup latch,
# so a synchronizer's first stage feeds its second stage alone.
proc move_back_first_stages {flops first_stages} {
  set last [expr {[llength $flops] - 1}]
  set position $last
  while {$position >= 0 && [dict exists $first_stages [[lindex $flops $position] getName]]} {
    incr position -1
  }
  if {$position < 0} {
    utl::error FLW 31 "a chain segment holds first stages only"
  }
  if {$position != $last} {
    set flop [lindex $flops $position]
    set flops [linsert [lreplace $flops $position $position] $last $flop]
  }
  return $flops
}

set stitched {}
foreach flops $chains {
  set core_part {}
  set muxed_part {}
  foreach inst $flops {
    if {[dict exists $muxed [$inst getName]]} {
      lappend muxed_part $inst
    } else {
      lappend core_part $inst
    }
  }
  if {[llength $core_part]} {
    set core_part [move_back_first_stages $core_part $first_stages]
  }
  if {[llength $muxed_part]} {
    set muxed_part [move_back_first_stages $muxed_part $first_stages]
  }
  lappend stitched [concat $core_part $muxed_part]
}

# Stitching
# A lockup latch, open while core_clk is low, holds the last core_clk flop's
# value for half a cycle where a chain passes into the clock mux tree.
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set and_master [$db findMaster AND2x2_ASAP7_75t_L]
set report [open $flow_dir/scan_chains.txt w]
set chain 0
foreach flops $stitched {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous_flop ""
  set members {}
  foreach inst $flops {
    if {$previous_flop ne "" && ![dict exists $muxed [$previous_flop getName]] && [dict exists $muxed [$inst getName]]} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [pin_net $previous_flop CLK]
      set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $previous
      lassign [$previous_flop getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      lappend members "[$latch getName] (lockup latch)"
    }
    [$inst findITerm SI] connect $previous
    set previous [pin_net $inst QN]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_qn"]
      [$inst findITerm QN] connect $previous
    }
    set previous_flop $inst
    lappend members [$inst getName]
  }

  # scan_out is held low outside test mode
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    } elseif {[$iterm isOutputSignal]} {
      utl::error FLW 32 "scan_out\[$chain\] is driven by [$driver getName], not by a tie cell"
    }
  }
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode
  [$gate findITerm Y] connect $port_net

  puts $report "chain $chain scan_in\[$chain\] to scan_out\[$chain\], [llength $flops] flops"
  foreach member $members {
    puts $report "  $member"
  }
  puts "chain $chain: [llength $flops] flops"
  incr chain
}
puts $report "possible synchronizer first stages, kept off chain ends"
foreach name [lsort [dict keys $first_stages]] {
  puts $report "  $name"
}
close $report
global_connect

check_flow_constraints
write_stage 4_scan
