# ============================================================================
# rfd_top.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/rfd_top.limits.toml"
design = "design.json"
patience = 3

# Build folder, which a trial in another folder sets with -D build=...
[vars]
build = "build"

[files]
synth = "$build/rfd_top/synth.v"
def   = "$build/rfd_top/final.def"
gds   = "$build/rfd_top/final.gds"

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
lef  = "$build/rfd_decode/views/rfd_decode.lef"
gds  = "$build/rfd_decode/final.gds"
lib  = { slow = "$build/rfd_decode/views/rfd_decode_slow.lib", fast = "$build/rfd_decode/views/rfd_decode_fast.lib", typical = "$build/rfd_decode/views/rfd_decode_typical.lib" }

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Port budgets that the specification leaves to the project
[[timing.port]]
name      = "rst_n"
input_ns  = [0.0, 0.200]       # the chip's reset register sits beside the south pins
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.300]       # scan pins 0 to 11 run on into the partitions
output_ns = [0.0, 0.300]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "clk"
driver    = "BUFx2_ASAP7_75t_R"

# Shift mode keeps the functional budgets on every interface
[[timing.port]]
name      = "fab_*"
modes     = ["shift"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "mc_req_*"
modes     = ["shift"]
input_ns  = [0.0, 0.610]
output_ns = [0.0, 0.610]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "mc_rsp_*"
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "cfg_*"
modes     = ["shift"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0
