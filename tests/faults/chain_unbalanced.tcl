# Deliberate test bug: moves one flop from scan chain 2 into chain 0, which leaves them 1459 and 1456 long
# Run in openroad. FAULT_ODB names the database, build/flow/placed.odb by default,
# and FAULT_CHAINS the chain order, build/flow/scan_chains.txt by default.

set odb [expr {[info exists ::env(FAULT_ODB)] ? $::env(FAULT_ODB) : "build/flow/placed.odb"}]
set order [expr {[info exists ::env(FAULT_CHAINS)] ? $::env(FAULT_CHAINS) : "build/flow/scan_chains.txt"}]
read_db $odb
set block [ord::get_db_block]

# Flops of each chain, in shift order
set chains [dict create]
set chain ""
set file [open $order]
while {[gets $file line] >= 0} {
  if {[regexp {^chain ([0-9]+) } $line -> chain]} {
    dict set chains $chain {}
  } elseif {[regexp {^possible} $line]} {
    set chain ""
  } elseif {$chain ne "" && [string trim $line] ne "" && ![string match "*lockup latch*" $line]} {
    dict lappend chains $chain [string trim $line]
  }
}
close $file

proc pin_net {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "flop $name is missing"
  }
  return [[$inst findITerm $pin] getNet]
}

# Three flops in a row, joined QN to SI with no buffer or latch between,
# away from the register port's flops, which sit on the muxed clock
proc direct_run {flops} {
  for {set index [expr {[llength $flops] / 2}]} {$index < [llength $flops] - 2} {incr index} {
    lassign [lrange $flops $index [expr {$index + 2}]] first middle last
    if {[lsearch -glob [list $first $middle $last] u_bridge*] >= 0} continue
    if {[pin_net $first QN] eq [pin_net $middle SI] && [pin_net $middle QN] eq [pin_net $last SI]} {
      return [list $first $middle $last]
    }
  }
  error "no three flops in a row joined directly"
}

lassign [direct_run [dict get $chains 2]] before moved after
lassign [direct_run [dict get $chains 0]] host guest -

# Take the flop out of chain 2
set after_si [[$block findInst $after] findITerm SI]
$after_si disconnect
$after_si connect [pin_net $before QN]

# Put it into chain 0 between two neighbours
set moved_si [[$block findInst $moved] findITerm SI]
$moved_si disconnect
$moved_si connect [pin_net $host QN]
set guest_si [[$block findInst $guest] findITerm SI]
$guest_si disconnect
$guest_si connect [pin_net $moved QN]

puts "moved $moved from chain 2 into chain 0 after $host"

# A new file in place of the old one, so that a linked copy of the build is left alone
write_db $odb.new
file rename -force $odb.new $odb
