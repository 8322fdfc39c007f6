# ============================================================================
# rfd_decode.func.sdc : decode partition, functional mode
# ============================================================================

source constraints/rfd_grade.sdc

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

source constraints/rfd_common.sdc
source constraints/rfd_decode.ports.sdc
source constraints/rfd_decode.scan.sdc
