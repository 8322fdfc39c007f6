# ============================================================================
# rfd_decode.scan.sdc : scan port budgets of the decode partition
# ============================================================================

# Scan inputs and outputs hop from one partition chain to the next through
# the top, so they get the same share as the data ports, and shift mode
# gives the inputs more (constraints/rfd_decode.shift.sdc).
set scan_share    $top_share

set_input_delay  {*}$outside -max $scan_share       [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min $service_earliest [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_share [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0           [get_ports {scan_out[*]}]
