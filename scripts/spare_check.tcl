# Spare cells of a database held to the scan stage's database that made them, and to the
# connection list of a metal-only ECO. Run in openroad:
#   SPARE_ODB=build/flow/6_final.odb SPARE_REFERENCE=build/flow/4_scan.odb openroad -no_init -exit scripts/spare_check.tcl
# SPARE_CHAINS names the chain list (scan_chains.txt beside the reference),
# SPARE_CHANGES the ECO's connection list, and SPARE_REPORT a file that
# takes a copy of the output.

source [file join [file dirname [info script]] .. flow spare_regions.tcl]

set odb [expr {[info exists ::env(SPARE_ODB)] ? $::env(SPARE_ODB) : "build/flow/6_final.odb"}]
set reference [expr {[info exists ::env(SPARE_REFERENCE)] ? $::env(SPARE_REFERENCE) : "build/flow/4_scan.odb"}]
set chains [expr {[info exists ::env(SPARE_CHAINS)] ? $::env(SPARE_CHAINS) : [file join [file dirname $reference] scan_chains.txt]}]
set changes [expr {[info exists ::env(SPARE_CHANGES)] ? $::env(SPARE_CHANGES) : ""}]
set settings [file join [file dirname [info script]] .. flow spares.tcl]

set lines {}
set failures 0

proc say {line} {
  global lines
  puts $line
  lappend lines $line
}

proc fail {message} {
  global failures
  say "FAIL  $message"
  incr failures
}

proc finish {summary} {
  global lines failures
  if {$failures > 0} {
    say "FAIL  spare check: [expr {$failures == 1 ? "1 fault" : "$failures faults"}]"
  } else {
    say "PASS  spare check: $summary"
  }
  if {[info exists ::env(SPARE_REPORT)]} {
    set report [open $::env(SPARE_REPORT) w]
    puts $report [join $lines "\n"]
    close $report
  }
  exit [expr {$failures > 0}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc place_text {inst} {
  lassign [$inst getLocation] x y
  return [format "%.3f %.3f %s" [microns $x] [microns $y] [$inst getOrient]]
}

# Inputs
set inputs [list $odb $reference $chains $settings]
if {$changes ne ""} {
  lappend inputs $changes
}
foreach file $inputs {
  if {![file exists $file]} {
    fail "cannot run: $file is missing"
    finish ""
  }
}
say "spare cells of $odb against $reference"

# Reach, as the scan stage placed the clusters for it
set stream [open $settings]
set found [regexp -line {^set spare_reach ([0-9]+(?:\.[0-9]+)?)\s*$} [read $stream] -> reach]
close $stream
if {!$found} {
  fail "cannot run: $settings sets no spare_reach"
  finish ""
}

set reference_db [odb::dbDatabase_create]
odb::read_db $reference_db $reference
set reference_block [[$reference_db getChip] getBlock]
read_db $odb
set block [ord::get_db_block]

# Spares of the reference
# Names are spare_<region>_<NN>_<kind>_<k>, and the cluster is the name up
# to its number.
set spares [dict create]
set clusters [dict create]
set cluster_regions [dict create]
foreach inst [$reference_block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp {^(spare_([a-z]+)_[0-9]+)_([a-z0-9]+)_[0-9]+$} $name -> cluster region kind]} {
    fail "$name in the reference is not named spare_<region>_<NN>_<kind>_<k>"
    continue
  }
  dict set spares $name [dict create cluster $cluster region $region kind $kind \
    master [[$inst getMaster] getName] place [place_text $inst]]
  dict set cluster_regions $cluster $region
  dict update clusters $cluster entry {
    dict lappend entry $kind [[$inst getMaster] getName]
  }
}
if {[dict size $spares] == 0} {
  fail "cannot run: the reference holds no spare cells"
  finish ""
}

