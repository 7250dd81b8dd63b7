# Power grid from the M1 and M2 rails up to the M8 and M9 mesh

source [file join [file dirname [info script]] setup.tcl]

read_db $flow_dir/2_floorplan.odb

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The block's supply pins are the M9 straps, where the package bumps land.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 carries signals too, so its straps are sparse and only join M6 to M8.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 21.6 -offset 2.0 -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.04 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.04 -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's own cut pitch breaks the deck's V6 spacing of 45 nm and its
# M8 to M9 vias break the GDS wires, so both get a wider pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grids
# The M5 straps pass over the macros, which block M1 to M4 only, and are
# joined to the macros' M4 rails.
define_pdn_grid -name sram -macro -cells {fakeram7_256x256 fakeram_256x64} -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Cells are not placed yet, so the grid check leaves them out.
check_supplies -floorplanning

write_stage 3_grid
