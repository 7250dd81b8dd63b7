# Clock window of each SRAM from its own paths at SS and FF, functional mode. Run in openroad:
#   WINDOW_BUILD=build openroad -no_init -no_splash -exit scripts/sram_window.tcl
# WINDOW_BUILD is a build folder of this flow, with flow/6_final.odb and the
# hand-off SPEF at SS and FF. Each corner runs in an openroad session of its
# own, two threads each, logged in WINDOW_LOGS (default WINDOW_BUILD/flow/logs).
# WINDOW_REPORT, if set, gets a copy of the printed lines.

if {![info exists ::env(WINDOW_BUILD)]} {
  error "WINDOW_BUILD is not set"
}
set build [file normalize $::env(WINDOW_BUILD)]
set script [file normalize [info script]]
set corners {slow fast}

# Session of one corner
# It prints its figures on lines that begin with sram_window, which the
# session that started it reads.
if {[info exists ::env(WINDOW_CORNER)]} {
  set corner $::env(WINDOW_CORNER)
  set process [dict get {slow SS typical TT fast FF} $corner]
  set database $build/flow/6_final.odb
  set parasitics $build/handoff/ussela_pnt_$process.spef
  foreach path [list $database $parasitics] {
    if {![file exists $path]} {
      error "no $path"
    }
  }

  set ::env(FLOW_DIR) $build/flow
  if {![info exists ::env(FLOW_THREADS)]} {
    set ::env(FLOW_THREADS) 2
  }
  set flow_corners [list $corner]
  define_corners $corner
  source [file join [file dirname $script] .. flow setup.tcl]
  read_db $database
  set_flow_parasitics
  read_spef $parasitics
  set ::clock_tree_built 1
  read_flow_constraints 0

  # Worst path of each kind per SRAM
  set srams [get_cells -hierarchical -filter "is_memory==1"]
  set sram_clock_pins {}
  foreach sram $srams {
    set name [get_full_name $sram]
    set clock_pin [get_pins -of_objects $sram -filter "is_register_clock==1"]
    if {[llength $clock_pin] != 1} {
      error "$name has [llength $clock_pin] clock pins"
    }
    lappend sram_clock_pins [get_full_name $clock_pin]
    set outputs [get_pins -of_objects $sram -filter "direction==output"]
    set inputs {}
    foreach pin [get_pins -of_objects $sram -filter "direction==input"] {
      if {[get_full_name $pin] ne [get_full_name $clock_pin]} {
        lappend inputs $pin
      }
    }
    foreach {kind side option pins} [list \
      read_setup max -through $outputs \
      read_hold min -through $outputs \
      input_setup max -to $inputs \
      input_hold min -to $inputs] {
      set worst ""
      foreach path [find_timing_paths -path_delay $side $option $pins] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
          set worst $path
        }
      }
      if {$worst eq ""} {
        puts "sram_window path $corner $name $kind none"
        continue
      }
      puts [format "sram_window path %s %s %s %.2f %s %s" $corner $name $kind [get_property $worst slack] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    }
  }

  # Clock arrivals without derates, as the clock report reads them
  unset_timing_derate
  set register_sum 0.0
  set register_count 0
  set earliest ""
  set latest ""
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] core_clk] < 0} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "$name has no clock arrival"
    }
    if {$name in $sram_clock_pins} {
      puts [format "sram_window arrival %s %s %.2f" $corner [get_full_name [get_cells -of_objects $pin]] $arrival]
      continue
    }
    set register_sum [expr {$register_sum + $arrival}]
    incr register_count
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  if {$register_count == 0} {
    error "core_clk reaches no register"
  }
  puts [format "sram_window registers %s %.2f %.2f %.2f" $corner [expr {$register_sum / $register_count}] $earliest $latest]
  puts "sram_window end $corner"
  exit 0
}

# Both corners side by side
set logs [expr {[info exists ::env(WINDOW_LOGS)] ? $::env(WINDOW_LOGS) : "$build/flow/logs"}]
file mkdir $logs
foreach corner $corners {
  set ::env(WINDOW_CORNER) $corner
  set sessions($corner) [open |[list openroad -no_init -no_splash -exit $script >& $logs/sram_window_$corner.log] w]
}
unset ::env(WINDOW_CORNER)

set failures {}
set kinds {read_setup read_hold input_setup input_hold}
set slacks {}
set ends {}
set arrivals {}
set registers {}
foreach corner $corners {
  set log $logs/sram_window_$corner.log
  if {[catch {close $sessions($corner)}]} {
    lappend failures "the session at $corner failed, see $log"
    continue
  }
  set file [open $log]
  set lines [split [read $file] "\n"]
  close $file
  set ended 0
  foreach line $lines {
    if {![string match "sram_window *" $line]} continue
    if {[regexp {^sram_window path (\S+) (\S+) (\S+) (-?[0-9]+\.[0-9]+) (\S+) (\S+)$} $line -> at name kind slack from to]} {
      dict set slacks $at $name $kind $slack
      dict set ends $at $name $kind "$from to $to"
    } elseif {[regexp {^sram_window path (\S+) (\S+) (\S+) none$} $line -> at name kind]} {
      lappend failures "no $kind path of $name at $at"
    } elseif {[regexp {^sram_window arrival (\S+) (\S+) (-?[0-9]+\.[0-9]+)$} $line -> at name arrival]} {
      dict set arrivals $at $name $arrival
    } elseif {[regexp {^sram_window registers (\S+) (-?[0-9]+\.[0-9]+) (-?[0-9]+\.[0-9]+) (-?[0-9]+\.[0-9]+)$} $line -> at mean first last]} {
      dict set registers $at [list $mean $first $last]
    } elseif {[regexp {^sram_window end (\S+)$} $line -> at] && $at eq $corner} {
      set ended 1
    } else {
      lappend failures "cannot read '$line' in $log"
    }
  }
  if {!$ended} {
    lappend failures "the session at $corner did not finish, see $log"
  }
}
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL  $failure"
  }
  error "SRAM window not derived on $build"
}

