# ============================================================================
# settings.tcl    Layout settings of both designs by stage
# ============================================================================

# The settings that differ between hunan_pce and its eight-beam derivative
# hunan_pce8 (outline, banks, pins, chains) stand in flow/DESIGN.tcl, which
# is read at the end. DESIGN names the design of the run; both have the top
# module hunan_pce.

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------

# design_name is the top module, block_name the design, which names its
# build folder and hand-off views, and layout_name the design whose layout
# settings it takes: hunan_pce8_b, revision B of hunan_pce8, is made from
# the layout of hunan_pce8 and takes its settings
set design_name   hunan_pce
set block_name    hunan_pce
if {[info exists ::env(DESIGN)] && $::env(DESIGN) ne ""} {
  set block_name $::env(DESIGN)
}
if {$block_name ni {hunan_pce hunan_pce8 hunan_pce8_b}} {
  error "no settings for the design $block_name"
}
set layout_name [expr {$block_name eq "hunan_pce8_b" ? "hunan_pce8" : $block_name}]
set build_dir     build/$block_name/pnr
set netlist_file  build/$block_name/synth/hunan_pce.v
set sdc_file      constraints/hunan_pce_func.sdc

# The make rules may point the stages at another folder or netlist
if {[info exists ::env(PNR_DIR)]}     { set build_dir    $::env(PNR_DIR) }
if {[info exists ::env(PNR_NETLIST)]} { set netlist_file $::env(PNR_NETLIST) }

set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set flavors       {L R SL}
set base_flavor   L
set corner        SS
set site          asap7sc7p5t
set thread_count  4

set buffer_macro  fakeram7_2048x39
set context_macro fakeram7_128x64

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Macro band across the middle, with its channels on the pin sides
set beam_regexp         {g_beam\\?\[([0-9]+)\\?\]}
set west_orientation    MY
set east_orientation    R0
set context_orientation R0

# Keep-out around each macro, where no rows are made
set macro_halo_x        1.08
set macro_halo_y        1.08

# Taps at a pitch that keeps every cell within 30 um of one
set tap_master          TAPCELL_ASAP7_75t_$base_flavor
set tap_distance        25

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set west_ports  {clk_core scan_clk sync_in rst_core_n rst_d2_n rst_d4_n
                 scan_mode scan_en scan_in* scan_out* s_axis_*}
set east_ports  {m0_axis_* m1_axis_* m2_axis_* m3_axis_*}

set horizontal_pin_layers {M4 M6}
set vertical_pin_layer    M5

# Pass-through bus, and the bands along the south and north edges that hold
# its two stages
set pass_width       512
set pass_band_height 3.24

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_layers     {M1 M2}
set rail_width      0.018
set strap_layer     M9
set strap_width     1.6
set strap_pitch     7.2
set strap_offset    1.8

# Straps over the macros, M5 onto the macro pins and M8 under the M9 straps
set macro_strap_layers  {M5 M8}
set macro_strap_widths  {0.12 1.6}
set macro_strap_pitches {4.32 10.8}
set macro_strap_offsets {1.08 2.16}
set macro_grid_halo     0.54

# Cut pitches that keep stacked vias within the kit's spacing rules
set stack_cut_pitch 0.078
set strap_cut_pitch 0.114

# Rows of cuts in each via of the macro grids' M5-to-M8 stacks. The M6 pad
# of a stack is as tall as its via array, and M6 may be at most 0.64 um
# tall (M6.W.2); six rows at 0.078 um make it about 0.44 um. The kit's
# M7-to-M8 via rule has no M7 enclosure, so its end cuts are enclosed only
# where the M6-to-M7 via below has as many rows (V7.M7.EN.1).
set macro_stack_rows 6

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Plain flops and their scan twins, and the cells that stay out of the chains
set scan_flop_map      {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_unscanned     {DFFASRHQN* ICG*}
set scan_output_gate   AND2x2

# A chain walks columns as wide as the root of this factor times the area
# per flop of its band, or of its branch where a clock branch stays whole
set scan_column_factor 3.0

# Cells that a clock passes between its root and the registers
set clock_path_masters {BUF* HB* INV* CKINV* ICG*}

# Divider flops, which the clock tree stage taps at the root of the core tree
set divider_flops {^u_clocks\.(count|d2_level|d4_level)\M}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density    0.70
set place_seed       1
set signal_layers    M2-M7
set clock_layers     M4-M7
set layer_adjustment 0.25
set dont_use_cells   {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# The kit's hold buffers, barred above with the other xp cells, and freed
# for hold repair alone
set hold_cells       {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# Ends of the routed layout whose hold slack at FF lies below this margin
# in ps get an RVT register at their start
set hold_eco_margin  1.0

# ----------------------------------------------------------------------------
# Settings of the design
# ----------------------------------------------------------------------------

source flow/$layout_name.tcl
