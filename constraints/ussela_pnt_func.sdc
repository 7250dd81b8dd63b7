# Ussela-PNT functional mode, in ps and fF

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test pins
# The clock mux passes reg_clk and the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
# The flow reads this file with scan_en_free set, so that the shift paths
# are timed as well and get their hold repaired.
if {!([info exists ::scan_en_free] && $::scan_en_free)} {
  # Scan enable is low in this mode.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Scan enable only changes between shifts at the shift clock, so the flow
  # gives it no setup check at the functional clock.
  set_false_path -setup -from [get_ports scan_en]
}

source [file join [file dirname [info script]] ussela_pnt_common.sdc]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# Tone input, core_clk
set tone_inputs [get_ports {in_valid in_tone0[*] in_tone1[*] in_index[*] in_sym_first in_slot_first in_burst_end}]
set_input_delay {*}$core_outside -max 450 $tone_inputs
set_input_delay {*}$core_outside -min 0 $tone_inputs
set_output_delay {*}$core_outside -max 450 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports in_ready]

# Tone output, core_clk
set tone_outputs [get_ports {out_valid out_tone0[*] out_tone1[*] out_index[*] out_sym_first out_slot_first out_burst_end}]
set_output_delay {*}$core_outside -max 400 $tone_outputs
set_output_delay {*}$core_outside -min 0 $tone_outputs
set_input_delay {*}$core_outside -max 400 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]

# Register port, reg_clk
set register_inputs [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set register_outputs [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$reg_outside -max 2000 $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs
set_output_delay {*}$reg_outside -max 2000 $register_outputs
set_output_delay {*}$reg_outside -min 0 $register_outputs

# Test port, core_clk
set_input_delay {*}$core_outside -max 400 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# Resets
# Each reset is asynchronous and is sampled by the first stages of its own
# synchronizer, so it is bounded to one period of that clock and has no hold
# check. The input delay of zero only gives these paths a start.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 1000
set_false_path -hold -from [get_ports core_rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] 4000
set_false_path -hold -from [get_ports reg_rst_n]

# Register port crossing
# Request and acknowledge pass two-flop synchronizers, and address, write data
# and read data are held by the handshake until the far side has sampled them.
# Every path between the two clocks is bounded to one core_clk period, which
# the two synchronizer stages cover, and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk] 1000
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk] 1000
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
