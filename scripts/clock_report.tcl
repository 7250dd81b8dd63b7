# Insertion delay and skew of core_clk at one corner and mode, against the specification's limits. Run in openroad:
#   CLOCK_ODB=build/flow/6_final.odb CLOCK_CORNER=slow CLOCK_MODE=func openroad -no_init -exit scripts/clock_report.tcl
# CLOCK_CORNER is slow, typical or fast. CLOCK_SPEF gives extracted
# parasitics, else they are estimated from the global routes or the
# placement. CLOCK_MAX_INSERTION and CLOCK_MAX_SKEW (ps) override the limits
# of 350 and 80 ps.

foreach name {CLOCK_ODB CLOCK_CORNER} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
if {![file exists $::env(CLOCK_ODB)]} {
  error "no database $::env(CLOCK_ODB)"
}
set corner $::env(CLOCK_CORNER)
set mode [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "func"}]
set max_insertion [expr {[info exists ::env(CLOCK_MAX_INSERTION)] ? $::env(CLOCK_MAX_INSERTION) : 350.0}]
set max_skew [expr {[info exists ::env(CLOCK_MAX_SKEW)] ? $::env(CLOCK_MAX_SKEW) : 80.0}]

set ::env(FLOW_DIR) [file dirname $::env(CLOCK_ODB)]
if {![info exists ::env(FLOW_THREADS)]} {
  set ::env(FLOW_THREADS) 4
}
set flow_corners [list $corner]
source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_flow_constraints 0 $mode

# OpenSTA passes no clock edge through a clock gate whose test enable is
# held at 1, so in shift mode scan enable is left free.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
unset_timing_derate
set_flow_parasitics
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted ([file tail $::env(CLOCK_SPEF)])"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global routes"
} else {
  estimate_parasitics -placement
  set parasitics "placement"
}

# Sinks
# Every edge-triggered clock pin on core_clk, the SRAMs' included. The
# insertion delay is the tree's own, so the OCV derates are left out.
set sinks [all_registers -clock core_clk -edge_triggered -clock_pins]
set sram_names {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "is_memory==1"] -filter "is_register_clock==1"] {
  lappend sram_names [get_full_name $pin]
}
if {[llength $sram_names] != 7} {
  error "found [llength $sram_names] SRAM clock pins"
}

set arrivals {}
set register_sum 0.0
set register_count 0
set sram_arrivals {}
foreach pin $sinks {
  set name [get_full_name $pin]
  if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] core_clk] < 0} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    error "$name has no clock arrival"
  }
  lappend arrivals [list $arrival $name]
  if {$name in $sram_names} {
    lappend sram_arrivals [list $arrival $name]
  } else {
    set register_sum [expr {$register_sum + $arrival}]
    incr register_count
  }
}
if {$register_count == 0 || [llength $sram_arrivals] != 7} {
  error "core_clk reaches $register_count registers and [llength $sram_arrivals] SRAM clock pins"
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]
set register_mean [expr {$register_sum / $register_count}]

set lines {}
lappend lines [format "core_clk in %s mode at %s, parasitics from %s, %d sinks" $mode $corner $parasitics [llength $arrivals]]
lappend lines [format "insertion delay %.1f ps at %s" $latest $latest_pin]
lappend lines [format "earliest sink %.1f ps at %s" $earliest $earliest_pin]
lappend lines [format "register mean %.1f ps" $register_mean]
lappend lines [format "skew %.1f ps" $skew]
foreach entry [lsort -index 1 $sram_arrivals] {
  lassign $entry arrival name
  lappend lines [format "SRAM %s %.1f ps, %.1f ps ahead of the register mean" $name $arrival [expr {$register_mean - $arrival}]]
}

set failures 0
foreach {value limit label} [list $latest $max_insertion "insertion delay" $skew $max_skew "skew"] {
  if {$value > $limit} {
    lappend lines [format "FAIL  %s %.1f ps above %.1f ps" $label $value $limit]
    incr failures
  } else {
    lappend lines [format "pass  %s %.1f ps within %.1f ps" $label $value $limit]
  }
}
foreach line $lines {
  puts $line
}

if {[info exists ::env(CLOCK_REPORT)]} {
  set report [open $::env(CLOCK_REPORT) w]
  puts $report [join $lines "\n"]
  close $report
}
if {$failures > 0} {
  error "core_clk misses $failures limits in $mode mode at $corner"
}
