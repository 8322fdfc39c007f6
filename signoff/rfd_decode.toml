# ============================================================================
# rfd_decode.toml : sign-off of the decode partition at 1.0667 GHz
# ============================================================================

include = ["signoff/rfd_decode.limits.toml", "signoff/rfd_decode.common.toml"]

# Modes, with the speed grade that sets the period and the port budgets
[[mode]]
name = "func"
sdc  = ["constraints/rfd_decode.func.sdc"]
vars = { RFD_GRADE = "1067" }

[[mode]]
name = "shift"
sdc  = ["constraints/rfd_decode.shift.sdc"]
vars = { RFD_GRADE = "1067" }

# Port budgets, the partition's own (Gwalior-RFD Partition Port Budgets,
# section 1): the top's spine registers get 60% of the period on every data
# port, outputs also the derates of the flat path, and inputs a minimum
# from the top's earliest arrival
[[timing.port]]
name      = "dsp_*"
input_ns  = [0.030, 0.562]
output_ns = [-0.045, 0.612]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "ret_*"
input_ns  = [0.030, 0.562]
output_ns = [-0.045, 0.612]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "rst_n"
input_ns  = [0.040, 0.562]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.040, 0.562]
output_ns = [0.0, 0.562]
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
