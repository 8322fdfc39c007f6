# ============================================================================
# flat_bad_untimed.sdc : top functional mode, scan ports left unconstrained
# ============================================================================

create_clock -name clk -period 937.4 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

source constraints/rfd_common.sdc
source constraints/rfd_top.ports.sdc

# Neither scan budgets nor false paths, so the partitions' scan pins are
# untimed with no exception that declares them false
