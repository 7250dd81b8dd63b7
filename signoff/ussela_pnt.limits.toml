# Ussela-PNT sign-off limits, from the specification
kind = "block"
kit = "asap7"

# About 49,000 placed cells are planned, and this ceiling is twice that
cells = 98000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static drop at the slow corner, with the stated SRAM power added to each macro
[power]
corner = "SS"
macro_mw.fakeram7_256x256 = 2.0
macro_mw.fakeram_256x64 = 0.6

# Clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

# Port budgets by interface and mode
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["csr_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Drivers and loads of the neighbouring blocks
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput of the workload run
[[goal]]
figure = "bench_ingress_stall_cycles"
max = 0

[[goal]]
figure = "bench_drain_cycles"
max = 8920

# Outline at RTL freeze: 54% starting utilization of the frozen netlist gives
# a 213.0 x 243.8 um die (51,944 um2), and the bound leaves 0.5% for rounding
# to rows and tracks
[[goal]]
figure = "die_area_um2"
max = 52200
