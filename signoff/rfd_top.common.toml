# ============================================================================
# rfd_top.common.toml : sign-off settings of the top level at every grade
# ============================================================================

design = "design.json"
patience = 3

# Build folder, which a trial in another folder sets with -D build=...
[vars]
build = "build"

[files]
synth = "$build/rfd_top/synth.v"
def   = "$build/rfd_top/final.def"
gds   = "$build/rfd_top/final.gds"

# Memories, at both levels
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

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
input_ns  = [0.0, 0.610]       # the south edge's request budget; rst_n meets one register beside its pin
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
