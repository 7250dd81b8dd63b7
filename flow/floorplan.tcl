# Floorplan: outline, macros, keep-outs, pins and taps

source [file join [file dirname [info script]] setup.tcl]

read_design_lefs
read_verilog $flow_dir/1_synth.v
link_design ussela_pnt
set_flow_dont_use
read_flow_constraints
set_flow_parasitics

# Synthesis buffers
# ABC's buffers are sized without wires. They go now, and repair_design
# buffers again once the cells are placed.
remove_buffers
repair_tie_fanout -separation 0.5 [get_lib_pins TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0.5 [get_lib_pins TIEHIx1_ASAP7_75t_L/H]

# Unloaded cells
# ABC builds the adders' sums from cells of its own, so some kept prefix
# nodes drive nothing. Such cells go, in rounds, because removing one can
# leave its drivers unloaded too. Flip-flops stay, since scan takes them all.
proc unloaded_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} {
      continue
    }
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        set loaded 1
      }
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          set loaded 1
        }
      }
    }
    if {$outputs > 0 && !$loaded} {
      lappend cells $inst
    }
  }
  return $cells
}

set block [ord::get_db_block]
set removed 0
set unloaded [unloaded_cells $block]
while {[llength $unloaded] > 0} {
  foreach inst $unloaded {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        lappend nets $net
      }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  incr removed [llength $unloaded]
  set unloaded [unloaded_cells $block]
}
puts "removed $removed unloaded cells"

# Outline
# The die, core and rows are those of release 1.2, whose synthesized cells
# and macros sized the core at 54% at the plan's aspect ratio. They are kept,
# so that a new layout drops into the chip where the last one sat.
initialize_floorplan -die_area {0 0 203.856 233.304} -core_area {1.08 1.08 202.770 232.200} -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Routing layers
# Signals stop at M7, so M8 and M9 carry power only. Clock wires start on M5,
# where the tree is estimated.
set_routing_layers -signal M2-M7 -clock M5-M7

# The cell area that sized the core is kept with the design for the floorplan check.
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
odb::dbDoubleProperty_create $block floorplan_cell_area $cell_area

set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
puts "core [ord::dbu_to_microns [$core dx]] x [ord::dbu_to_microns [$core dy]] um, cells [format %.1f $cell_area] um2"

# Symbol buffers
# Three columns of buffers, each with a 12 um channel in front of its pins
# on the west edge, fill the east region up to the core's east edge.
set buffer_width 33.25
set buffer_height 84.0
set channel 12.0
set east_left [expr {$core_right - 3 * ($buffer_width + $channel)}]

set layer0_buffers [macro_instances fakeram7_256x256 *layer0*]
set layer1_buffers [macro_instances fakeram7_256x256 *layer1*]
puts "layer 0 buffers: [lmap inst $layer0_buffers {$inst getName}]"
puts "layer 1 buffers: [lmap inst $layer1_buffers {$inst getName}]"
if {[llength $layer0_buffers] != 3 || [llength $layer1_buffers] != 3} {
  utl::error FLW 10 "expected three symbol buffers per layer"
}

# Layer 0 is mirrored in the north row, so its clock and address pins face
# the middle band. place_macro moves a macro up onto the M4 tracks of its
# pins, so the row is asked for one track low to stay inside the core.
set column 0
foreach inst $layer0_buffers {
  set x [expr {$east_left + $channel + $column * ($buffer_width + $channel)}]
  place_macro -macro_name [$inst getName] -location [list $x [expr {$core_top - $buffer_height - 0.048}]] -orientation MX
  incr column
}

set column 0
foreach inst $layer1_buffers {
  set x [expr {$east_left + $channel + $column * ($buffer_width + $channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation R0
  incr column
}

# Tap store
# Flush with the south edge at the east end of the west region, its pins
# facing the register logic and the register port.
set tap_store [macro_instances fakeram_256x64]
puts "tap store: [lmap inst $tap_store {$inst getName}]"
if {[llength $tap_store] != 1} {
  utl::error FLW 11 "expected one tap store"
}
set tap_store_width 16.72
place_macro -macro_name [[lindex $tap_store 0] getName] -location [list [expr {$east_left - $tap_store_width}] $core_bottom] -orientation R0

foreach inst [concat $layer0_buffers $layer1_buffers $tap_store] {
  $inst setPlacementStatus FIRM
}

# Keep-outs
# Rows stop 2 um short of every macro, and the channels in front of the
# buffer pins take logic at a low density only, leaving them to pin access,
# hold buffers and the read and write buses.
set halo 2.0
set channel_density 30
foreach inst [concat $layer0_buffers $layer1_buffers] {
  set box [$inst getBBox]
  set macro_left [ord::dbu_to_microns [$box xMin]]
  set macro_bottom [ord::dbu_to_microns [$box yMin]]
  set macro_top [ord::dbu_to_microns [$box yMax]]
  create_blockage -region [list [expr {$macro_left - $channel + $halo}] $macro_bottom [expr {$macro_left - $halo}] $macro_top] -max_density $channel_density
}

# Pins
# Tone input at mid-height on the west edge, tone output in the middle band
# on the east edge, the register port along the south edge of the west
# region, and the test port on the north edge of the west region.
set middle [expr {($core_top + $core_bottom) / 2}]
set tone_input [get_ports {in_valid in_ready in_sym_first in_slot_first in_burst_end in_index[*] in_tone0[*] in_tone1[*]}]
set tone_output [get_ports {out_valid out_ready out_sym_first out_slot_first out_burst_end out_index[*] out_tone0[*] out_tone1[*]}]
set register_port [get_ports {csr_req csr_write csr_ack csr_addr[*] csr_wdata[*] csr_rdata[*]}]
set test_port [get_ports {test_mode scan_en scan_in[*] scan_out[*]}]

set_io_pin_constraint -pin_names [port_names $tone_input] -region left:[expr {$middle - 24}]-[expr {$middle + 24}]
set_io_pin_constraint -pin_names [port_names $tone_output] -region right:[expr {$middle - 24}]-[expr {$middle + 24}]
set_io_pin_constraint -pin_names [port_names $register_port] -region bottom:6-[expr {$east_left - $tap_store_width - 8}]
set_io_pin_constraint -pin_names [port_names $test_port] -region top:10-[expr {$east_left - 10}]

# The clock spine ends at the southwest corner. The register clock and
# reset sit between the register port and the tap store.
place_pin -pin_name core_clk -layer M5 -location {2.0 0} -pin_size {0.024 0.4} -force_to_die_boundary
place_pin -pin_name core_rst_n -layer M5 -location {3.0 0} -pin_size {0.024 0.4} -force_to_die_boundary
set reg_pins_x [expr {$east_left - $tap_store_width - 6}]
place_pin -pin_name reg_clk -layer M5 -location [list $reg_pins_x 0] -pin_size {0.024 0.4} -force_to_die_boundary
place_pin -pin_name reg_rst_n -layer M5 -location [list [expr {$reg_pins_x + 1.0}] 0] -pin_size {0.024 0.4} -force_to_die_boundary

place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x $halo -halo_width_y $halo

check_macros

report_design_area
check_flow_constraints
write_stage 2_floorplan
