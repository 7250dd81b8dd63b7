# Deliberate test bug: moves the core_clk pin 40 um east along the south edge, away from the corner
# Run in openroad. FAULT_ODB names the database, build/flow/placed.odb by default.

set odb [expr {[info exists ::env(FAULT_ODB)] ? $::env(FAULT_ODB) : "build/flow/placed.odb"}]
read_db $odb

set bterm [[ord::get_db_block] findBTerm core_clk]
if {$bterm eq "NULL"} {
  error "port core_clk is missing"
}
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set layer [[$box getTechLayer] getName]
set width [ord::dbu_to_microns [$box getDX]]
set height [ord::dbu_to_microns [$box getDY]]
set x [expr {[ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] + 40.0}]
set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
place_pin -pin_name core_clk -layer $layer -location [list $x $y] -pin_size [list $width $height]

set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
puts "core_clk now at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] um on [[$box getTechLayer] getName]"

# A new file in place of the old one, so that a linked copy of the build is left alone
write_db $odb.new
file rename -force $odb.new $odb
