# ============================================================================
# rfd_top_eco.ports.sdc : port budgets of the top after the reset ECO
# ============================================================================

source constraints/rfd_top.ports.sdc

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# rst_n reaches one register beside its pin and no output, so it takes the
# south edge's request budget, and the chip needs no reset register beside
# the south pins. This replaces the 200 ps of release 1.0.
set_input_delay {*}$outside -max 610 [get_ports rst_n]
set_input_delay {*}$outside -min 0   [get_ports rst_n]
