# Metal-only ECO on the signed-off database: spare and tie cells rewired
# from a connection list, and the touched nets routed again

source [file join [file dirname [info script]] setup.tcl]

read_db $flow_dir/start.odb
set block [ord::get_db_block]
set reports $flow_dir/reports
file mkdir $reports

# Cells as they stand, to show at the end that none was added, moved or resized
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set places_before [cell_places $block]

# Connection list
# One change a line, in order:
#   net NET                  a new net
#   connect INSTANCE/PIN NET the pin moves onto NET
#   disconnect INSTANCE/PIN  the pin is left open
# Spare and tie cells may be rewired freely. A pin of any other cell may
# only move onto a net that the list creates (a load taken over by a spare).
proc spare_or_tie {inst} {
  set type [[$inst getMaster] getType]
  if {$type eq "CORE_TIEHIGH" || $type eq "CORE_TIELOW"} {
    return 1
  }
  return [expr {[string match spare_* [$inst getName]] && [$inst isFixed]}]
}

proc find_pin {block line_number text} {
  set slash [string last / $text]
  set inst [$block findInst [string range $text 0 [expr {$slash - 1}]]]
  if {$slash < 1 || $inst eq "NULL"} {
    utl::error FLW 120 "line $line_number: no instance in $text"
  }
  set iterm [$inst findITerm [string range $text [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    utl::error FLW 121 "line $line_number: no signal pin $text"
  }
  return $iterm
}

set changes_file $::env(ECO_CHANGES)
set stream [open $changes_file]
set lines [split [read $stream] "\n"]
close $stream

set new_nets {}
set changes {}
set line_number 0
foreach line $lines {
  incr line_number
  set words [regexp -inline -all {\S+} [regsub {#.*} $line ""]]
  if {[llength $words] == 0} continue
  lassign $words command first second
  switch -- "$command [llength $words]" {
    "net 2" {
      if {[$block findNet $first] ne "NULL" || $first in $new_nets} {
        utl::error FLW 122 "line $line_number: net $first exists already"
      }
      lappend new_nets $first
      lappend changes [list net $first]
    }
    "connect 3" {
      set iterm [find_pin $block $line_number $first]
      set inst [$iterm getInst]
      set net [$block findNet $second]
      if {$second ni $new_nets && ($net eq "NULL" || [$net isSpecial])} {
        utl::error FLW 123 "line $line_number: no signal net $second"
      }
      if {![spare_or_tie $inst]} {
        if {![$iterm isInputSignal] || $second ni $new_nets} {
          utl::error FLW 124 "line $line_number: $first is on neither a spare nor a tie cell, and only its loads may move onto a new net"
        }
      }
      lappend changes [list connect $iterm $second]
    }
    "disconnect 2" {
      set iterm [find_pin $block $line_number $first]
      if {![spare_or_tie [$iterm getInst]]} {
        utl::error FLW 125 "line $line_number: $first is on neither a spare nor a tie cell"
      }
      if {[$iterm isInputSignal]} {
        utl::error FLW 126 "line $line_number: input $first would float; connect it to a tie net"
      }
      lappend changes [list disconnect $iterm]
    }
    default {
      utl::error FLW 127 "line $line_number: cannot read '$line'"
    }
  }
}
if {[llength $changes] == 0} {
  utl::error FLW 128 "$changes_file holds no change"
}

# Rewiring
# Spares and their tie nets are dont_touch, which odb enforces on every
# connection, so the flag is lifted around each change.
global_route -start_incremental

set touched [dict create]
proc touch {touched_name net} {
  upvar $touched_name touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

proc rewire {iterm net} {
  set inst [$iterm getInst]
  set nets [lsearch -all -inline -not [list [$iterm getNet] $net] NULL]
  set held [list [$inst isDoNotTouch] [lmap held_net $nets {$held_net isDoNotTouch}]]
  $inst setDoNotTouch 0
  foreach held_net $nets {
    $held_net setDoNotTouch 0
  }
  $iterm disconnect
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  $inst setDoNotTouch [lindex $held 0]
  foreach held_net $nets flag [lindex $held 1] {
    $held_net setDoNotTouch $flag
  }
}

set moved_pins 0
foreach change $changes {
  switch [lindex $change 0] {
    net {
      odb::dbNet_create $block [lindex $change 1]
    }
    connect {
      lassign $change command iterm net_name
      set net [$block findNet $net_name]
      touch touched [$iterm getNet]
      touch touched $net
      rewire $iterm $net
      incr moved_pins
    }
    disconnect {
      set iterm [lindex $change 1]
      touch touched [$iterm getNet]
      rewire $iterm NULL
      incr moved_pins
    }
  }
}

# Every touched net has one driver, and every load has a driver
foreach net [dict values $touched] {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers > 1 || ($drivers == 0 && $loads > 0)} {
    utl::error FLW 129 "net [$net getName] has $drivers drivers and $loads loads after the ECO"
  }
}

# Routing
# The wires of every touched net are taken up, so that the router connects
# its pins afresh. Fill stays, because the kit's fill cells hold nothing but
# the rails and do not block the router.
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/metal_eco_congestion.rpt

# The router can stop on a pin without an access point (DRT-1231) on a net
# that the ECO did not touch. That net's wires are then taken up as well and
# the route is run again.
set route_start [clock seconds]
set rerouted [dict keys $touched]
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $reports/metal_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
    break
  }
  if {$attempt >= 3 || ![regexp {DRT-1231|access point} $message]} {
    utl::error FLW 130 "detailed route failed: $message"
  }
  set stuck {}
  foreach word [regexp -inline -all {[^\s,()]+} $message] {
    set net [$block findNet $word]
    if {$net eq "NULL" && [string first / $word] > 0} {
      set inst [$block findInst [string range $word 0 [expr {[string last / $word] - 1}]]]
      if {$inst ne "NULL"} {
        set iterm [$inst findITerm [string range $word [expr {[string last / $word] + 1}] end]]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
      }
    }
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend stuck [$net getName]
    }
  }
  if {[llength $stuck] == 0} {
    utl::error FLW 131 "detailed route failed and named no net: $message"
  }
  puts "route attempt $attempt stopped on [join $stuck {, }], whose wires are taken up"
  lappend rerouted {*}$stuck
}
set route_seconds [expr {[clock seconds] - $route_start}]
set markers [detailed_route_num_drvs]

# Nothing placed, moved or resized
set places_after [cell_places $block]
if {[dict size $places_after] != [dict size $places_before]} {
  utl::error FLW 132 "the ECO changed the cell count from [dict size $places_before] to [dict size $places_after]"
}
dict for {name place} $places_before {
  if {![dict exists $places_after $name] || [dict get $places_after $name] ne $place} {
    utl::error FLW 133 "the ECO changed cell $name"
  }
}

set summary [open $reports/route_markers.txt w]
puts $summary "router markers $markers"
close $summary
set summary [open $reports/metal_eco.txt w]
foreach line [list \
  "connection list $changes_file: changes [llength $changes], new nets [llength $new_nets], pins moved $moved_pins" \
  "cells added 0, moved 0, resized 0, of [dict size $places_before]" \
  "nets routed again [llength [lsort -unique $rerouted]]: [lsort -unique $rerouted]" \
  "detailed route $route_seconds s, attempts $attempt, router markers $markers"] {
  puts $line
  puts $summary $line
}
close $summary

# The database and DEF are written before any extraction, which drops the
# router's patches.
write_stage 6_final
write_def $flow_dir/6_final.def
