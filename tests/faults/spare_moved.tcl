# Deliberate test bug: moves the spare NAND2 spare_band_00_nand2_0 twenty sites east and fixes it there again
# Run in openroad. FAULT_ODB names the database, build/flow/placed.odb by default.

set odb [expr {[info exists ::env(FAULT_ODB)] ? $::env(FAULT_ODB) : "build/flow/placed.odb"}]
read_db $odb

set inst [[ord::get_db_block] findInst spare_band_00_nand2_0]
if {$inst eq "NULL"} {
  error "spare_band_00_nand2_0 is missing"
}
set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
lassign [$inst getLocation] x y
$inst setDoNotTouch 0
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 20 * $site_width}] $y
$inst setPlacementStatus FIRM
$inst setDoNotTouch 1

puts "spare_band_00_nand2_0 moved from [ord::dbu_to_microns $x] to [ord::dbu_to_microns [lindex [$inst getLocation] 0]] um"

# A new file in place of the old one, so that a linked copy of the build is left alone
write_db $odb.new
file rename -force $odb.new $odb
