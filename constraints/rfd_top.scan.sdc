# ============================================================================
# rfd_top.scan.sdc : scan port budgets of the top level
# ============================================================================

# The tester's scan pins sit at the west end of the partition channel and
# reach the first and last flop of each chain within a few hundred um, so
# they get the partitions' share.
set scan_share 562

set_input_delay  {*}$outside -max $scan_share [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0           [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_share [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0           [get_ports {scan_out[*]}]
