# ============================================================================
# rfd_decode.shift.sdc : decode partition, scan shift mode
# ============================================================================

source constraints/rfd_grade.sdc

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

source constraints/rfd_common.sdc
source constraints/rfd_decode.ports.sdc
source constraints/rfd_decode.scan.sdc

# A scan input comes from the tester's pin across the die, and a scan
# output goes to it, under the top's 300 ps scan budget with up to 380 ps of
# wire and 25 ps of derates, so in shift mode each gets 720 ps, for which
# the 10 ns period leaves room.
set_input_delay  {*}$outside -max 720 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 720 [get_ports {scan_out[*]}]
