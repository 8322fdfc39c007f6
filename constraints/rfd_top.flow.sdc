# ============================================================================
# rfd_top.flow.sdc : top level, layout constraints of both modes
# ============================================================================

source constraints/rfd_grade.sdc

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

source constraints/rfd_common.sdc
source constraints/rfd_top.ports.sdc
source constraints/rfd_top.scan.sdc

# The scan enable is left free here, so that layout times shift paths at the
# functional period and repairs their hold.
set_input_delay {*}$outside -max 300 [get_ports scan_en]
set_input_delay {*}$outside -min 0   [get_ports scan_en]
