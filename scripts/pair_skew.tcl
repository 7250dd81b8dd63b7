# Worst clock skew of launch and capture pairs at SS in both modes, beside the spread of arrivals. Run in openroad:
#   SKEW_BUILD=build openroad -no_init -no_splash -exit scripts/pair_skew.tcl
# SKEW_BUILD is a build folder of this flow, with flow/6_final.odb and the
# hand-off SPEF at SS. Each mode runs in an openroad session of its own, two
# threads each, logged in SKEW_LOGS (default SKEW_BUILD/flow/logs).
# SKEW_REPORT, if set, gets a copy of the printed lines.

if {![info exists ::env(SKEW_BUILD)]} {
  error "SKEW_BUILD is not set"
}
set build [file normalize $::env(SKEW_BUILD)]
set script [file normalize [info script]]
set modes {func shift}

# Session of one mode
# It prints its figures on lines that begin with pair_skew, which the
# session that started it reads.
if {[info exists ::env(SKEW_MODE)]} {
  set mode $::env(SKEW_MODE)
  set database $build/flow/6_final.odb
  set parasitics $build/handoff/ussela_pnt_SS.spef
  foreach path [list $database $parasitics] {
    if {![file exists $path]} {
      error "no $path"
    }
  }

  set ::env(FLOW_DIR) $build/flow
  if {![info exists ::env(FLOW_THREADS)]} {
    set ::env(FLOW_THREADS) 2
  }
  set flow_corners {slow}
  define_corners slow
  source [file join [file dirname $script] .. flow setup.tcl]
  read_db $database
  set_flow_parasitics
  read_spef $parasitics
  set ::clock_tree_built 1
  read_flow_constraints 0 $mode

  # OpenSTA passes no clock edge through a clock gate whose test enable is
  # held at 1, so in shift mode scan enable is left free.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }

  # Common clock path pessimism removed
  set sta_crpr_enabled 1

  # Skew reports
  # The report gives per clock the source and target latencies, the clock
  # uncertainty and the CRPR credit, which add up to the skew.
  foreach check {setup hold} {
    sta::redirect_string_begin
    report_clock_skew -$check -digits 2
    set text [sta::redirect_string_end]
    set clock ""
    set worst 0.0
    foreach line [split $text "\n"] {
      set line [string trim $line]
      if {$line eq "" || [regexp {^-+$} $line]} continue
      if {[regexp {^Clock (\S+)$} $line -> clock]} {
        set terms [dict create uncertainty 0.0]
      } elseif {$clock eq ""} {
        error "cannot read '$line' in the $check skew report"
      } elseif {[regexp {^(-?[0-9]+\.[0-9]+) (source|target) latency (\S+) [\^v]$} $line -> value side pin]} {
        dict set terms $side $value
        dict set terms ${side}_pin $pin
      } elseif {[regexp {^(-?[0-9]+\.[0-9]+) clock uncertainty$} $line -> value]} {
        dict set terms uncertainty $value
      } elseif {[regexp {^(-?[0-9]+\.[0-9]+) CRPR$} $line -> value]} {
        dict set terms crpr $value
      } elseif {[regexp {^(-?[0-9]+\.[0-9]+) (setup|hold) skew$} $line -> skew kind] && $kind eq $check} {
        foreach term {source source_pin target target_pin crpr} {
          if {![dict exists $terms $term]} {
            error "no $term in the $check skew of $clock"
          }
        }
        set sum [expr {[dict get $terms source] + [dict get $terms target] + [dict get $terms uncertainty] + [dict get $terms crpr]}]
        if {abs($sum - $skew) > 0.02} {
          error "the terms of the $check skew of $clock add up to $sum, not $skew"
        }
        puts [format "pair_skew pair %s %s %s %.2f %.2f %.2f %.2f %.2f %s %s" $mode $check $clock $skew \
          [dict get $terms source] [dict get $terms target] [dict get $terms uncertainty] [dict get $terms crpr] \
          [dict get $terms source_pin] [dict get $terms target_pin]]
        if {abs($skew) > abs($worst)} {
          set worst $skew
        }
        set clock ""
      } elseif {$line eq "No launch/capture paths found."} {
        puts "pair_skew pair $mode $check $clock none"
        set clock ""
      } else {
        error "cannot read '$line' in the $check skew report"
      }
    }
    set timer_worst [sta::worst_clock_skew -$check]
    if {abs($timer_worst - $worst) > 0.01} {
      error "the $check skew report gives $worst ps, the timer $timer_worst ps"
    }
  }

  # Spread of arrivals
  # Every edge-triggered clock pin on core_clk, the SRAMs' included, without
  # derates, as the clock report reads them. report_clock_skew keeps its
  # pairs from the first call and crashed when called again once the derates
  # had changed, so it comes before this.
  unset_timing_derate
  set arrivals {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] core_clk] < 0} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "[get_full_name $pin] has no clock arrival"
    }
    lappend arrivals $arrival
  }
  if {[llength $arrivals] == 0} {
    error "core_clk reaches no register"
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  puts [format "pair_skew spread %s %d %.2f %.2f %.2f" $mode [llength $arrivals] $earliest $latest [expr {$latest - $earliest}]]
  puts "pair_skew end $mode"
  exit 0
}

