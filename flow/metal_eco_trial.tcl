# Connection list of the trial ECO: the nearest free spare buffer into the
# longest net of the worst setup path at SS, on a routed build

source [file join [file dirname [info script]] setup.tcl]

read_db $flow_dir/6_final.odb
set_flow_parasitics
read_spef $flow_dir/6_final.spef
set ::clock_tree_built 1
read_flow_constraints 0

set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]

proc pin_place {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Longest net of the worst path, by the span of its pins
set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
set slack [get_property $path slack]
set net ""
set span -1
set previous ""
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  if {$previous ne "" && [get_property $previous direction] eq "output" && ![get_property $previous is_port]} {
    set candidate [sta::sta_to_db_net [get_nets -of_objects $previous]]
    set box [$candidate getTermBBox]
    if {[$box dx] + [$box dy] > $span && ![string match spare_* [[[sta::sta_to_db_pin $previous] getInst] getName]]} {
      set span [expr {[$box dx] + [$box dy]}]
      set net $candidate
      set driver [sta::sta_to_db_pin $previous]
      set path_load [sta::sta_to_db_pin $pin]
    }
  }
  set previous $pin
}
if {$net eq ""} {
  utl::error FLW 140 "the worst path has no net between cells"
}

# Free spare buffers: input on a tie net, output open
proc tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}} {
      return 1
    }
  }
  return 0
}

set load_place [pin_place $path_load]
set spare ""
foreach inst [$block getInsts] {
  if {![string match spare_*_buf_* [$inst getName]]} continue
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {[$input getNet] eq "NULL" || ![tie_driven [$input getNet]] || [$output getNet] ne "NULL"} continue
  set reach [distance [pin_place $input] $load_place]
  if {$spare eq "" || $reach < $spare_reach} {
    set spare $inst
    set spare_reach $reach
    set spare_input $input
    set spare_output $output
  }
}
if {$spare eq ""} {
  utl::error FLW 141 "no free spare buffer"
}

# Loads nearer the spare than the driver move to the spare, the path's own
# load always
set driver_place [pin_place $driver]
set spare_place [pin_place $spare_input]
set far_loads {}
foreach iterm [$net getITerms] {
  if {![$iterm isInputSignal]} continue
  if {$iterm eq $path_load || [distance [pin_place $iterm] $spare_place] < [distance [pin_place $iterm] $driver_place]} {
    lappend far_loads $iterm
  }
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set new_net eco_[$spare getName]
set stream [open $::env(ECO_CHANGES) w]
puts $stream "# Spare buffer [$spare getName] into net [$net getName]"
puts $stream [format "# Worst setup path at SS: %.1f ps, from %s to %s" $slack \
  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
puts $stream [format "# Net span %.1f um, %d loads, %d move; spare %.1f um from the path's load" \
  [expr {$span / $microns}] [expr {[llength [$net getITerms]] - 1}] [llength $far_loads] [expr {$spare_reach / $microns}]]
puts $stream "net $new_net"
puts $stream "connect [pin_name $spare_input] [$net getName]"
puts $stream "connect [pin_name $spare_output] $new_net"
foreach iterm $far_loads {
  puts $stream "connect [pin_name $iterm] $new_net"
}
close $stream
puts "wrote $::env(ECO_CHANGES): [$spare getName] into [$net getName], [llength $far_loads] loads moved"
