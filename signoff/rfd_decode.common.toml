# ============================================================================
# rfd_decode.common.toml : sign-off settings of the partition at every grade
# ============================================================================

design = "designs/rfd_decode.json"
patience = 2

# Build folder, which a trial in another folder sets with -D build=...
[vars]
build = "build"

[files]
synth = "$build/rfd_decode/synth.v"
def   = "$build/rfd_decode/final.def"
gds   = "$build/rfd_decode/final.gds"

# Memories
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

# Reserved segment bits
[[allow]]
what   = "unread_input"
names  = [
  "dsp_data[231]", "dsp_data[232]", "dsp_data[233]", "dsp_data[234]", "dsp_data[235]",
  "dsp_data[236]", "dsp_data[237]", "dsp_data[238]", "dsp_data[239]", "dsp_data[240]",
  "dsp_data[241]", "dsp_data[242]", "dsp_data[243]", "dsp_data[244]", "dsp_data[245]",
  "dsp_data[246]", "dsp_data[247]", "dsp_data[248]", "dsp_data[249]", "dsp_data[250]",
  "dsp_data[251]", "dsp_data[252]", "dsp_data[253]", "dsp_data[254]", "dsp_data[255]",
]
reason = "bits 255 to 231 of a segment are reserved and ignored (Interface Specification, section 2.1 Segment)"