# Allowed range of each SRAM's offset
# The offset is the register mean less the SRAM's clock arrival, so it is
# positive for an early SRAM clock. A clock pin moved later by d ps loses
# 1.05 d of read setup and input hold and gains 0.95 d of read hold and
# input setup, since the tree's cells and wires carry the 5% derates; moved
# earlier, the reverse. The fakeram models have fixed access, setup and hold
# times, so the slew at the clock pin changes none of the four.
foreach corner $corners {
  if {![dict exists $arrivals $corner] || ![dict exists $registers $corner]} {
    error "no clock arrivals at $corner"
  }
}
set names [lsort [dict keys [dict get $arrivals slow]]]
foreach corner $corners {
  if {[llength $names] != 7 || [lsort [dict keys [dict get $arrivals $corner]]] ne $names} {
    error "expected the same seven SRAM clock pins at every corner"
  }
}

set lines {}
foreach corner $corners {
  lassign [dict get $registers $corner] mean first last
  set lows {}
  set highs {}
  lappend lines [format "SRAM clocks at %s, functional mode, register mean %.1f ps, offsets and ranges in ps ahead of it" $corner $mean]
  lappend lines [format "%-34s %7s %11s %10s %12s %11s %17s" sram offset "read setup" "read hold" "input setup" "input hold" range]
  foreach name $names {
    foreach kind $kinds {
      if {![dict exists $slacks $corner $name $kind]} {
        error "no $kind slack of $name at $corner"
      }
    }
    lassign [lmap kind $kinds {dict get $slacks $corner $name $kind}] read_setup read_hold input_setup input_hold
    set offset [expr {$mean - [dict get $arrivals $corner $name]}]
    set later [expr {min($read_setup, $input_hold) / 1.05}]
    set earlier [expr {min($read_hold, $input_setup) / 0.95}]
    dict set ranges $corner $name [list $offset $later $earlier]
    lappend lows [expr {$offset - $later}]
    lappend highs [expr {$offset + $earlier}]
    lappend lines [format "%-34s %7.1f %11.1f %10.1f %12.1f %11.1f %8.1f to %5.1f" $name $offset \
      $read_setup $read_hold $input_setup $input_hold [expr {$offset - $later}] [expr {$offset + $earlier}]]
  }
  lappend lines [format "every SRAM's paths allow %.1f to %.1f at this corner" [tcl::mathfunc::max {*}$lows] [tcl::mathfunc::min {*}$highs]]
  lappend lines [format "spread limit of 80 ps over every sink allows %.1f to %.1f" [expr {$mean - $first - 80.0}] [expr {$mean - $last + 80.0}]]
  lappend lines ""
}

# Window
# The FF margins are applied to the SS offsets one for one. A change in the
# tree moves the FF arrival by no more than the SS arrival, since the cells
# are faster at FF and the wires the same, so this errs on the safe side.
set low ""
set high ""
foreach name $names {
  set offset [lindex [dict get $ranges slow $name] 0]
  set floor ""
  set ceiling ""
  foreach corner $corners {
    lassign [lrange [dict get $ranges $corner $name] 1 2] later earlier
    if {$floor eq "" || $offset - $later > $floor} {
      set floor [expr {$offset - $later}]
    }
    if {$ceiling eq "" || $offset + $earlier < $ceiling} {
      set ceiling [expr {$offset + $earlier}]
    }
    if {$low eq "" || $offset - $later > $low} {
      set low [expr {$offset - $later}]
      set low_bound [list $name $corner read_setup input_hold]
    }
    if {$high eq "" || $offset + $earlier < $high} {
      set high [expr {$offset + $earlier}]
      set high_bound [list $name $corner read_hold input_setup]
    }
  }
  dict set both $name [list $floor $ceiling]
}
lappend lines [format "window %.1f to %.1f ps ahead of the register mean at SS, FF margins included" $low $high]
foreach {side bound} [list "latest clock" $low_bound "earliest clock" $high_bound] {
  lassign $bound name corner first_kind second_kind
  set kind [expr {[dict get $slacks $corner $name $first_kind] <= [dict get $slacks $corner $name $second_kind] ? $first_kind : $second_kind}]
  lappend lines [format "%s set by %s %s at %s, slack %.1f ps, %s" $side $name $kind $corner \
    [dict get $slacks $corner $name $kind] [dict get $ends $corner $name $kind]]
}

set failures 0
foreach corner $corners {
  foreach name $names {
    lassign [dict get $ranges $corner $name] offset later earlier
    set range [format "%.1f ps, range %.1f to %.1f" $offset [expr {$offset - $later}] [expr {$offset + $earlier}]]
    if {$corner eq "slow"} {
      append range [format ", with the FF margins %.1f to %.1f" {*}[dict get $both $name]]
      append range [expr {$offset >= $low && $offset <= $high ? ", inside the window" : ", outside the window"}]
    }
    if {$later < 0 || $earlier < 0} {
      lappend lines "FAIL  $name at $corner: $range"
      incr failures
    } else {
      lappend lines "pass  $name at $corner: $range"
    }
  }
}
foreach line $lines {
  puts $line
}

if {[info exists ::env(WINDOW_REPORT)]} {
  set report [open $::env(WINDOW_REPORT) w]
  puts $report [join $lines "\n"]
  close $report
}
if {$failures > 0} {
  error "$failures SRAM clock offsets lie outside their ranges"
}
