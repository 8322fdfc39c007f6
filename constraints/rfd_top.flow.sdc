# ============================================================================
# rfd_top.flow.sdc : top level, layout constraints of both modes
# ============================================================================

create_clock -name clk -period 937.4 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

source constraints/rfd_common.sdc
source constraints/rfd_top.ports.sdc
source constraints/rfd_top.scan.sdc

# The scan enable is left free here, so that layout times shift paths at the
# functional period and repairs their hold.
set_input_delay {*}$outside -max 300 [get_ports scan_en]
set_input_delay {*}$outside -min 0   [get_ports scan_en]

# Reset to the ready and valid outputs
# Layout only. The layout's timer derates the reference register of a port
# budget early at launch and late at capture, which sign-off does not, and
# so reads the hold of this feedthrough some 50 ps short and pads it, which
# costs the path its setup. Sign-off keeps the hold check of these paths.
set_false_path -hold -from [get_ports rst_n] \
  -to [get_ports {mc_req_ready[*] mc_rsp_valid fab_req_valid fab_rsp_ready cfg_in_ready cfg_out_valid}]
