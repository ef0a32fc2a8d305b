# ============================================================================
# hunan_pce8.tcl    Layout settings of the derivative hunan_pce8 (eight beams)
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Core outline at 5:4 and 52% of the instance area of the scan-inserted
# netlist, macros included. The RTL of release 1.1 synthesized at 8 beams,
# whose netlist has the sha256 486171907b9f (54,121 instances, 16,274 flops
# to scan), gives 37,657.2 um2 with the scan flops and the nine macros, so
# the core needs 72,417.7 um2, which is 891 rows of 5,569 sites
# (make outline DESIGN=hunan_pce8).
set target_utilization  52.0
set core_width          300.726
set core_height         240.57
set core_margin_x       1.35
set core_margin_y       1.08

# ----------------------------------------------------------------------------
# Macro banks
# ----------------------------------------------------------------------------

# Buffer macros of the west and east banks by beam, and the columns and
# channels around them. Four macros a bank leave a central column of
# 48.4 um for the context macro and the scheduler.
set west_bank           {0 1 2 3}
set east_bank           {4 5 6 7}
set west_column_width   14.04
set east_column_width   10.8
set bank_channel        10.8

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# No table: the pin placer puts the west and east pins on their edges,
# except the clock, sync and reset pins, which stand at these offsets in um
# from the middle of the west edge in the order of release 1.0's cluster
set pin_table ""
set middle_west_pins {
  clk_core   M4 0.0
  scan_clk   M6 0.0
  sync_in    M6 1.35
  rst_core_n M4 2.59
  rst_d4_n   M4 2.78
  rst_d2_n   M4 3.17
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chain_count   16
set scan_chain_limit   1100

# Whole branches of up to a quarter of a chain took one clk_d2 band to
# 1,198 flops (run r18), so a branch that straddles a band's share is cut
# there and every chain of a domain holds its share
set scan_exact_bands   1

# ----------------------------------------------------------------------------
# Clock trees and sync capture
# ----------------------------------------------------------------------------

# Lead of the macro clocks on the register mean that the tree stage aims
# at. The routed lead came out 9 to 10 ps below the tree stage's estimate
# (run r18), which cost the write hold at FF, so the aim is higher than
# hunan_pce's 50 ps.
set macro_lead       58

# Sizes that the macro root buffer may take in each flavour, to bring the
# lead nearer macro_lead than the delay stages can (run r24)
set macro_root_cells {BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}

# The sync_in window at SS is 0.6 to 7 ps wide, as the register that the
# port delays count from shares more or less of the capture clock's path,
# and the flavours of the port buffer and the capture clock's own buffer
# move it in steps of about 5 ps. The two buffers above that one are
# chosen too, for finer steps and other picks of that register (run r20).
set sync_clock_depth 3

# Skew in ps, midway arrivals at SS, that the sync ECO's choice must leave
# between the earliest macro clock and the sync capture clock, which are
# the ends of the clk_core skew. It is the limit of 80 ps less 2 ps for
# the gap between the ECO's sessions and the extracted final layout
# (run r24).
set sync_skew_limit 78.0

# The sync ECO may give the port buffer of sync_in another size, for steps
# of about 1 ps where its flavours step by about 5 ps (run r20)
set sync_data_cells {BUFx2 BUFx3 BUFx4f BUFx6f}

# Outputs that are read inside get a buffer of their own at the pin, so
# that the port's load stays out of the paths inside (run r20)
set isolate_read_outputs 1

# Hold margin of the repair on global routes, as in hunan_pce. At 14 ps
# the repair inserted 5,540 hold buffers against 451 (run r19), and the few
# write data pins of the macros that still miss hold at FF on the routed
# layout are mended by the ECO stage.
set route_hold_margin 9

# Bound on the estimated skew at the crossing registers within which the
# tree stage makes the core trunk SLVT. At 68 ps three levels were made
# SLVT (-63.4 ps by the estimate), and the extracted skew came out 83.9 ps
# (run r18), 20.5 ps above the estimate.
set crossing_lag 57.0

# Cells of the divided-level flops and the divided-clock buffers. Against
# SDFHx1 and BUFx4, both SLVT, they take the divided muxes 17 to 19 ps
# earlier at SS, since the core mux drives the flops with a slow edge
# (run r24).
set divided_level_cell  SDFHx4_ASAP7_75t_SL
set divided_buffer_cell BUFx6f_ASAP7_75t_SL

# The clk_d2 registers on crossing paths, or their clock gates, get a tree
# of their own from the clk_d2 root, delayed until they lag the clk_core
# mean by this much in ps (run r24). The rest of clk_d2 arrives about 50
# ps behind the clk_core mean, so the lag splits that between the skew at
# the crossings and the skew within clk_d2.
set crossing_tree_lag  20.0
set crossing_tree_cell BUFx12f_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Repair adds no full adder, whose arc from CON to SN the timing model's
# writer drops, and leaves those of synthesis as they are
lappend dont_use_cells FAx1_ASAP7*

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Clusters of spare cells, one for each copy of a unit, inserted after
# global placement (specification, section on spare cells)
set spare_clusters {input resets beam0 beam1 beam2 beam3 beam4 beam5 beam6 beam7
                    context scheduler lane0 lane1 lane2 lane3 port0 port1 port2 port3}
set spare_cell_count 238
