# ============================================================================
# settings.tcl : reset ECO of release 1.1 on the routed top
# ============================================================================

# Every setting of the 1.0 top holds, since the ECO works on its database
source flow/rfd_top/settings.tcl

# ----------------------------------------------------------------------------
# Reset input
# ----------------------------------------------------------------------------

# rst_n reaches one register beside its pin and takes the south edge's
# 610 ps. Setup target at SS of that register (ps), and the hold at FF over
# the hold margin that one buffer of its hold chain may give up when it
# takes a lower threshold.
set reset_setup_target 10
set reset_swap_hold    3
set reset_swap_rounds  6
