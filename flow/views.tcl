# Hand-off views of the routed block, one view and one corner a session

set view $::env(FLOW_VIEW)
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
set process [dict get {slow SS fast FF} $corner]
set flow_corners [list $corner]

# write_timing_model folds the clock port's driving cell into every arc, so
# the timing model is written from the constraints without the driver.
set ::timing_model [expr {$view eq "liberty"}]
source [file join [file dirname [info script]] setup.tcl]

read_db $flow_dir/6_final.odb
set handoff $::env(FLOW_HANDOFF)
file mkdir $handoff

switch $view {
  lef {
    write_abstract_lef -bloat_occupied_layers $handoff/ussela_pnt.lef
  }
  netlist {
    set physical_only {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
          lappend physical_only [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical_only $handoff/ussela_pnt.v
  }
  spef {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $handoff/ussela_pnt_$process.spef
  }
  liberty {
    set ::clock_tree_built 1
    read_flow_constraints 0
    set_flow_parasitics
    read_spef $handoff/ussela_pnt_$process.spef

    # The model gives the tree's latency in its arcs, so the source latency
    # is left out.
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name ussela_pnt_$process -cell_name ussela_pnt $handoff/ussela_pnt_$process.lib
  }
  sdc {
    set mode $::env(FLOW_MODE)
    set ::clock_tree_built 1
    set_flow_parasitics
    read_spef $handoff/ussela_pnt_$process.spef
    read_sdc constraints/ussela_pnt_$mode.sdc
    write_sdc -no_timestamp $handoff/ussela_pnt_$mode.sdc
  }
  default {
    utl::error FLW 90 "unknown view $view"
  }
}
