# Port slack of the timing models against the block's own timing. Run:
#   tclsh scripts/model_compare.tcl REPORTS READBACK nominal|derated

set tolerance 1.0
set processes {SS TT FF}

if {[llength $argv] != 3 || [lindex $argv 2] ni {nominal derated}} {
  puts stderr "usage: tclsh scripts/model_compare.tcl REPORTS READBACK nominal|derated"
  exit 2
}
lassign $argv reports readback liberty
set failures {}

proc fail {message} {
  lappend ::failures $message
}

proc read_lines {path} {
  if {![file exists $path]} {
    fail "missing $path"
    return {}
  }
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  return $lines
}

# Table rows from the header line to the line that ends the table
proc table_rows {path lines header last} {
  set start [lsearch -regexp $lines $header]
  if {$start < 0} {
    fail "$path has no port table"
    return {}
  }
  set rows {}
  foreach line [lrange $lines [expr {$start + 1}] end] {
    if {[regexp $last $line]} {
      return $rows
    }
    lappend rows $line
  }
  fail "$path has no end to its port table"
  return {}
}

# Block slack per interface, from the timing report of make handoff
proc block_slacks {path} {
  set slacks {}
  foreach line [table_rows $path [read_lines $path] {^interface\s+setup \(ps\)\s+hold \(ps\)$} {^$}] {
    if {![regexp {^(\S.*?)\s+(none|[-+]?[0-9]+\.[0-9]+)\s+(none|[-+]?[0-9]+\.[0-9]+)$} $line -> label setup hold]} {
      fail "unparsed line in $path: $line"
      continue
    }
    dict set slacks $label [list $setup $hold]
  }
  return $slacks
}

# Model slack per interface, the worse carrier's, from the read-back of the
# models in one carrier
proc model_slacks {path libraries} {
  set lines [read_lines $path]
  if {[llength $lines] == 0} {
    return {}
  }
  set read [lsearch -inline -regexp $lines {^read: }]
  foreach library $libraries {
    if {[string first " $library," $read] < 0} {
      fail "$path was not read with $library"
    }
  }
  if {[lsearch -regexp $lines {^top ussela_pnt_single, }] < 0} {
    fail "$path does not time one carrier"
  }
  set slacks {}
  foreach line [table_rows $path $lines {^interface\s+carrier\s+setup \(ps\)\s+hold \(ps\)$} {^top: }] {
    if {![regexp {^(\S.*?)\s+(carrier[01]|shared)\s+(none|[-+]?[0-9]+\.[0-9]+)\s+(none|[-+]?[0-9]+\.[0-9]+)$} $line -> label carrier setup hold]} {
      fail "unparsed line in $path: $line"
      continue
    }
    set worst [list $setup $hold]
    if {[dict exists $slacks $label]} {
      set worst [lmap old [dict get $slacks $label] new $worst {
        expr {$old eq "none" ? $new : ($new eq "none" ? $old : min($old, $new))}
      }]
    }
    dict set slacks $label $worst
  }
  return $slacks
}

puts "Port slack of the $liberty timing models in one carrier against the block, in ps."
puts "A model more than $tolerance ps better than the block fails."
puts ""
puts [format "%-7s %-17s %29s   %29s" "" "" "setup" "hold"]
puts [format "%-7s %-17s %9s %9s %9s   %9s %9s %9s" corner interface block model difference block model difference]
set differences {}
foreach process $processes {
  set block [block_slacks $reports/ussela_pnt_func_$process.rpt]
  if {$liberty eq "derated"} {
    set libraries [list ussela_pnt_late_$process.lib ussela_pnt_early_$process.lib]
    set name readback_derated_single_$process.txt
  } else {
    set libraries [list ussela_pnt_$process.lib]
    set name readback_single_$process.txt
  }
  set model [model_slacks $readback/$name $libraries]
  if {[dict size $block] == 0 || [dict size $model] == 0} {
    continue
  }
  foreach label [dict keys $model] {
    if {![dict exists $block $label]} {
      fail "$process $label: in the model's read-back only"
    }
  }
  dict for {label block_pair} $block {
    set model_pair [expr {[dict exists $model $label] ? [dict get $model $label] : {none none}}]
    set cells {}
    foreach check {setup hold} block_slack $block_pair model_slack $model_pair {
      if {$block_slack eq "none" && $model_slack eq "none"} {
        lappend cells none none {}
        continue
      }
      if {$block_slack eq "none" || $model_slack eq "none"} {
        fail "$process $label $check: block $block_slack, model $model_slack"
        lappend cells $block_slack $model_slack {}
        continue
      }
      set difference [expr {$model_slack - $block_slack}]
      dict lappend differences $process $difference
      if {$difference > $tolerance} {
        fail [format "%s %s %s: the model reads %.1f ps better than the block" $process $label $check $difference]
      }
      lappend cells $block_slack $model_slack [format %+.1f $difference]
    }
    puts [format "%-7s %-17s %9s %9s %9s   %9s %9s %9s" $process $label {*}$cells]
  }
}
puts ""
dict for {process values} $differences {
  puts [format "%s: model minus block from %+.1f to %+.1f ps" $process [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
if {[llength $failures] > 0} {
  puts "FAIL"
  foreach message $failures {
    puts "  $message"
  }
  exit 1
}
puts "PASS"
