# ============================================================================
# rfd_top.func.sdc : top level, functional mode
# ============================================================================

source constraints/rfd_grade.sdc

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

source constraints/rfd_common.sdc
source constraints/rfd_top.ports.sdc
source constraints/rfd_top.scan.sdc

# Scan data in functional mode
# scan_en is held low here, and each scan input reaches only SI pins of scan
# flops, at this level and through the partitions' scan pins, which take D
# while scan_en is low. Scan data thus reaches no register in this mode, and
# its paths are timed in shift mode. Every functional run of the bench
# drives random scan data and checks the outputs against the model.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to   [get_ports {scan_out[*]}]
