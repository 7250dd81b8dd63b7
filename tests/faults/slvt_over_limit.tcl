# Deliberate test bug: swaps LVT cells to their SLVT twins until 30% of the logic cells are SLVT
# Run in openroad. FAULT_ODB names the database, build/flow/placed.odb by default.

set odb [expr {[info exists ::env(FAULT_ODB)] ? $::env(FAULT_ODB) : "build/flow/placed.odb"}]
read_db $odb
set db [ord::get_db]

# Logic cells as the SLVT share counts them
set cells 0
set slvt 0
set swappable {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  } elseif {[string match *_ASAP7_75t_L $name]} {
    lappend swappable $inst
  }
}

# Swap
set wanted [expr {int(ceil(0.30 * $cells)) - $slvt}]
set swapped 0
foreach inst $swappable {
  if {$swapped >= $wanted} break
  set twin [$db findMaster [regsub {_L$} [[$inst getMaster] getName] _SL]]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr swapped
}
if {$swapped < $wanted} {
  error "only $swapped of $wanted cells have an SLVT twin"
}

puts "swapped $swapped cells to SLVT, [expr {$slvt + $swapped}] of $cells"

# A new file in place of the old one, so that a linked copy of the build is left alone
write_db $odb.new
file rename -force $odb.new $odb
