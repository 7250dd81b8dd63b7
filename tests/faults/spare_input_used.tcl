# Deliberate test bug: takes input A of spare_west_00_nand2_0 off its tie net and onto the output net of the nearest functional flop
# Run in openroad. FAULT_ODB names the database, build/flow/placed.odb by default.

set odb [expr {[info exists ::env(FAULT_ODB)] ? $::env(FAULT_ODB) : "build/flow/placed.odb"}]
read_db $odb
set block [ord::get_db_block]

set spare [$block findInst spare_west_00_nand2_0]
if {$spare eq "NULL"} {
  error "spare_west_00_nand2_0 is missing"
}
lassign [$spare getLocation] spare_x spare_y

# Nearest flop outside the spares
set nearest ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]] || ![string match SDFH* [$master getName]]} continue
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
  if {$nearest eq "" || $distance < $best} {
    set nearest $inst
    set best $distance
  }
}
if {$nearest eq ""} {
  error "no functional flop with a connected output"
}

# The spare and its tie net are kept, so both are released for the change
# and kept again after it.
set input [$spare findITerm A]
set tie [$input getNet]
set net [[$nearest findITerm QN] getNet]
$spare setDoNotTouch 0
$tie setDoNotTouch 0
$input disconnect
$input connect $net
$spare setDoNotTouch 1
$tie setDoNotTouch 1
puts "spare_west_00_nand2_0/A now on [$net getName], the output of [$nearest getName]"

# A new file in place of the old one, so that a linked copy of the build is left alone
write_db $odb.new
file rename -force $odb.new $odb
