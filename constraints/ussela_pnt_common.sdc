# Ports and derates common to every mode, in ps and fF

# Neighbouring blocks
# A timing model of the block is written without the driver, which the
# model would otherwise count into every arc.
if {!([info exists ::timing_model] && $::timing_model)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays carry 10% each
# way in place of the cells' 5%, and their setup and hold checks 10% more.
# The timer takes a setup check's derate from -late and a hold check's
# from -early, so both are set.
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
