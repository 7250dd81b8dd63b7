# SLVT share of the logic cells in a database, against the limit of 28%. Run in openroad:
#   SLVT_ODB=build/flow/placed.odb openroad -no_init -exit scripts/slvt_share.tcl

if {![info exists ::env(SLVT_ODB)] || ![file exists $::env(SLVT_ODB)]} {
  error "no database given in SLVT_ODB"
}
read_db $::env(SLVT_ODB)

# Taps, fill and decap are left out, since they switch nothing.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
if {$cells == 0} {
  error "no logic cells in $::env(SLVT_ODB)"
}
set share [expr {100.0 * $slvt / $cells}]
puts "SLVT [format %.2f $share]% ($slvt of $cells cells) in $::env(SLVT_ODB)"
if {$share > 28.0} {
  error "SLVT share [format %.2f $share]% is above 28%"
}
