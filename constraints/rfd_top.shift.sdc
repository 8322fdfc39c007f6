# ============================================================================
# rfd_top.shift.sdc : top level, scan shift mode
# ============================================================================

source constraints/rfd_grade.sdc

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

source constraints/rfd_common.sdc
source constraints/rfd_top.ports.sdc
source constraints/rfd_top.scan.sdc
