# ----------------------------------------------------------------------------
# hunan_pce.toml    Sign-off configuration of the hunan_pce block
# ----------------------------------------------------------------------------

include = "signoff/hunan_pce.limits.toml"
design  = "design.json"

[vars]
layout = "build/pnr"

[files]
synth = "build/synth/hunan_pce.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hunan_pce_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hunan_pce_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_2048x39"
model = ["sim/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_resets.u_core_sync.u_stage1", "u_resets.u_core_sync.u_stage2"]
modes  = ["func"]
reason = "asynchronous reset, released through the two-stage synchronizer of its domain"

[[crossing]]
scheme = "reset"
from   = ["rst_d2_n"]
to     = ["u_resets.u_d2_sync.u_stage1", "u_resets.u_d2_sync.u_stage2"]
modes  = ["func"]
reason = "asynchronous reset, released through the two-stage synchronizer of its domain"

[[crossing]]
scheme = "reset"
from   = ["rst_d4_n"]
to     = ["u_resets.u_d4_sync.u_stage1", "u_resets.u_d4_sync.u_stage2"]
modes  = ["func"]
reason = "asynchronous reset, released through the two-stage synchronizer of its domain"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# The write pointer of a write queue published in even core cycles, which
# breaks the clk_d2 to clk_core multicycle path; only the RTL assertion on
# the pointer sees it in zero-delay simulation
[[fault]]
patch = "tests/faults/write_pointer_even_phase.patch"
fails = "bench"
