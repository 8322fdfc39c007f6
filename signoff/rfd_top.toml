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

# Hand-off views of the partition, committed, against those just built
[[rebuilt]]
committed = "views/rfd_decode/rfd_decode.lef"
built     = "$build/rfd_decode/views/rfd_decode.lef"

[[rebuilt]]
committed = "views/rfd_decode/rfd_decode_*.lib"
built     = "$build/rfd_decode/views/rfd_decode_*.lib"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Scan data in functional mode
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_decode*.scan_in"]
modes  = ["func"]
reason = "scan_en is held low in func, so the partitions' SI pins behind these inputs are ignored and the functional constraints declare the scan inputs false; the bench drives random scan data in every functional run and checks every output against the model"

# Reserved and zero bits of the interface
[[allow]]
what   = "unread_input"
names  = ["mc_req_data[55]", "mc_req_data[56]", "mc_req_data[57]", "mc_req_data[58]", "mc_req_data[59]",
          "mc_req_data[60]", "mc_req_data[61]", "mc_req_data[62]", "mc_req_data[63]"]
reason = "request bits 63 to 55 are reserved and ignored (Interface Specification, section 2.2)"

[[allow]]
what   = "constant_output"
names  = ["mc_rsp_data[250]", "mc_rsp_data[251]", "mc_rsp_data[252]", "mc_rsp_data[253]", "mc_rsp_data[254]",
          "mc_rsp_data[255]"]
reason = "bits 255 to 250 of every output beat are zero (Interface Specification, section 2.4)"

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

