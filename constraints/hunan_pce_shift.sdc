# ============================================================================
# hunan_pce_shift.sdc    Scan shift mode constraints of hunan_pce
# ============================================================================

# Times are in ps and loads in fF, the units of the kit's Liberty.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Every clock mux selects scan_clk
set_case_analysis 1 [get_ports scan_mode]

# Scan flops shift their chains
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The macros have only a typical view, so they take a wider derate, on
# their delays and on their setup and hold times alike.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late  -cell_check 1.10 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  -cell_check 1.10 [get_lib_cells */fakeram7_128x64]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Ports (scan_clk)
# ----------------------------------------------------------------------------

# Port delays count from the mean clock arrival at the registers. Every port
# takes 45% of the scan_clk period.
source /opt/signoff/sdc.tcl

set scan_outside [at_mean_arrival scan_clk]

set data_inputs [get_ports {sync_in scan_in* s_axis_* m*_axis_tready pt_in*} \
  -filter "direction == input"]

set_input_delay  {*}$scan_outside -max 4500 $data_inputs
set_input_delay  {*}$scan_outside -min 60   $data_inputs
set_output_delay {*}$scan_outside -max 4500 [all_outputs]
set_output_delay {*}$scan_outside -min 0    [all_outputs]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The reset inputs are asynchronous and meet only the clears of the
# synchronizers, whose second stage takes care of the release. They keep
# the functional mode's bound of 1000 ps and have no hold check.
set reset_inputs [get_ports {rst_core_n rst_d2_n rst_d4_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