# Connection list
# Each pin that the list names ends on the net of its last line, or on none
# for a disconnect, as the ECO stage applies the lines in order. A spare that
# the list names is used.
set listed [dict create]
set new_nets {}
set used [dict create]
if {$changes ne ""} {
  set stream [open $changes]
  set line_number 0
  foreach line [split [read $stream] "\n"] {
    incr line_number
    set words [regexp -inline -all {\S+} [regsub {#.*} $line ""]]
    if {[llength $words] == 0} continue
    lassign $words command first second
    switch -- "$command [llength $words]" {
      "net 2" {
        lappend new_nets $first
      }
      "connect 3" {
        dict set listed $first $second
      }
      "disconnect 2" {
        dict set listed $first ""
      }
      default {
        fail "cannot run: line $line_number of $changes is no net, connect or disconnect: $line"
        finish ""
      }
    }
  }
  close $stream
  if {[dict size $listed] == 0} {
    fail "cannot run: $changes connects no pin"
    finish ""
  }
  foreach pin_path [dict keys $listed] {
    set instance [string range $pin_path 0 [expr {[string last / $pin_path] - 1}]]
    if {[dict exists $spares $instance]} {
      dict set used $instance 1
    }
  }
  say "connection list $changes: pins [dict size $listed], new nets [llength $new_nets], spares used [dict size $used]"
}

# Cluster contents
# Every cluster holds the same mix. Each kind's count and master are taken
# as the ones that most clusters of the reference have.
proc most_common {values} {
  set counts [dict create]
  foreach value $values {
    dict incr counts $value
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

set kinds [lsort -unique [concat {*}[lmap entry [dict values $clusters] {dict keys $entry}]]]
set mix {}
foreach kind $kinds {
  set count [most_common [lmap entry [dict values $clusters] {
    expr {[dict exists $entry $kind] ? [llength [dict get $entry $kind]] : 0}
  }]]
  set master [most_common [concat {*}[lmap entry [dict values $clusters] {
    expr {[dict exists $entry $kind] ? [dict get $entry $kind] : {}}
  }]]]
  lappend mix $kind $master $count
}
dict for {cluster entry} $clusters {
  foreach {kind master count} $mix {
    set masters [expr {[dict exists $entry $kind] ? [dict get $entry $kind] : {}}]
    if {[llength $masters] == 0} {
      fail "cluster $cluster has no $kind spare"
    } elseif {[llength $masters] != $count} {
      fail "cluster $cluster has [llength $masters] $kind spares, not $count"
    }
    foreach other $masters {
      if {$other ne $master} {
        fail "cluster $cluster has a $kind spare of $other, not $master"
      }
    }
  }
}
say "cluster mix: [join [lmap {kind master count} $mix {string cat "$count $kind ($master)"}] ", "]"

# Regions
set regions [spare_regions $block]
set region_names [dict keys $regions]
set region_clusters [dict create]
foreach region $region_names {
  dict set region_clusters $region 0
}
dict for {cluster region} $cluster_regions {
  if {$region ni $region_names} {
    fail "cluster $cluster names no region of $region_names"
  } else {
    dict incr region_clusters $region
  }
}
foreach region $region_names {
  if {[dict get $region_clusters $region] == 0} {
    fail "region $region has no spare cluster"
  }
}

# Single-input cells: buffers, inverters and delay cells
proc single_stage {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Clock pins that core_clk reaches through buffers and inverters alone
set tree_pins [dict create]
set pending [list [[$block findBTerm core_clk] getNet]]
set seen [dict create]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[single_stage $inst]} {
      lappend pending [output_net $inst]
    } else {
      dict set tree_pins "[$inst getName]/[[$iterm getMTerm] getName]" 1
    }
  }
}

# Scan enable through buffers, or pairs of inverters
proc from_scan_enable {net} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return [expr {$inversions % 2 == 0}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![single_stage $driver]} {
      return 0
    }
    if {[string match INV* [[$driver getMaster] getName]]} {
      incr inversions
    }
    set net [input_net $driver]
  }
  return 0
}

# Chain order
# Each flop's place in its chain, with the lockup latches between
set chain_places [dict create]
set chain_lists [dict create]
set chain ""
set file [open $chains]
while {[gets $file line] >= 0} {
  if {[regexp {^chain ([0-9]+) } $line -> chain]} {
    dict set chain_lists $chain {}
  } elseif {[regexp {^possible} $line]} {
    break
  } elseif {$chain ne "" && [regexp {^\s+(\S+)( \(lockup latch\))?$} $line -> member]} {
    dict set chain_places $member [list $chain [llength [dict get $chain_lists $chain]]]
    dict lappend chain_lists $chain $member
  }
}
close $file

# A chain's signal may pass buffers and delay cells, added for hold, between
# one member's output and the next one's scan input.
proc drives {net target} {
  set pending [list $net]
  for {set depth 0} {$depth < 64 && [llength $pending]} {incr depth} {
    set next {}
    foreach net $pending {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {"[$inst getName]/[[$iterm getMTerm] getName]" eq $target} {
          return 1
        }
        if {[single_stage $inst] && ![string match INV* [[$inst getMaster] getName]]} {
          lappend next [output_net $inst]
        }
      }
    }
    set pending $next
  }
  return 0
}

