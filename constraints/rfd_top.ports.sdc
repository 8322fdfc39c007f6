# ============================================================================
# rfd_top.ports.sdc : port budgets of the top level
# ============================================================================

set input_driver BUFx2_ASAP7_75t_R
set output_load  5

set_load $output_load [all_outputs]
set_driving_cell -lib_cell $input_driver -pin Y [all_inputs]

set outside [at_mean_arrival clk]

# Budget in ps, max and min, for the inputs and outputs of one interface
proc port_budget {budget inputs outputs} {
  global outside
  set_input_delay  {*}$outside -max $budget [get_ports $inputs]
  set_input_delay  {*}$outside -min 0       [get_ports $inputs]
  set_output_delay {*}$outside -max $budget [get_ports $outputs]
  set_output_delay {*}$outside -min 0       [get_ports $outputs]
}

# ----------------------------------------------------------------------------
# Fabric, north edge
# ----------------------------------------------------------------------------

port_budget 420 {fab_req_ready fab_rsp_valid fab_rsp_data[*] fab_rsp_tag[*]} \
                {fab_req_valid fab_req_addr[*] fab_req_tag[*] fab_rsp_ready}

# ----------------------------------------------------------------------------
# Motion compensation, south edge
# ----------------------------------------------------------------------------

port_budget 610 {mc_req_valid mc_req_data[*]} {mc_req_ready[*]}
port_budget 470 {mc_rsp_ready} {mc_rsp_valid mc_rsp_data[*] mc_rsp_tag[*] mc_rsp_last}

# ----------------------------------------------------------------------------
# Configuration, west edge
# ----------------------------------------------------------------------------

port_budget 375 {cfg_in_valid cfg_in_data[*] cfg_out_ready} {cfg_in_ready cfg_out_valid cfg_out_data[*]}

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# rst_n reaches one register beside its pin and no output, so it takes the
# south edge's request budget
set_input_delay {*}$outside -max 610 [get_ports rst_n]
set_input_delay {*}$outside -min 0   [get_ports rst_n]
