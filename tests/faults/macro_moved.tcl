# Deliberate test bug: moves the middle layer 1 buffer 2 um west, out of its 12 um channels
# Run in openroad. FAULT_ODB names the database, build/flow/placed.odb by default.

set odb [expr {[info exists ::env(FAULT_ODB)] ? $::env(FAULT_ODB) : "build/flow/placed.odb"}]
read_db $odb

set inst [[ord::get_db_block] findInst u_layer1_buffer1.u_macro]
if {$inst eq "NULL"} {
  error "u_layer1_buffer1.u_macro is missing"
}
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x - [ord::microns_to_dbu 2.0]}] $y
$inst setPlacementStatus FIRM

puts "u_layer1_buffer1.u_macro moved from [ord::dbu_to_microns $x] to [ord::dbu_to_microns [lindex [$inst getLocation] 0]] um"

# A new file in place of the old one, so that a linked copy of the build is left alone
write_db $odb.new
file rename -force $odb.new $odb
