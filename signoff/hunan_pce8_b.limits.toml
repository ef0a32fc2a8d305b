# ----------------------------------------------------------------------------
# hunan_pce8_b.limits.toml    Sign-off limits of hunan_pce8_b, revision B of
#                             the eight-beam hunan_pce8, made from the routed
#                             revision A by a metal-only change
# ----------------------------------------------------------------------------

# Every limit and goal is that of hunan_pce8: revision B changes one rule of
# the function and no target.

kind  = "block"
kit   = "asap7"
cells = 100000                    # twice the planned 50,000 instances at eight beams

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

# Sustained workload: clk_core cycles per 24 delivered group symbols, which
# at eight beams is one symbol period of every beam and group
[[goal]]
figure = "bench_symbol_period_cycles"
max    = 8900

# Outline at 5:4 and 52% starting utilization of the RTL of release 1.1
# synthesized at eight beams (54,121 instances, 16,274 flops to scan,
# 37,657.2 um2 with the scan flops and the nine macros): core 891 rows of
# 5,569 sites, 300.726 x 240.570 um, die 303.426 x 242.730 um
[[goal]]
figure = "die_area_um2"
max    = 73651
