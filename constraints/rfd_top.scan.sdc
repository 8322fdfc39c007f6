# ============================================================================
# rfd_top.scan.sdc : scan port budgets of the top level
# ============================================================================

# Scan pins 0 to 11 run straight to the partitions' scan pins, which
# already give the outside 562 ps, and the east partitions lie about 330 um
# from the west pins. The tester therefore gets 300 ps at the functional
# period, which leaves the wire about 230 ps and the partition its 375.
set scan_share 300

set_input_delay  {*}$outside -max $scan_share [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0           [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_share [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0           [get_ports {scan_out[*]}]