# Bumps of 16 um at 40 um pitch per rail, each over every second M9 strap
# of its rail. VDD rows start at y 31.78 and VSS rows 20 um lower, so that
# neighbouring pads of the two rails stand apart. Each pad feeds its strap
# at nine points 2 um apart along its footprint. The top VSS row overhangs
# the strap ends and feeds them at the two points that land on metal.
[power]
sources.VDD = [
  ["M9", 27.6, 23.78], ["M9", 27.6, 25.78], ["M9", 27.6, 27.78], ["M9", 27.6, 29.78], ["M9", 27.6, 31.78], ["M9", 27.6, 33.78], ["M9", 27.6, 35.78], ["M9", 27.6, 37.78], ["M9", 27.6, 39.78],
  ["M9", 67.6, 23.78], ["M9", 67.6, 25.78], ["M9", 67.6, 27.78], ["M9", 67.6, 29.78], ["M9", 67.6, 31.78], ["M9", 67.6, 33.78], ["M9", 67.6, 35.78], ["M9", 67.6, 37.78], ["M9", 67.6, 39.78],
  ["M9", 107.6, 23.78], ["M9", 107.6, 25.78], ["M9", 107.6, 27.78], ["M9", 107.6, 29.78], ["M9", 107.6, 31.78], ["M9", 107.6, 33.78], ["M9", 107.6, 35.78], ["M9", 107.6, 37.78], ["M9", 107.6, 39.78],
  ["M9", 147.6, 23.78], ["M9", 147.6, 25.78], ["M9", 147.6, 27.78], ["M9", 147.6, 29.78], ["M9", 147.6, 31.78], ["M9", 147.6, 33.78], ["M9", 147.6, 35.78], ["M9", 147.6, 37.78], ["M9", 147.6, 39.78],
  ["M9", 187.6, 23.78], ["M9", 187.6, 25.78], ["M9", 187.6, 27.78], ["M9", 187.6, 29.78], ["M9", 187.6, 31.78], ["M9", 187.6, 33.78], ["M9", 187.6, 35.78], ["M9", 187.6, 37.78], ["M9", 187.6, 39.78],
  ["M9", 227.6, 23.78], ["M9", 227.6, 25.78], ["M9", 227.6, 27.78], ["M9", 227.6, 29.78], ["M9", 227.6, 31.78], ["M9", 227.6, 33.78], ["M9", 227.6, 35.78], ["M9", 227.6, 37.78], ["M9", 227.6, 39.78],
  ["M9", 267.6, 23.78], ["M9", 267.6, 25.78], ["M9", 267.6, 27.78], ["M9", 267.6, 29.78], ["M9", 267.6, 31.78], ["M9", 267.6, 33.78], ["M9", 267.6, 35.78], ["M9", 267.6, 37.78], ["M9", 267.6, 39.78],
  ["M9", 307.6, 23.78], ["M9", 307.6, 25.78], ["M9", 307.6, 27.78], ["M9", 307.6, 29.78], ["M9", 307.6, 31.78], ["M9", 307.6, 33.78], ["M9", 307.6, 35.78], ["M9", 307.6, 37.78], ["M9", 307.6, 39.78],
  ["M9", 347.6, 23.78], ["M9", 347.6, 25.78], ["M9", 347.6, 27.78], ["M9", 347.6, 29.78], ["M9", 347.6, 31.78], ["M9", 347.6, 33.78], ["M9", 347.6, 35.78], ["M9", 347.6, 37.78], ["M9", 347.6, 39.78],
  ["M9", 387.6, 23.78], ["M9", 387.6, 25.78], ["M9", 387.6, 27.78], ["M9", 387.6, 29.78], ["M9", 387.6, 31.78], ["M9", 387.6, 33.78], ["M9", 387.6, 35.78], ["M9", 387.6, 37.78], ["M9", 387.6, 39.78],
  ["M9", 427.6, 23.78], ["M9", 427.6, 25.78], ["M9", 427.6, 27.78], ["M9", 427.6, 29.78], ["M9", 427.6, 31.78], ["M9", 427.6, 33.78], ["M9", 427.6, 35.78], ["M9", 427.6, 37.78], ["M9", 427.6, 39.78],
  ["M9", 27.6, 63.78], ["M9", 27.6, 65.78], ["M9", 27.6, 67.78], ["M9", 27.6, 69.78], ["M9", 27.6, 71.78], ["M9", 27.6, 73.78], ["M9", 27.6, 75.78], ["M9", 27.6, 77.78], ["M9", 27.6, 79.78],
  ["M9", 67.6, 63.78], ["M9", 67.6, 65.78], ["M9", 67.6, 67.78], ["M9", 67.6, 69.78], ["M9", 67.6, 71.78], ["M9", 67.6, 73.78], ["M9", 67.6, 75.78], ["M9", 67.6, 77.78], ["M9", 67.6, 79.78],
  ["M9", 107.6, 63.78], ["M9", 107.6, 65.78], ["M9", 107.6, 67.78], ["M9", 107.6, 69.78], ["M9", 107.6, 71.78], ["M9", 107.6, 73.78], ["M9", 107.6, 75.78], ["M9", 107.6, 77.78], ["M9", 107.6, 79.78],
  ["M9", 147.6, 63.78], ["M9", 147.6, 65.78], ["M9", 147.6, 67.78], ["M9", 147.6, 69.78], ["M9", 147.6, 71.78], ["M9", 147.6, 73.78], ["M9", 147.6, 75.78], ["M9", 147.6, 77.78], ["M9", 147.6, 79.78],
  ["M9", 187.6, 63.78], ["M9", 187.6, 65.78], ["M9", 187.6, 67.78], ["M9", 187.6, 69.78], ["M9", 187.6, 71.78], ["M9", 187.6, 73.78], ["M9", 187.6, 75.78], ["M9", 187.6, 77.78], ["M9", 187.6, 79.78],
  ["M9", 227.6, 63.78], ["M9", 227.6, 65.78], ["M9", 227.6, 67.78], ["M9", 227.6, 69.78], ["M9", 227.6, 71.78], ["M9", 227.6, 73.78], ["M9", 227.6, 75.78], ["M9", 227.6, 77.78], ["M9", 227.6, 79.78],
  ["M9", 267.6, 63.78], ["M9", 267.6, 65.78], ["M9", 267.6, 67.78], ["M9", 267.6, 69.78], ["M9", 267.6, 71.78], ["M9", 267.6, 73.78], ["M9", 267.6, 75.78], ["M9", 267.6, 77.78], ["M9", 267.6, 79.78],
  ["M9", 307.6, 63.78], ["M9", 307.6, 65.78], ["M9", 307.6, 67.78], ["M9", 307.6, 69.78], ["M9", 307.6, 71.78], ["M9", 307.6, 73.78], ["M9", 307.6, 75.78], ["M9", 307.6, 77.78], ["M9", 307.6, 79.78],
  ["M9", 347.6, 63.78], ["M9", 347.6, 65.78], ["M9", 347.6, 67.78], ["M9", 347.6, 69.78], ["M9", 347.6, 71.78], ["M9", 347.6, 73.78], ["M9", 347.6, 75.78], ["M9", 347.6, 77.78], ["M9", 347.6, 79.78],
  ["M9", 387.6, 63.78], ["M9", 387.6, 65.78], ["M9", 387.6, 67.78], ["M9", 387.6, 69.78], ["M9", 387.6, 71.78], ["M9", 387.6, 73.78], ["M9", 387.6, 75.78], ["M9", 387.6, 77.78], ["M9", 387.6, 79.78],
  ["M9", 427.6, 63.78], ["M9", 427.6, 65.78], ["M9", 427.6, 67.78], ["M9", 427.6, 69.78], ["M9", 427.6, 71.78], ["M9", 427.6, 73.78], ["M9", 427.6, 75.78], ["M9", 427.6, 77.78], ["M9", 427.6, 79.78],
  ["M9", 27.6, 103.78], ["M9", 27.6, 105.78], ["M9", 27.6, 107.78], ["M9", 27.6, 109.78], ["M9", 27.6, 111.78], ["M9", 27.6, 113.78], ["M9", 27.6, 115.78], ["M9", 27.6, 117.78], ["M9", 27.6, 119.78],
  ["M9", 67.6, 103.78], ["M9", 67.6, 105.78], ["M9", 67.6, 107.78], ["M9", 67.6, 109.78], ["M9", 67.6, 111.78], ["M9", 67.6, 113.78], ["M9", 67.6, 115.78], ["M9", 67.6, 117.78], ["M9", 67.6, 119.78],
  ["M9", 107.6, 103.78], ["M9", 107.6, 105.78], ["M9", 107.6, 107.78], ["M9", 107.6, 109.78], ["M9", 107.6, 111.78], ["M9", 107.6, 113.78], ["M9", 107.6, 115.78], ["M9", 107.6, 117.78], ["M9", 107.6, 119.78],
  ["M9", 147.6, 103.78], ["M9", 147.6, 105.78], ["M9", 147.6, 107.78], ["M9", 147.6, 109.78], ["M9", 147.6, 111.78], ["M9", 147.6, 113.78], ["M9", 147.6, 115.78], ["M9", 147.6, 117.78], ["M9", 147.6, 119.78],
  ["M9", 187.6, 103.78], ["M9", 187.6, 105.78], ["M9", 187.6, 107.78], ["M9", 187.6, 109.78], ["M9", 187.6, 111.78], ["M9", 187.6, 113.78], ["M9", 187.6, 115.78], ["M9", 187.6, 117.78], ["M9", 187.6, 119.78],
  ["M9", 227.6, 103.78], ["M9", 227.6, 105.78], ["M9", 227.6, 107.78], ["M9", 227.6, 109.78], ["M9", 227.6, 111.78], ["M9", 227.6, 113.78], ["M9", 227.6, 115.78], ["M9", 227.6, 117.78], ["M9", 227.6, 119.78],
  ["M9", 267.6, 103.78], ["M9", 267.6, 105.78], ["M9", 267.6, 107.78], ["M9", 267.6, 109.78], ["M9", 267.6, 111.78], ["M9", 267.6, 113.78], ["M9", 267.6, 115.78], ["M9", 267.6, 117.78], ["M9", 267.6, 119.78],
  ["M9", 307.6, 103.78], ["M9", 307.6, 105.78], ["M9", 307.6, 107.78], ["M9", 307.6, 109.78], ["M9", 307.6, 111.78], ["M9", 307.6, 113.78], ["M9", 307.6, 115.78], ["M9", 307.6, 117.78], ["M9", 307.6, 119.78],
  ["M9", 347.6, 103.78], ["M9", 347.6, 105.78], ["M9", 347.6, 107.78], ["M9", 347.6, 109.78], ["M9", 347.6, 111.78], ["M9", 347.6, 113.78], ["M9", 347.6, 115.78], ["M9", 347.6, 117.78], ["M9", 347.6, 119.78],
  ["M9", 387.6, 103.78], ["M9", 387.6, 105.78], ["M9", 387.6, 107.78], ["M9", 387.6, 109.78], ["M9", 387.6, 111.78], ["M9", 387.6, 113.78], ["M9", 387.6, 115.78], ["M9", 387.6, 117.78], ["M9", 387.6, 119.78],
  ["M9", 427.6, 103.78], ["M9", 427.6, 105.78], ["M9", 427.6, 107.78], ["M9", 427.6, 109.78], ["M9", 427.6, 111.78], ["M9", 427.6, 113.78], ["M9", 427.6, 115.78], ["M9", 427.6, 117.78], ["M9", 427.6, 119.78],
  ["M9", 27.6, 143.78], ["M9", 27.6, 145.78], ["M9", 27.6, 147.78], ["M9", 27.6, 149.78], ["M9", 27.6, 151.78], ["M9", 27.6, 153.78], ["M9", 27.6, 155.78], ["M9", 27.6, 157.78], ["M9", 27.6, 159.78],
  ["M9", 67.6, 143.78], ["M9", 67.6, 145.78], ["M9", 67.6, 147.78], ["M9", 67.6, 149.78], ["M9", 67.6, 151.78], ["M9", 67.6, 153.78], ["M9", 67.6, 155.78], ["M9", 67.6, 157.78], ["M9", 67.6, 159.78],
  ["M9", 107.6, 143.78], ["M9", 107.6, 145.78], ["M9", 107.6, 147.78], ["M9", 107.6, 149.78], ["M9", 107.6, 151.78], ["M9", 107.6, 153.78], ["M9", 107.6, 155.78], ["M9", 107.6, 157.78], ["M9", 107.6, 159.78],
  ["M9", 147.6, 143.78], ["M9", 147.6, 145.78], ["M9", 147.6, 147.78], ["M9", 147.6, 149.78], ["M9", 147.6, 151.78], ["M9", 147.6, 153.78], ["M9", 147.6, 155.78], ["M9", 147.6, 157.78], ["M9", 147.6, 159.78],
  ["M9", 187.6, 143.78], ["M9", 187.6, 145.78], ["M9", 187.6, 147.78], ["M9", 187.6, 149.78], ["M9", 187.6, 151.78], ["M9", 187.6, 153.78], ["M9", 187.6, 155.78], ["M9", 187.6, 157.78], ["M9", 187.6, 159.78],
  ["M9", 227.6, 143.78], ["M9", 227.6, 145.78], ["M9", 227.6, 147.78], ["M9", 227.6, 149.78], ["M9", 227.6, 151.78], ["M9", 227.6, 153.78], ["M9", 227.6, 155.78], ["M9", 227.6, 157.78], ["M9", 227.6, 159.78],
  ["M9", 267.6, 143.78], ["M9", 267.6, 145.78], ["M9", 267.6, 147.78], ["M9", 267.6, 149.78], ["M9", 267.6, 151.78], ["M9", 267.6, 153.78], ["M9", 267.6, 155.78], ["M9", 267.6, 157.78], ["M9", 267.6, 159.78],
  ["M9", 307.6, 143.78], ["M9", 307.6, 145.78], ["M9", 307.6, 147.78], ["M9", 307.6, 149.78], ["M9", 307.6, 151.78], ["M9", 307.6, 153.78], ["M9", 307.6, 155.78], ["M9", 307.6, 157.78], ["M9", 307.6, 159.78],
  ["M9", 347.6, 143.78], ["M9", 347.6, 145.78], ["M9", 347.6, 147.78], ["M9", 347.6, 149.78], ["M9", 347.6, 151.78], ["M9", 347.6, 153.78], ["M9", 347.6, 155.78], ["M9", 347.6, 157.78], ["M9", 347.6, 159.78],
  ["M9", 387.6, 143.78], ["M9", 387.6, 145.78], ["M9", 387.6, 147.78], ["M9", 387.6, 149.78], ["M9", 387.6, 151.78], ["M9", 387.6, 153.78], ["M9", 387.6, 155.78], ["M9", 387.6, 157.78], ["M9", 387.6, 159.78],
  ["M9", 427.6, 143.78], ["M9", 427.6, 145.78], ["M9", 427.6, 147.78], ["M9", 427.6, 149.78], ["M9", 427.6, 151.78], ["M9", 427.6, 153.78], ["M9", 427.6, 155.78], ["M9", 427.6, 157.78], ["M9", 427.6, 159.78],
  ["M9", 27.6, 183.78], ["M9", 27.6, 185.78], ["M9", 27.6, 187.78], ["M9", 27.6, 189.78], ["M9", 27.6, 191.78], ["M9", 27.6, 193.78], ["M9", 27.6, 195.78], ["M9", 27.6, 197.78], ["M9", 27.6, 199.78],
  ["M9", 67.6, 183.78], ["M9", 67.6, 185.78], ["M9", 67.6, 187.78], ["M9", 67.6, 189.78], ["M9", 67.6, 191.78], ["M9", 67.6, 193.78], ["M9", 67.6, 195.78], ["M9", 67.6, 197.78], ["M9", 67.6, 199.78],
  ["M9", 107.6, 183.78], ["M9", 107.6, 185.78], ["M9", 107.6, 187.78], ["M9", 107.6, 189.78], ["M9", 107.6, 191.78], ["M9", 107.6, 193.78], ["M9", 107.6, 195.78], ["M9", 107.6, 197.78], ["M9", 107.6, 199.78],
  ["M9", 147.6, 183.78], ["M9", 147.6, 185.78], ["M9", 147.6, 187.78], ["M9", 147.6, 189.78], ["M9", 147.6, 191.78], ["M9", 147.6, 193.78], ["M9", 147.6, 195.78], ["M9", 147.6, 197.78], ["M9", 147.6, 199.78],
  ["M9", 187.6, 183.78], ["M9", 187.6, 185.78], ["M9", 187.6, 187.78], ["M9", 187.6, 189.78], ["M9", 187.6, 191.78], ["M9", 187.6, 193.78], ["M9", 187.6, 195.78], ["M9", 187.6, 197.78], ["M9", 187.6, 199.78],
  ["M9", 227.6, 183.78], ["M9", 227.6, 185.78], ["M9", 227.6, 187.78], ["M9", 227.6, 189.78], ["M9", 227.6, 191.78], ["M9", 227.6, 193.78], ["M9", 227.6, 195.78], ["M9", 227.6, 197.78], ["M9", 227.6, 199.78],
  ["M9", 267.6, 183.78], ["M9", 267.6, 185.78], ["M9", 267.6, 187.78], ["M9", 267.6, 189.78], ["M9", 267.6, 191.78], ["M9", 267.6, 193.78], ["M9", 267.6, 195.78], ["M9", 267.6, 197.78], ["M9", 267.6, 199.78],
  ["M9", 307.6, 183.78], ["M9", 307.6, 185.78], ["M9", 307.6, 187.78], ["M9", 307.6, 189.78], ["M9", 307.6, 191.78], ["M9", 307.6, 193.78], ["M9", 307.6, 195.78], ["M9", 307.6, 197.78], ["M9", 307.6, 199.78],
  ["M9", 347.6, 183.78], ["M9", 347.6, 185.78], ["M9", 347.6, 187.78], ["M9", 347.6, 189.78], ["M9", 347.6, 191.78], ["M9", 347.6, 193.78], ["M9", 347.6, 195.78], ["M9", 347.6, 197.78], ["M9", 347.6, 199.78],
  ["M9", 387.6, 183.78], ["M9", 387.6, 185.78], ["M9", 387.6, 187.78], ["M9", 387.6, 189.78], ["M9", 387.6, 191.78], ["M9", 387.6, 193.78], ["M9", 387.6, 195.78], ["M9", 387.6, 197.78], ["M9", 387.6, 199.78],
  ["M9", 427.6, 183.78], ["M9", 427.6, 185.78], ["M9", 427.6, 187.78], ["M9", 427.6, 189.78], ["M9", 427.6, 191.78], ["M9", 427.6, 193.78], ["M9", 427.6, 195.78], ["M9", 427.6, 197.78], ["M9", 427.6, 199.78],
]
sources.VSS = [
  ["M9", 45.0, 5.78], ["M9", 45.0, 7.78], ["M9", 45.0, 9.78], ["M9", 45.0, 11.78], ["M9", 45.0, 13.78], ["M9", 45.0, 15.78], ["M9", 45.0, 17.78], ["M9", 45.0, 19.78],
  ["M9", 85.0, 5.78], ["M9", 85.0, 7.78], ["M9", 85.0, 9.78], ["M9", 85.0, 11.78], ["M9", 85.0, 13.78], ["M9", 85.0, 15.78], ["M9", 85.0, 17.78], ["M9", 85.0, 19.78],
  ["M9", 125.0, 5.78], ["M9", 125.0, 7.78], ["M9", 125.0, 9.78], ["M9", 125.0, 11.78], ["M9", 125.0, 13.78], ["M9", 125.0, 15.78], ["M9", 125.0, 17.78], ["M9", 125.0, 19.78],
  ["M9", 165.0, 5.78], ["M9", 165.0, 7.78], ["M9", 165.0, 9.78], ["M9", 165.0, 11.78], ["M9", 165.0, 13.78], ["M9", 165.0, 15.78], ["M9", 165.0, 17.78], ["M9", 165.0, 19.78],
  ["M9", 205.0, 5.78], ["M9", 205.0, 7.78], ["M9", 205.0, 9.78], ["M9", 205.0, 11.78], ["M9", 205.0, 13.78], ["M9", 205.0, 15.78], ["M9", 205.0, 17.78], ["M9", 205.0, 19.78],
  ["M9", 245.0, 5.78], ["M9", 245.0, 7.78], ["M9", 245.0, 9.78], ["M9", 245.0, 11.78], ["M9", 245.0, 13.78], ["M9", 245.0, 15.78], ["M9", 245.0, 17.78], ["M9", 245.0, 19.78],
  ["M9", 285.0, 5.78], ["M9", 285.0, 7.78], ["M9", 285.0, 9.78], ["M9", 285.0, 11.78], ["M9", 285.0, 13.78], ["M9", 285.0, 15.78], ["M9", 285.0, 17.78], ["M9", 285.0, 19.78],
  ["M9", 325.0, 5.78], ["M9", 325.0, 7.78], ["M9", 325.0, 9.78], ["M9", 325.0, 11.78], ["M9", 325.0, 13.78], ["M9", 325.0, 15.78], ["M9", 325.0, 17.78], ["M9", 325.0, 19.78],
  ["M9", 365.0, 5.78], ["M9", 365.0, 7.78], ["M9", 365.0, 9.78], ["M9", 365.0, 11.78], ["M9", 365.0, 13.78], ["M9", 365.0, 15.78], ["M9", 365.0, 17.78], ["M9", 365.0, 19.78],
  ["M9", 405.0, 5.78], ["M9", 405.0, 7.78], ["M9", 405.0, 9.78], ["M9", 405.0, 11.78], ["M9", 405.0, 13.78], ["M9", 405.0, 15.78], ["M9", 405.0, 17.78], ["M9", 405.0, 19.78],
  ["M9", 45.0, 43.78], ["M9", 45.0, 45.78], ["M9", 45.0, 47.78], ["M9", 45.0, 49.78], ["M9", 45.0, 51.78], ["M9", 45.0, 53.78], ["M9", 45.0, 55.78], ["M9", 45.0, 57.78], ["M9", 45.0, 59.78],
  ["M9", 85.0, 43.78], ["M9", 85.0, 45.78], ["M9", 85.0, 47.78], ["M9", 85.0, 49.78], ["M9", 85.0, 51.78], ["M9", 85.0, 53.78], ["M9", 85.0, 55.78], ["M9", 85.0, 57.78], ["M9", 85.0, 59.78],
  ["M9", 125.0, 43.78], ["M9", 125.0, 45.78], ["M9", 125.0, 47.78], ["M9", 125.0, 49.78], ["M9", 125.0, 51.78], ["M9", 125.0, 53.78], ["M9", 125.0, 55.78], ["M9", 125.0, 57.78], ["M9", 125.0, 59.78],
  ["M9", 165.0, 43.78], ["M9", 165.0, 45.78], ["M9", 165.0, 47.78], ["M9", 165.0, 49.78], ["M9", 165.0, 51.78], ["M9", 165.0, 53.78], ["M9", 165.0, 55.78], ["M9", 165.0, 57.78], ["M9", 165.0, 59.78],
  ["M9", 205.0, 43.78], ["M9", 205.0, 45.78], ["M9", 205.0, 47.78], ["M9", 205.0, 49.78], ["M9", 205.0, 51.78], ["M9", 205.0, 53.78], ["M9", 205.0, 55.78], ["M9", 205.0, 57.78], ["M9", 205.0, 59.78],
  ["M9", 245.0, 43.78], ["M9", 245.0, 45.78], ["M9", 245.0, 47.78], ["M9", 245.0, 49.78], ["M9", 245.0, 51.78], ["M9", 245.0, 53.78], ["M9", 245.0, 55.78], ["M9", 245.0, 57.78], ["M9", 245.0, 59.78],
  ["M9", 285.0, 43.78], ["M9", 285.0, 45.78], ["M9", 285.0, 47.78], ["M9", 285.0, 49.78], ["M9", 285.0, 51.78], ["M9", 285.0, 53.78], ["M9", 285.0, 55.78], ["M9", 285.0, 57.78], ["M9", 285.0, 59.78],
  ["M9", 325.0, 43.78], ["M9", 325.0, 45.78], ["M9", 325.0, 47.78], ["M9", 325.0, 49.78], ["M9", 325.0, 51.78], ["M9", 325.0, 53.78], ["M9", 325.0, 55.78], ["M9", 325.0, 57.78], ["M9", 325.0, 59.78],
  ["M9", 365.0, 43.78], ["M9", 365.0, 45.78], ["M9", 365.0, 47.78], ["M9", 365.0, 49.78], ["M9", 365.0, 51.78], ["M9", 365.0, 53.78], ["M9", 365.0, 55.78], ["M9", 365.0, 57.78], ["M9", 365.0, 59.78],
  ["M9", 405.0, 43.78], ["M9", 405.0, 45.78], ["M9", 405.0, 47.78], ["M9", 405.0, 49.78], ["M9", 405.0, 51.78], ["M9", 405.0, 53.78], ["M9", 405.0, 55.78], ["M9", 405.0, 57.78], ["M9", 405.0, 59.78],
  ["M9", 45.0, 83.78], ["M9", 45.0, 85.78], ["M9", 45.0, 87.78], ["M9", 45.0, 89.78], ["M9", 45.0, 91.78], ["M9", 45.0, 93.78], ["M9", 45.0, 95.78], ["M9", 45.0, 97.78], ["M9", 45.0, 99.78],
  ["M9", 85.0, 83.78], ["M9", 85.0, 85.78], ["M9", 85.0, 87.78], ["M9", 85.0, 89.78], ["M9", 85.0, 91.78], ["M9", 85.0, 93.78], ["M9", 85.0, 95.78], ["M9", 85.0, 97.78], ["M9", 85.0, 99.78],
  ["M9", 125.0, 83.78], ["M9", 125.0, 85.78], ["M9", 125.0, 87.78], ["M9", 125.0, 89.78], ["M9", 125.0, 91.78], ["M9", 125.0, 93.78], ["M9", 125.0, 95.78], ["M9", 125.0, 97.78], ["M9", 125.0, 99.78],
  ["M9", 165.0, 83.78], ["M9", 165.0, 85.78], ["M9", 165.0, 87.78], ["M9", 165.0, 89.78], ["M9", 165.0, 91.78], ["M9", 165.0, 93.78], ["M9", 165.0, 95.78], ["M9", 165.0, 97.78], ["M9", 165.0, 99.78],
  ["M9", 205.0, 83.78], ["M9", 205.0, 85.78], ["M9", 205.0, 87.78], ["M9", 205.0, 89.78], ["M9", 205.0, 91.78], ["M9", 205.0, 93.78], ["M9", 205.0, 95.78], ["M9", 205.0, 97.78], ["M9", 205.0, 99.78],
  ["M9", 245.0, 83.78], ["M9", 245.0, 85.78], ["M9", 245.0, 87.78], ["M9", 245.0, 89.78], ["M9", 245.0, 91.78], ["M9", 245.0, 93.78], ["M9", 245.0, 95.78], ["M9", 245.0, 97.78], ["M9", 245.0, 99.78],
  ["M9", 285.0, 83.78], ["M9", 285.0, 85.78], ["M9", 285.0, 87.78], ["M9", 285.0, 89.78], ["M9", 285.0, 91.78], ["M9", 285.0, 93.78], ["M9", 285.0, 95.78], ["M9", 285.0, 97.78], ["M9", 285.0, 99.78],
  ["M9", 325.0, 83.78], ["M9", 325.0, 85.78], ["M9", 325.0, 87.78], ["M9", 325.0, 89.78], ["M9", 325.0, 91.78], ["M9", 325.0, 93.78], ["M9", 325.0, 95.78], ["M9", 325.0, 97.78], ["M9", 325.0, 99.78],
  ["M9", 365.0, 83.78], ["M9", 365.0, 85.78], ["M9", 365.0, 87.78], ["M9", 365.0, 89.78], ["M9", 365.0, 91.78], ["M9", 365.0, 93.78], ["M9", 365.0, 95.78], ["M9", 365.0, 97.78], ["M9", 365.0, 99.78],
  ["M9", 405.0, 83.78], ["M9", 405.0, 85.78], ["M9", 405.0, 87.78], ["M9", 405.0, 89.78], ["M9", 405.0, 91.78], ["M9", 405.0, 93.78], ["M9", 405.0, 95.78], ["M9", 405.0, 97.78], ["M9", 405.0, 99.78],
  ["M9", 45.0, 123.78], ["M9", 45.0, 125.78], ["M9", 45.0, 127.78], ["M9", 45.0, 129.78], ["M9", 45.0, 131.78], ["M9", 45.0, 133.78], ["M9", 45.0, 135.78], ["M9", 45.0, 137.78], ["M9", 45.0, 139.78],
  ["M9", 85.0, 123.78], ["M9", 85.0, 125.78], ["M9", 85.0, 127.78], ["M9", 85.0, 129.78], ["M9", 85.0, 131.78], ["M9", 85.0, 133.78], ["M9", 85.0, 135.78], ["M9", 85.0, 137.78], ["M9", 85.0, 139.78],
  ["M9", 125.0, 123.78], ["M9", 125.0, 125.78], ["M9", 125.0, 127.78], ["M9", 125.0, 129.78], ["M9", 125.0, 131.78], ["M9", 125.0, 133.78], ["M9", 125.0, 135.78], ["M9", 125.0, 137.78], ["M9", 125.0, 139.78],
  ["M9", 165.0, 123.78], ["M9", 165.0, 125.78], ["M9", 165.0, 127.78], ["M9", 165.0, 129.78], ["M9", 165.0, 131.78], ["M9", 165.0, 133.78], ["M9", 165.0, 135.78], ["M9", 165.0, 137.78], ["M9", 165.0, 139.78],
  ["M9", 205.0, 123.78], ["M9", 205.0, 125.78], ["M9", 205.0, 127.78], ["M9", 205.0, 129.78], ["M9", 205.0, 131.78], ["M9", 205.0, 133.78], ["M9", 205.0, 135.78], ["M9", 205.0, 137.78], ["M9", 205.0, 139.78],
  ["M9", 245.0, 123.78], ["M9", 245.0, 125.78], ["M9", 245.0, 127.78], ["M9", 245.0, 129.78], ["M9", 245.0, 131.78], ["M9", 245.0, 133.78], ["M9", 245.0, 135.78], ["M9", 245.0, 137.78], ["M9", 245.0, 139.78],
  ["M9", 285.0, 123.78], ["M9", 285.0, 125.78], ["M9", 285.0, 127.78], ["M9", 285.0, 129.78], ["M9", 285.0, 131.78], ["M9", 285.0, 133.78], ["M9", 285.0, 135.78], ["M9", 285.0, 137.78], ["M9", 285.0, 139.78],
  ["M9", 325.0, 123.78], ["M9", 325.0, 125.78], ["M9", 325.0, 127.78], ["M9", 325.0, 129.78], ["M9", 325.0, 131.78], ["M9", 325.0, 133.78], ["M9", 325.0, 135.78], ["M9", 325.0, 137.78], ["M9", 325.0, 139.78],
  ["M9", 365.0, 123.78], ["M9", 365.0, 125.78], ["M9", 365.0, 127.78], ["M9", 365.0, 129.78], ["M9", 365.0, 131.78], ["M9", 365.0, 133.78], ["M9", 365.0, 135.78], ["M9", 365.0, 137.78], ["M9", 365.0, 139.78],
  ["M9", 405.0, 123.78], ["M9", 405.0, 125.78], ["M9", 405.0, 127.78], ["M9", 405.0, 129.78], ["M9", 405.0, 131.78], ["M9", 405.0, 133.78], ["M9", 405.0, 135.78], ["M9", 405.0, 137.78], ["M9", 405.0, 139.78],
  ["M9", 45.0, 163.78], ["M9", 45.0, 165.78], ["M9", 45.0, 167.78], ["M9", 45.0, 169.78], ["M9", 45.0, 171.78], ["M9", 45.0, 173.78], ["M9", 45.0, 175.78], ["M9", 45.0, 177.78], ["M9", 45.0, 179.78],
  ["M9", 85.0, 163.78], ["M9", 85.0, 165.78], ["M9", 85.0, 167.78], ["M9", 85.0, 169.78], ["M9", 85.0, 171.78], ["M9", 85.0, 173.78], ["M9", 85.0, 175.78], ["M9", 85.0, 177.78], ["M9", 85.0, 179.78],
  ["M9", 125.0, 163.78], ["M9", 125.0, 165.78], ["M9", 125.0, 167.78], ["M9", 125.0, 169.78], ["M9", 125.0, 171.78], ["M9", 125.0, 173.78], ["M9", 125.0, 175.78], ["M9", 125.0, 177.78], ["M9", 125.0, 179.78],
  ["M9", 165.0, 163.78], ["M9", 165.0, 165.78], ["M9", 165.0, 167.78], ["M9", 165.0, 169.78], ["M9", 165.0, 171.78], ["M9", 165.0, 173.78], ["M9", 165.0, 175.78], ["M9", 165.0, 177.78], ["M9", 165.0, 179.78],
  ["M9", 205.0, 163.78], ["M9", 205.0, 165.78], ["M9", 205.0, 167.78], ["M9", 205.0, 169.78], ["M9", 205.0, 171.78], ["M9", 205.0, 173.78], ["M9", 205.0, 175.78], ["M9", 205.0, 177.78], ["M9", 205.0, 179.78],
  ["M9", 245.0, 163.78], ["M9", 245.0, 165.78], ["M9", 245.0, 167.78], ["M9", 245.0, 169.78], ["M9", 245.0, 171.78], ["M9", 245.0, 173.78], ["M9", 245.0, 175.78], ["M9", 245.0, 177.78], ["M9", 245.0, 179.78],
  ["M9", 285.0, 163.78], ["M9", 285.0, 165.78], ["M9", 285.0, 167.78], ["M9", 285.0, 169.78], ["M9", 285.0, 171.78], ["M9", 285.0, 173.78], ["M9", 285.0, 175.78], ["M9", 285.0, 177.78], ["M9", 285.0, 179.78],
  ["M9", 325.0, 163.78], ["M9", 325.0, 165.78], ["M9", 325.0, 167.78], ["M9", 325.0, 169.78], ["M9", 325.0, 171.78], ["M9", 325.0, 173.78], ["M9", 325.0, 175.78], ["M9", 325.0, 177.78], ["M9", 325.0, 179.78],
  ["M9", 365.0, 163.78], ["M9", 365.0, 165.78], ["M9", 365.0, 167.78], ["M9", 365.0, 169.78], ["M9", 365.0, 171.78], ["M9", 365.0, 173.78], ["M9", 365.0, 175.78], ["M9", 365.0, 177.78], ["M9", 365.0, 179.78],
  ["M9", 405.0, 163.78], ["M9", 405.0, 165.78], ["M9", 405.0, 167.78], ["M9", 405.0, 169.78], ["M9", 405.0, 171.78], ["M9", 405.0, 173.78], ["M9", 405.0, 175.78], ["M9", 405.0, 177.78], ["M9", 405.0, 179.78],
  ["M9", 45.0, 203.78], ["M9", 45.0, 205.78],
  ["M9", 85.0, 203.78], ["M9", 85.0, 205.78],
  ["M9", 125.0, 203.78], ["M9", 125.0, 205.78],
  ["M9", 165.0, 203.78], ["M9", 165.0, 205.78],
  ["M9", 205.0, 203.78], ["M9", 205.0, 205.78],
  ["M9", 245.0, 203.78], ["M9", 245.0, 205.78],
  ["M9", 285.0, 203.78], ["M9", 285.0, 205.78],
  ["M9", 325.0, 203.78], ["M9", 325.0, 205.78],
  ["M9", 365.0, 203.78], ["M9", 365.0, 205.78],
  ["M9", 405.0, 203.78], ["M9", 405.0, 205.78],
]