# The scan input and output that a spare flop's SI and QN must meet
proc chain_neighbours {name} {
  global chain_places chain_lists
  lassign [dict get $chain_places $name] chain index
  set members [dict get $chain_lists $chain]
  if {$index == 0} {
    set source "port scan_in\[$chain\]"
  } else {
    set previous [lindex $members [expr {$index - 1}]]
    set source $previous/[expr {[string match scan_lockup_* $previous] ? "Q" : "QN"}]
  }
  if {$index == [llength $members] - 1} {
    set sink scan_out_gate_$chain/A
  } else {
    set following [lindex $members [expr {$index + 1}]]
    set sink $following/[expr {[string match scan_lockup_* $following] ? "D" : "SI"}]
  }
  return [list $source $sink]
}

# A used flop keeps its chain, and its output net gains the loads that the
# list connects. From the output to the successor's scan input, every load
# must be the successor, a buffer or delay cell that leads to it (added for
# hold), or a pin that the list connects to that net.
proc chain_loads {name sink} {
  global block listed
  set reached 0
  set pending [list [[[$block findInst $name] findITerm QN] getNet]]
  for {set depth 0} {$depth < 64 && [llength $pending]} {incr depth} {
    set next {}
    foreach net $pending {
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        fail "port [$bterm getName] is on net [$net getName] of the chain from $name/QN to $sink"
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [iterm_name $iterm]
        set inst [$iterm getInst]
        if {$load eq $sink} {
          set reached 1
        } elseif {[dict exists $listed $load] && [dict get $listed $load] eq [$net getName]} {
          continue
        } elseif {[single_stage $inst] && ![string match INV* [[$inst getMaster] getName]] && [drives [output_net $inst] $sink]} {
          lappend next [output_net $inst]
        } else {
          fail "$load is on net [$net getName] of the chain from $name/QN to $sink, and the list does not connect it there[reference_text $load]"
        }
      }
    }
    set pending $next
  }
  if {!$reached} {
    fail "$name/QN does not reach $sink, its successor in the chain list"
  }
}

proc net_of {block source} {
  if {[regexp {^port (.*)$} $source -> port]} {
    set bterm [$block findBTerm $port]
    return [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  }
  lassign [split $source /] inst pin
  set inst [$block findInst $inst]
  return [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm $pin] getNet]}]
}

proc find_iterm {block pin_path} {
  set slash [string last / $pin_path]
  set inst [$block findInst [string range $pin_path 0 [expr {$slash - 1}]]]
  if {$slash < 1 || $inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $pin_path [expr {$slash + 1}] end]]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_text {net} {
  return [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}]
}

# The pin's net in the reference, for a fault's message
proc reference_text {pin_path} {
  global reference_block
  set iterm [find_iterm $reference_block $pin_path]
  return [expr {$iterm eq "NULL" ? "" : " ([net_text [$iterm getNet]] in the reference)"}]
}

# Placement and connections of each spare
# Pins that the list names are held to it below. The others are held to the
# scan stage's connections: tie, clock, scan enable and chain.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && ![dict exists $spares $name]} {
    fail "$name is not a spare of the reference"
  }
}

