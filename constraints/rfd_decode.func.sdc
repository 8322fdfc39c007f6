# ============================================================================
# rfd_decode.func.sdc : decode partition, functional mode
# ============================================================================

create_clock -name clk -period 937.4 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

source constraints/rfd_common.sdc
source constraints/rfd_decode.ports.sdc
source constraints/rfd_decode.scan.sdc