# Both modes side by side
set logs [expr {[info exists ::env(SKEW_LOGS)] ? $::env(SKEW_LOGS) : "$build/flow/logs"}]
file mkdir $logs
foreach mode $modes {
  set ::env(SKEW_MODE) $mode
  set sessions($mode) [open |[list openroad -no_init -no_splash -exit $script >& $logs/pair_skew_$mode.log] w]
}
unset ::env(SKEW_MODE)

set failures {}
set pairs {}
set spreads {}
foreach mode $modes {
  set log $logs/pair_skew_$mode.log
  if {[catch {close $sessions($mode)}]} {
    lappend failures "the session of $mode mode failed, see $log"
    continue
  }
  set file [open $log]
  set lines [split [read $file] "\n"]
  close $file
  set ended 0
  set number {(-?[0-9]+\.[0-9]+)}
  foreach line $lines {
    if {![string match "pair_skew *" $line]} continue
    if {[regexp "^pair_skew pair (\\S+) (setup|hold) (\\S+) $number $number $number $number $number (\\S+) (\\S+)\$" $line \
      -> at check clock skew source target uncertainty crpr source_pin target_pin]} {
      dict set pairs $at $check $clock [list $skew $source $target $uncertainty $crpr $source_pin $target_pin]
    } elseif {[regexp {^pair_skew pair (\S+) (setup|hold) (\S+) none$} $line -> at check clock]} {
      dict set pairs $at $check $clock none
    } elseif {[regexp "^pair_skew spread (\\S+) (\[0-9\]+) $number $number $number\$" $line -> at sinks earliest latest spread]} {
      dict set spreads $at [list $sinks $earliest $latest $spread]
    } elseif {[regexp {^pair_skew end (\S+)$} $line -> at] && $at eq $mode} {
      set ended 1
    } else {
      lappend failures "cannot read '$line' in $log"
    }
  }
  if {!$ended} {
    lappend failures "the session of $mode mode did not finish, see $log"
    continue
  }
  foreach check {setup hold} {
    if {![dict exists $pairs $mode $check core_clk] || [dict get $pairs $mode $check core_clk] eq "none"} {
      lappend failures "no $check pair of core_clk in $mode mode"
    }
  }
}
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL  $failure"
  }
  error "pair skew not read on $build"
}

# Figures
# The report takes the CRPR credit off the hold skew as it does off the
# setup skew, although the hold check adds it back to the target latency. The
# difference column takes the credit as each check does and leaves out the
# clock uncertainty, so it compares with the spread.
set lines {}
lappend lines "Clock skew of launch and capture pairs at SS, with the OCV derates and CRPR, in ps"
lappend lines [format "%-6s %-9s %-6s %8s %11s %9s %9s %12s %7s" mode clock check skew difference source target uncertainty CRPR]
foreach mode $modes {
  foreach check {setup hold} {
    foreach clock [lsort [dict keys [dict get $pairs $mode $check]]] {
      set pair [dict get $pairs $mode $check $clock]
      if {$pair eq "none"} {
        lappend lines [format "%-6s %-9s %-6s %8s" $mode $clock $check none]
        continue
      }
      lassign $pair skew source target uncertainty crpr source_pin target_pin
      set difference [expr {$check eq "setup" ? $source + $target + $crpr : $source + $target - $crpr}]
      lappend lines [format "%-6s %-9s %-6s %8.1f %11.1f %9.1f %9.1f %12.1f %7.1f" $mode $clock $check $skew \
        $difference $source $target $uncertainty $crpr]
      lappend lines "       from $source_pin"
      lappend lines "       to $target_pin"
    }
  }
}
lappend lines ""
lappend lines "Spread of core_clk arrivals at SS over every sink, without derates, in ps"
foreach mode $modes {
  lassign [dict get $spreads $mode] sinks earliest latest spread
  lappend lines [format "%-6s %5d sinks, %.1f to %.1f, spread %.1f" $mode $sinks $earliest $latest $spread]
}
foreach line $lines {
  puts $line
}

if {[info exists ::env(SKEW_REPORT)]} {
  set report [open $::env(SKEW_REPORT) w]
  puts $report [join $lines "\n"]
  close $report
}