set tie_nets [dict create]
foreach name [lsort [dict keys $spares]] {
  dict with spares $name {}
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "$name is missing"
    continue
  }
  if {[[$inst getMaster] getName] ne $master} {
    fail "$name resized from $master to [[$inst getMaster] getName]"
  }
  if {[place_text $inst] ne $place} {
    fail "$name moved from $place to [place_text $inst]"
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    fail "$name is [$inst getPlacementStatus], not FIRM"
  }
  # Spare flops stay free for the tree builder and hold repair.
  if {$kind ne "flop" && ![$inst isDoNotTouch]} {
    fail "$name is not kept (dont_touch)"
  }

  set tie_name ${cluster}_tie
  set tie [$block findNet $tie_name]
  dict set tie_nets $tie_name $cluster
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $listed $name/$pin]} continue
    set net [$iterm getNet]
    set net_name [net_text $net]
    if {$kind eq "tielo" || ($kind ne "flop" && [$iterm isInputSignal]) || ($kind eq "flop" && $pin eq "D")} {
      if {$net eq "NULL" || $net ne $tie} {
        fail "$name/$pin is on $net_name, not on $tie_name"
      }
    } elseif {$kind ne "flop"} {
      if {$net ne "NULL"} {
        fail "$name/$pin is on $net_name, but its output stays open"
      }
    } elseif {$pin eq "CLK"} {
      if {![dict exists $tree_pins $name/CLK]} {
        fail "$name/CLK is on $net_name, which is not on the core_clk tree[reference_text $name/CLK]"
      }
    } elseif {$pin eq "SE"} {
      if {![from_scan_enable $net]} {
        fail "$name/SE is on $net_name, which is not driven from scan_en[reference_text $name/SE]"
      }
    }
  }
  if {$kind eq "flop" && ![dict exists $chain_places $name]} {
    fail "$name is not in the scan chains of $chains"
  } elseif {$kind eq "flop"} {
    lassign [chain_neighbours $name] source sink
    if {![dict exists $listed $name/SI] && ![drives [net_of $block $source] $name/SI]} {
      fail "$name/SI is on [net_text [[$inst findITerm SI] getNet]], not driven from $source, its predecessor in the chain list[reference_text $name/SI]"
    }
    if {![dict exists $listed $name/QN]} {
      chain_loads $name $sink
    }
  }
}

# Listed connections
# Each pin that the list names is on its listed net, or open for a
# disconnect, and a net that the list makes holds only the pins listed onto it.
dict for {pin_path net_name} $listed {
  set iterm [find_iterm $block $pin_path]
  if {$iterm eq "NULL"} {
    fail "$pin_path of the list is no pin of the database"
    continue
  }
  set net [$iterm getNet]
  if {$net_name eq "" && $net ne "NULL"} {
    fail "$pin_path is on [net_text $net], the list leaves it open"
  } elseif {$net_name ne "" && ($net eq "NULL" || [$net getName] ne $net_name)} {
    fail "$pin_path is on [net_text $net], the list puts it on net $net_name"
  }
}
foreach net_name $new_nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "net $net_name of the list is missing"
    continue
  }
  foreach bterm [$net getBTerms] {
    fail "port [$bterm getName] is on net $net_name, which the list makes"
  }
  foreach iterm [$net getITerms] {
    set pin_path [iterm_name $iterm]
    if {![dict exists $listed $pin_path] || [dict get $listed $pin_path] ne $net_name} {
      fail "$pin_path is on net $net_name, and the list does not connect it there[reference_text $pin_path]"
    }
  }
}

# Tie nets
# A tie net holds its cluster's spare inputs, the flops' data inputs, the
# tie cell's output and the pins that the list ties there, and nothing else.
dict for {tie_name cluster} $tie_nets {
  set tie [$block findNet $tie_name]
  if {$tie eq "NULL"} {
    fail "tie net $tie_name is missing"
    continue
  }
  if {![$tie isDoNotTouch]} {
    fail "tie net $tie_name is not kept (dont_touch)"
  }
  foreach bterm [$tie getBTerms] {
    fail "tie net $tie_name holds the port [$bterm getName]"
  }
  foreach iterm [$tie getITerms] {
    set name [[$iterm getInst] getName]
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $listed $name/$pin] && [dict get $listed $name/$pin] eq $tie_name} continue
    set own [expr {[dict exists $spares $name] && [dict get $spares $name cluster] eq $cluster}]
    set kind [expr {$own ? [dict get $spares $name kind] : ""}]
    if {!$own || ($kind eq "tielo" && ![$iterm isOutputSignal]) \
      || ($kind eq "flop" && $pin ne "D") || ($kind ni {tielo flop} && ![$iterm isInputSignal])} {
      fail "tie net $tie_name holds $name/$pin, which is not a spare pin of its cluster"
    }
  }
}

