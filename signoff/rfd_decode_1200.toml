# ============================================================================
# rfd_decode_1200.toml : sign-off of the decode partition at 1.2 GHz
# ============================================================================

include = ["signoff/rfd_decode_1200.limits.toml", "signoff/rfd_decode.common.toml"]

# Modes, with the speed grade that sets the period and the port budgets
[[mode]]
name = "func"
sdc  = ["constraints/rfd_decode.func.sdc"]
vars = { RFD_GRADE = "1200" }

[[mode]]
name = "shift"
sdc  = ["constraints/rfd_decode.shift.sdc"]
vars = { RFD_GRADE = "1200" }

# Port budgets, the partition's own at this grade (Gwalior-RFD Partition
# Port Budgets, section 4): the top's side gets 60% of the period, outputs
# also the derates of the flat path, inputs a minimum from the top's
# earliest arrival
[[timing.port]]
name      = "dsp_*"
input_ns  = [0.030, 0.500]
output_ns = [-0.045, 0.550]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "ret_*"
input_ns  = [0.030, 0.500]
output_ns = [-0.045, 0.550]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "rst_n"
input_ns  = [0.040, 0.500]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.040, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# In shift mode a scan port also crosses the die to or from the tester's pin
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.040, 0.720]
output_ns = [0.0, 0.720]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "clk"
driver    = "BUFx2_ASAP7_75t_R"

# The workload runs the bench's clock at this grade's period, which the
# bench takes first from its plusargs
[power]
workload = "test=workload +period_ns=0.8333"
