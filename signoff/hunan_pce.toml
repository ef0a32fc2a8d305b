# ----------------------------------------------------------------------------
# hunan_pce.toml    Sign-off configuration of the hunan_pce block
# ----------------------------------------------------------------------------

include = "signoff/hunan_pce.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/hunan_pce.v"
def   = "build/pnr/final.def"
gds   = "build/pnr/final.gds"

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
