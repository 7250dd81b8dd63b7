# Deliberate test bug: moves one more load of the net that a used spare taps onto that spare's output, a connection that the list does not hold
# Run in openroad. FAULT_ODB names the ECO's database, build/eco/flow/6_final.odb by default, and FAULT_CHANGES its connection list.

set odb [expr {[info exists ::env(FAULT_ODB)] ? $::env(FAULT_ODB) : "build/eco/flow/6_final.odb"}]
set changes [expr {[info exists ::env(FAULT_CHANGES)] ? $::env(FAULT_CHANGES) : [file join [file dirname $odb] changes.txt]}]
read_db $odb
set block [ord::get_db_block]

# Connection list
set new_nets {}
set listed [dict create]
set stream [open $changes]
foreach line [split [read $stream] "\n"] {
  set words [regexp -inline -all {\S+} [regsub {#.*} $line ""]]
  if {[lindex $words 0] eq "net"} {
    lappend new_nets [lindex $words 1]
  } elseif {[lindex $words 0] eq "connect"} {
    dict set listed [lindex $words 1] [lindex $words 2]
  }
}
close $stream

# A used spare whose output drives a net of the list, and an unlisted load of
# a net that one of its inputs taps
set spare ""
dict for {pin_path net_name} $listed {
  set slash [string last / $pin_path]
  set inst [$block findInst [string range $pin_path 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL" || ![string match spare_* [$inst getName]]} continue
  set iterm [$inst findITerm [string range $pin_path [expr {$slash + 1}] end]]
  if {![$iterm isInputSignal] || $net_name in $new_nets} continue
  set output ""
  foreach candidate [$inst getITerms] {
    if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL" && [[$candidate getNet] getName] in $new_nets} {
      set output [$candidate getNet]
    }
  }
  if {$output eq ""} continue
  foreach load [[$iterm getNet] getITerms] {
    set load_path "[[$load getInst] getName]/[[$load getMTerm] getName]"
    if {[$load isInputSignal] && ![dict exists $listed $load_path] && ![string match spare_* [[$load getInst] getName]]} {
      set spare $inst
      break
    }
  }
  if {$spare ne ""} break
}
if {$spare eq ""} {
  error "$changes uses no spare with an output on a new net and a tapped net with an unlisted load"
}

set tapped [$load getNet]
$load disconnect
$load connect $output
puts "$load_path moved from [$tapped getName] onto [$output getName], the output of [$spare getName]"

# A new file in place of the old one, so that a linked copy of the build is left alone
write_db $odb.new
file rename -force $odb.new $odb