# Cells, flops and spares by region
# A cell belongs to the region that holds its location, as the scan stage
# counts flops, and the rest lie in the channels between the macro columns.
proc is_flop {master} {
  return [expr {[$master isSequential] && ![$master isBlock] && ![regexp {^(ICG|DLL|DHL)} [$master getName]]}]
}

set rows [concat $region_names channels]
foreach row $rows {
  dict set placed $row 0
  dict set spare_cells $row 0
  dict set flop_points $row {}
}
set spare_points [dict create]
set strays [dict create]
foreach kind $kinds {
  dict set spare_points $kind {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  lassign [$inst getLocation] x y
  set row [region_at $regions [microns $x] [microns $y]]
  if {$row eq ""} {
    set row channels
  }
  dict incr placed $row
  set box [$inst getBBox]
  set centre [list [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
  set name [$inst getName]
  if {[dict exists $spares $name]} {
    dict incr spare_cells $row
    if {$row ne [dict get $spares $name region]} {
      dict incr strays [dict get $spares $name cluster]
    }
    dict lappend spare_points [dict get $spares $name kind] {*}$centre
  } elseif {[is_flop $master]} {
    dict lappend flop_points $row [list $name {*}$centre]
  }
}

say ""
say [format "%-9s %8s %s %7s %12s %14s" region clusters [join [lmap kind $kinds {format %5s $kind}]] spares "placed cells" "without spares"]
set totals [dict create clusters 0 spares 0 placed 0]
foreach row $rows {
  set counts [lmap kind $kinds {expr 0}]
  dict for {name spare} $spares {
    if {[dict get $spare region] eq $row && [$block findInst $name] ne "NULL"} {
      set index [lsearch $kinds [dict get $spare kind]]
      lset counts $index [expr {[lindex $counts $index] + 1}]
    }
  }
  set cluster_count [expr {[dict exists $region_clusters $row] ? [dict get $region_clusters $row] : 0}]
  set spare_count [tcl::mathop::+ {*}$counts]
  say [format "%-9s %8d %s %7d %12d %14d" $row $cluster_count [join [lmap count $counts {format %5d $count}]] \
    $spare_count [dict get $placed $row] [expr {[dict get $placed $row] - [dict get $spare_cells $row]}]]
  dict incr totals clusters $cluster_count
  dict incr totals spares $spare_count
  dict incr totals placed [dict get $placed $row]
}
set spare_total [tcl::mathop::+ {*}[dict values $spare_cells]]
say [format "%-9s %8d %s %7d %12d %14d" total [dict get $totals clusters] [join [lmap kind $kinds {format %5s ""}]] \
  [dict get $totals spares] [dict get $totals placed] [expr {[dict get $totals placed] - $spare_total}]]
say "Spares count by the region in their names, placed cells by location (taps and fill left out)."
if {[dict size $strays]} {
  say "Spares placed outside the region of their name: [join [lmap {cluster count} [lsort -stride 2 $strays] {string cat "$count of $cluster"}] ", "]."
}

# Spares left
say ""
say "spares left for later fixes, by the region in their names"
say [format "%-9s %s %7s" region [join [lmap kind $kinds {format %5s $kind}]] spares]
set left_totals [lmap kind $kinds {expr 0}]
foreach row $region_names {
  set counts [lmap kind $kinds {expr 0}]
  dict for {name spare} $spares {
    if {[dict get $spare region] eq $row && ![dict exists $used $name]} {
      set index [lsearch $kinds [dict get $spare kind]]
      lset counts $index [expr {[lindex $counts $index] + 1}]
      lset left_totals $index [expr {[lindex $left_totals $index] + 1}]
    }
  }
  say [format "%-9s %s %7d" $row [join [lmap count $counts {format %5d $count}]] [tcl::mathop::+ {*}$counts]]
}
say [format "%-9s %s %7d" total [join [lmap count $left_totals {format %5d $count}]] [tcl::mathop::+ {*}$left_totals]]
if {[dict size $used] == 0} {
  say "No spare is used."
} else {
  say "Used as the list gives: [join [lsort [dict keys $used]] {, }]."
}

# Reach
# Manhattan distance between cell centres from every flop that is not a
# spare to the nearest spare of each kind.
proc nearest {x y points} {
  set best Inf
  foreach {px py} $points {
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}

say ""
say [format "nearest spare from each flop, worst / mean in um, reach %.1f um" $reach]
say [format "%-6s %s" kind [join [lmap row $rows {format "%20s" "$row ([llength [dict get $flop_points $row]])"}]]]
set worst_flops {}
foreach kind $kinds {
  set points [dict get $spare_points $kind]
  set cells {}
  foreach row $rows {
    set flops [dict get $flop_points $row]
    if {[llength $flops] == 0 || [llength $points] == 0} {
      lappend cells [format "%20s" -]
      continue
    }
    set worst -1.0
    set sum 0.0
    foreach flop $flops {
      lassign $flop name x y
      set distance [nearest $x $y $points]
      set sum [expr {$sum + $distance}]
      if {$distance > $worst} {
        set worst $distance
        set worst_name $name
      }
    }
    lappend cells [format "%20s" [format "%.1f / %.1f" $worst [expr {$sum / [llength $flops]}]]]
    if {$row ne "channels" && $worst > $reach} {
      lappend worst_flops [list $row $kind $worst $worst_name]
    }
  }
  say [format "%-6s %s" $kind [join $cells]]
}
say "Channels are reported and not held to the reach."
foreach row $region_names {
  if {[llength [dict get $flop_points $row]] == 0} {
    fail "region $row holds no flop to measure"
  }
}
foreach entry $worst_flops {
  lassign $entry row kind worst name
  fail [format "region %s: flop %s lies %.1f um from the nearest %s spare, above %.1f um" $row $name $worst $kind $reach]
}

# Pin access
# The router keeps a preferred access point on every pin that it routed, so
# in a routed database each connected spare pin must hold its own. It skips
# open pins. An open output shares the access points of its unique class
# (master, orientation and track offsets, as the pin access index gives it),
# so a connected pin of the same class stands for it. Open outputs of a class
# with no such pin are connected to scratch nets in this session, which is
# never written, and the router's pin access is run on the whole block.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
say ""
set access_summary ""
if {!$routed} {
  say "pin access: not read, the database is not routed"
} else {
  set spare_masters [lmap {kind master count} $mix {set master}]
  set class_access [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $spare_masters || [dict exists $spares [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set class $master/[$inst getPinAccessIdx]/[[$iterm getMTerm] getName]
      if {[$iterm getNet] ne "NULL" && ![dict exists $class_access $class] && [llength [$iterm getPrefAccessPoints]] > 0} {
        dict set class_access $class 1
      }
    }
  }

  set own 0
  set shared 0
  set unread {}
  foreach name [lsort [dict keys $spares]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getNet] ne "NULL"} {
        incr own
        if {[llength [$iterm getPrefAccessPoints]] == 0} {
          fail "$name/$pin has no access point in the routed database"
        }
      } elseif {[dict exists $class_access [[$inst getMaster] getName]/[$inst getPinAccessIdx]/$pin]} {
        incr shared
      } else {
        lappend unread $iterm
      }
    }
  }
  say "pin access: $own connected spare pins read for an access point of their own, $shared open outputs for one of their class"
  set access_summary ", [expr {$own + $shared + [llength $unread]}] spare pins read for access"
  if {[llength $unread]} {
    set number 0
    foreach iterm $unread {
      [$iterm getInst] setDoNotTouch 0
      $iterm connect [odb::dbNet_create $block spare_access_[incr number]]
    }
    pin_access
    set found 0
    foreach iterm $unread {
      if {[llength [$iterm getPrefAccessPoints]] == 0} {
        fail "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no access point when connected"
      } else {
        incr found
      }
    }
    say "pin access: [llength $unread] open outputs of classes with no connected pin read after pin access in this session, $found with an access point"
  }
}

say ""
finish "[dict size $spares] spares in [dict size $clusters] clusters, [dict size $used] used as listed, every region within [format %.1f $reach] um$access_summary"
