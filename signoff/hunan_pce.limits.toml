# ----------------------------------------------------------------------------
# hunan_pce.limits.toml    Sign-off limits of the hunan_pce specification
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000                    # twice the planned 50,000 instances

[limits]
ir_drop_pct = 3                   # per rail

[routing]
top_layer        = "M7"           # M1 to M7 for signal
top_supply_layer = "M9"           # M8 and M9 for power

[power]
macro_mw = { fakeram7_2048x39 = 1.5, fakeram7_128x64 = 0.4 }

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Setup uncertainty is 3% of the capturing period, hold 10 ps.

[[timing.clock]]
name           = ["clk_d2"]
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name           = ["clk_d4"]
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.010, 0.120]

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# FFT outputs

[[timing.port]]
name     = ["m*_axis_tready"]
modes    = ["func"]
input_ns = [0.060, 2.000]

[[timing.port]]
name      = ["m*_axis_*"]
modes     = ["func"]
output_ns = [0.000, 1.600]

# Pass-through bus

[[timing.port]]
name     = ["pt_in"]
modes    = ["func"]
input_ns = [0.060, 1.100]

[[timing.port]]
name      = ["pt_out"]
modes     = ["func"]
output_ns = [0.000, 1.100]

# Input stream, sync and every other port in functional mode

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.060, 0.900]
output_ns = [0.000, 0.900]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

# Every port in scan shift

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.6, 45]
output_pct = [0.0, 45]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 4.0

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Sustained workload: clk_core cycles per 24 delivered group symbols
[[goal]]
figure = "bench_symbol_period_cycles"
max    = 8900

# Frozen outline at 5:4 and 52% starting utilization: die 289.602 x 231.66 um
[[goal]]
figure = "die_area_um2"
max    = 67090

# Power and area recovery of release 1.1 on the frozen outline: power at the
# sustained workload at TT, and standard cell area
[[goal]]
figure = "power_mw"
max    = 57.0

[[goal]]
figure = "cell_area_um2"
max    = 10800
