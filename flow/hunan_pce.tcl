# ============================================================================
# hunan_pce.tcl    Layout settings of hunan_pce (seven beams)
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Core outline at 5:4 and 52% of the instance area of the scan-inserted
# netlist, macros included. The synthesis run at 7 beams whose netlist has
# the sha256 dae827d12b44 (58,327 instances, 15,125 flops to scan) gives
# 34,221.0 um2 with the scan flops, so the core needs 65,809.5 um2, which is
# 850 rows of 5,313 sites (make outline).
set target_utilization  52.0
set core_width          286.902
set core_height         229.5
set core_margin_x       1.35
set core_margin_y       1.08

# ----------------------------------------------------------------------------
# Macro banks
# ----------------------------------------------------------------------------

# Buffer macros of the west and east banks by beam, and the columns and
# channels around them
set west_bank           {0 1 2 3}
set east_bank           {4 5 6}
set west_column_width   14.04
set east_column_width   10.8
set bank_channel        10.8


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The west and east pins stay where release 1.0 put them (a table generated
# by scripts/pin_table.py)
set pin_table flow/pins.tsv

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chain_count   16
set scan_chain_limit   1100

# A chain's band takes whole branches of up to a quarter of a chain
set scan_exact_bands   0

# ----------------------------------------------------------------------------
# Clock trees and sync capture
# ----------------------------------------------------------------------------

# Lead of the macro clocks on the register mean that the tree stage aims
# at
set macro_lead 50

# The sync ECO chooses the flavours of the three buffers above the capture
# flop and the size of the port buffer, as in hunan_pce8. With the capture
# buffer and a port buffer of one size alone, no choice met setup on the
# scheduler's new netlist (best -5.5 ps, run r27).
set sync_clock_depth 3
set sync_data_cells {BUFx2 BUFx3 BUFx4f BUFx6f}

# Slew in ps above which the ECO stage gives a driver another cell: 90% of
# the kit's 320 ps at SS, since sign-off's extraction read two repair trees
# of the scheduler's new netlist at up to 356 ps (run r27)
set slew_eco_limit 288

# Skew in ps that the sync ECO's choice must leave between the earliest
# macro clock and the sync capture clock, the limit of 80 ps less 2 ps, as
# in hunan_pce8
set sync_skew_limit 78.0

# Outputs that are read inside get a buffer of their own at the pin, as in
# hunan_pce8. The FFT data outputs and pt_out come straight from their
# flops since release 1.6, and a scan-out gate took the port net of a data
# output, which the model writer loads with 46 fF: the views of the first
# layout read scan_out[6] 295 ps late and the m1_axis_tready arc 8.4 ps
# late at SS (run r28).
set isolate_read_outputs 1

# Hold margin of the repair on global routes. On the ends near a hold miss
# at FF the estimate read up to 8.2 ps more than sign-off's extracted
# timing (4.5 ps for 99 in 100), the most at the buffer macros' write data
# pins.
set route_hold_margin 9

# Bound on the estimated skew at the crossing registers within which the
# tree stage makes the core trunk SLVT. The extracted skew came out up to
# 15 ps above the estimate.
set crossing_lag 68.0
