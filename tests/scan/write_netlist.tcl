# Scan-stitched netlist of the placed block

source flow/setup.tcl
read_db $flow_dir/placed.odb

# Taps and other cells without a Liberty view have no function to simulate
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {![$master isBlock] && [get_lib_cells -quiet [$master getName]] eq ""} {
      lappend physical_only [$master getName]
    }
  }
}
puts "left out: [lsort $physical_only]"

write_verilog -remove_cells $physical_only $::env(SCAN_NETLIST)
