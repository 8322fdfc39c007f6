# ============================================================================
# flat_bad_shift.sdc : top shift mode with an impossible scan budget
# ============================================================================

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

source constraints/rfd_common.sdc
source constraints/rfd_top.ports.sdc

# The tester takes 9900 ps of the shift period, which leaves the wire to
# the partitions' first scan flops less than nothing
set scan_share 9900

set_input_delay  {*}$outside -max $scan_share [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0           [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_share [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0           [get_ports {scan_out[*]}]
