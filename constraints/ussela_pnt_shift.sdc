# Ussela-PNT scan shift mode, in ps and fF

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test pins
# The clock mux puts the register port's flops on core_clk and both reset
# synchronizers are bypassed, so reg_clk clocks nothing in this mode.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ussela_pnt_common.sdc]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Every port on core_clk
set shift_inputs [get_ports {core_rst_n reg_rst_n in_valid in_tone0[*] in_tone1[*] in_index[*] in_sym_first in_slot_first in_burst_end out_ready csr_req csr_write csr_addr[*] csr_wdata[*] scan_in[*]}]
set shift_outputs [all_outputs]
set_input_delay {*}$core_outside -max 4000 $shift_inputs
set_input_delay {*}$core_outside -min 0 $shift_inputs
set_output_delay {*}$core_outside -max 4000 $shift_outputs
set_output_delay {*}$core_outside -min 0 $shift_outputs
