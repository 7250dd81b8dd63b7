# Deliberate test bug: puts six hold buffers in front of the clock pin of the out_valid register
# Run in openroad. FAULT_ODB names the database, build/flow/5_cts.odb by default.

set odb [expr {[info exists ::env(FAULT_ODB)] ? $::env(FAULT_ODB) : "build/flow/5_cts.odb"}]
read_db $odb
set block [ord::get_db_block]

set register ""
foreach inst [$block getInsts] {
  if {[string match {u_egress.out_valid$*} [$inst getName]] && [[$inst getMaster] isSequential]} {
    set register $inst
  }
}
if {$register eq ""} {
  error "the out_valid register is missing"
}
set clock_pin [$register findITerm CLK]
set clock_net [$clock_pin getNet]
lassign [$register getLocation] x y

# Buffer chain at the register
set stages 6
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set net $clock_net
for {set stage 0} {$stage < $stages} {incr stage} {
  set buffer [odb::dbInst_create $block $master late_clock_buffer_$stage]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block late_clock_net_$stage]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
}
$clock_pin disconnect
$clock_pin connect $net

puts "[$register getName] clocked through $stages buffers from [$clock_net getName]"

# A new file in place of the old one, so that a linked copy of the build is left alone
write_db $odb.new
file rename -force $odb.new $odb
