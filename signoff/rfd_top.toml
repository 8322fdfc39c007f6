# ============================================================================
# rfd_top.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/rfd_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/rfd_top/synth.v"
def   = "build/rfd_top/final.def"
gds   = "build/rfd_top/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/rfd_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rfd_top.shift.sdc"]

# Memories, at both levels
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# Hardened partition
[[macro]]
name = "rfd_decode"
lef  = "build/rfd_decode/views/rfd_decode.lef"
gds  = "build/rfd_decode/final.gds"
lib  = { slow = "build/rfd_decode/views/rfd_decode_slow.lib", fast = "build/rfd_decode/views/rfd_decode_fast.lib", typical = "build/rfd_decode/views/rfd_decode_typical.lib" }

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
