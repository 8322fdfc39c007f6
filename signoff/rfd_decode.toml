# ============================================================================
# rfd_decode.toml : sign-off configuration of the decode partition
# ============================================================================

include = "signoff/rfd_decode.limits.toml"
design = "designs/rfd_decode.json"
patience = 2

[files]
synth = "build/rfd_decode/synth.v"
def   = "build/rfd_decode/final.def"
gds   = "build/rfd_decode/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/rfd_decode.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rfd_decode.shift.sdc"]

# Memories
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
