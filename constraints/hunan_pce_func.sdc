# ============================================================================
# hunan_pce_func.sdc    Functional mode constraints of hunan_pce
# ============================================================================

# Times are in ps and loads in fF, the units of the kit's Liberty.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 1000 [get_ports clk_core]

# The divided clocks are defined on the clock buffers behind the divider
# flops, because a generated clock on a flop's own output stops the tree
# builder.
create_generated_clock -name clk_d2 -source [get_ports clk_core] -divide_by 2 \
  [get_pins u_clocks.u_d2_buf.u_cell/Y]
create_generated_clock -name clk_d4 -source [get_ports clk_core] -divide_by 4 \
  [get_pins u_clocks.u_d4_buf.u_cell/Y]

# Uncertainty
set_clock_uncertainty -setup 30  [get_clocks clk_core]
set_clock_uncertainty -setup 60  [get_clocks clk_d2]
set_clock_uncertainty -setup 120 [get_clocks clk_d4]
set_clock_uncertainty -hold  10  [get_clocks {clk_core clk_d2 clk_d4}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Every clock mux selects its functional clock
set_case_analysis 0 [get_ports scan_mode]

# Scan flops take their functional data
set_case_analysis 0 [get_ports scan_en]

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
# Input stream and pass-through bus (clk_d2)
# ----------------------------------------------------------------------------

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

set d2_outside [at_mean_arrival clk_d2]

set stream_inputs [get_ports s_axis_* -filter "direction == input"]
set_input_delay  {*}$d2_outside -max 900  $stream_inputs
set_input_delay  {*}$d2_outside -min 60   $stream_inputs
set_output_delay {*}$d2_outside -max 900  [get_ports s_axis_tready]
set_output_delay {*}$d2_outside -min 0    [get_ports s_axis_tready]

set_input_delay  {*}$d2_outside -max 1100 [get_ports pt_in*]
set_input_delay  {*}$d2_outside -min 60   [get_ports pt_in*]
set_output_delay {*}$d2_outside -max 1100 [get_ports pt_out*]
set_output_delay {*}$d2_outside -min 0    [get_ports pt_out*]

# ----------------------------------------------------------------------------
# FFT outputs (clk_d4)
# ----------------------------------------------------------------------------

set d4_outside [at_mean_arrival clk_d4]

set fft_outputs [get_ports m*_axis_* -filter "direction == output"]
set_input_delay  {*}$d4_outside -max 2000 [get_ports m*_axis_tready]
set_input_delay  {*}$d4_outside -min 60   [get_ports m*_axis_tready]
set_output_delay {*}$d4_outside -max 1600 $fft_outputs
set_output_delay {*}$d4_outside -min 0    $fft_outputs

# ----------------------------------------------------------------------------
# Sync and scan ports (clk_core)
# ----------------------------------------------------------------------------

set core_outside [at_mean_arrival clk_core]

set_input_delay  {*}$core_outside -max 900 [get_ports {sync_in scan_in*}]
set_input_delay  {*}$core_outside -min 60  [get_ports {sync_in scan_in*}]
set_output_delay {*}$core_outside -max 900 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0   [get_ports scan_out*]

# scan_en is held at 0, so no register takes scan_in in this mode and its
# setup to the chain heads is not a path. The equivalence proof of the
# layout netlist against the RTL, with scan_en at 0, shows that scan_in
# reaches no register. The hold check stays.
set_false_path -setup -from [get_ports scan_in*]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The reset inputs are asynchronous and meet only the clears of the
# synchronizers, whose second stage takes care of the release. They are
# bounded to one clk_core period and have no hold check.
set reset_inputs [get_ports {rst_core_n rst_d2_n rst_d4_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
# Crossings between clk_core and the divided clocks
# ----------------------------------------------------------------------------

# Paths from clk_d4 to clk_core are single-cycle paths with no exception.

# clk_core to clk_d2: setup is a single cycle. The core registers that clk_d2
# reads (d2_rst, d2_port_en and the freed pointers) load only at the end of
# even core cycles, which are never clk_d2 edges, so the next change after a
# clk_d2 edge is launched one core cycle later and the hold check goes to
# that edge. d2_reset_published and d2_enable_published in pce_resets and
# the freed pointer check in pce_write_queue assert it. scan_in, timed on
# clk_core, reaches only scan inputs, which func mode never selects.
set_multicycle_path -hold 1 -start -from [get_clocks clk_core] -to [get_clocks clk_d2]

# clk_d2 to clk_core: the core registers that read the write queue pointer,
# the configuration command or the clk_d2 reset state load only at the end
# of a core cycle with an odd phase, two core cycles after the clk_d2 edge.
# Those that read a write queue entry use it only after the pointer has
# been published so, and the entry holds until it has been read. The write
# pointer and entry checks of pce_write_queue, the command checks of
# pce_context and d2_state_taken_odd in pce_resets assert it. The
# multiplier counts capture (clk_core) cycles, so -end, and the hold check
# returns to the launch edge.
set_multicycle_path -setup 2 -end -from [get_clocks clk_d2] -to [get_clocks clk_core]
set_multicycle_path -hold  1 -end -from [get_clocks clk_d2] -to [get_clocks clk_core]

# clk_core to clk_d4: the core registers that clk_d4 reads (lane output queue
# entries and write pointers, the core reset state) are loaded or published
# only at the end of phase 0, three core cycles before the next clk_d4 edge.
# wptr_phase, open_unpublished and fill_unpublished in pce_lane and
# d4_reset_published and d4_enable_published in pce_resets assert it. The
# multiplier counts launch (clk_core) cycles, so -start. The value that a
# clk_d4 edge takes was launched at the end of phase 0 or earlier, and the
# next change that can reach it is launched at the end of the phase 0 after
# that edge, one core cycle later, so the hold check goes to that edge.
# Entries that are written at the core edge that coincides with the clk_d4
# edge are neither published nor selected by oq_rptr then.
set_multicycle_path -setup 3 -start -from [get_clocks clk_core] -to [get_clocks clk_d4]
set_multicycle_path -hold  3 -start -from [get_clocks clk_core] -to [get_clocks clk_d4]
