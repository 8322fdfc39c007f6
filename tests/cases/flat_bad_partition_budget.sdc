# ============================================================================
# flat_bad_partition_budget.sdc : partition constraints with 1.1 output budgets
# ============================================================================

# Kept bad case of the budget comparison: the partition's functional
# constraints with the output budgets of release 1.1, 562 ps and a -min of
# 0, which carry none of the flat path's derates. Flat timing must find
# outputs whose flat slack falls under these budgets.
source constraints/rfd_decode.func.sdc
set_output_delay {*}$outside -max 562 [get_ports {ret_valid ret_data[*] dsp_credit}]
set_output_delay {*}$outside -min 0   [get_ports {ret_valid ret_data[*] dsp_credit}]
