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

# No table: the pin placer puts the west and east pins on their edges
set pin_table ""

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chain_count   16
set scan_chain_limit   1100
