# ============================================================================
# rfd_top.toml : sign-off of the top level at 1.0667 GHz
# ============================================================================

# The supply sources come from the bump plan, a file of their own that make
# bump-sources writes. Bumps of 16 um stand at 40 um pitch per rail, VDD
# rows from y 31.78 um and VSS rows 20 um lower, so that neighbouring pads
# of the two rails stand apart.
include = ["signoff/rfd_top.limits.toml", "signoff/rfd_top.bumps.toml", "signoff/rfd_top.common.toml"]

# Modes, with the speed grade that sets the period
[[mode]]
name = "func"
sdc  = ["constraints/rfd_top.func.sdc"]
vars = { RFD_GRADE = "1067" }

[[mode]]
name = "shift"
sdc  = ["constraints/rfd_top.shift.sdc"]
vars = { RFD_GRADE = "1067" }

# Hardened partition, with its sign-off run at this grade, whose verdict
# and power the top takes
[[macro]]
name   = "rfd_decode"
lef    = "$build/rfd_decode/views/rfd_decode.lef"
gds    = "$build/rfd_decode/final.gds"
lib    = { slow = "$build/rfd_decode/views/rfd_decode_slow.lib", fast = "$build/rfd_decode/views/rfd_decode_fast.lib", typical = "$build/rfd_decode/views/rfd_decode_typical.lib" }
report = "$build/signoff/rfd_decode/report.json"
