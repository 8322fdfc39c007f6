# ============================================================================
# rfd_decode.ports.sdc : port budgets of the decode partition
# ============================================================================

# Every data port of the partition ends or starts at a register on both
# sides, so the top's side gets 60% of the period and the partition 40%.
# An output's budget also carries the derates of the flat path, which a
# budget read from one reference register leaves out: output_ocv more at
# SS for setup, 50 ps at both grades, and a -min of -45 ps, so that the
# partition holds its outputs 45 ps past the mean. An input's -min is the top's earliest arrival at the
# pin less the reference and derate terms and a margin (Gwalior-RFD
# Partition Port Budgets, section 1). The period, the top's share and the
# derates follow the speed grade (constraints/rfd_grade.sdc).
set output_hold     45
set input_earliest  30
set service_earliest 40
set input_driver    BUFx2_ASAP7_75t_R
set output_load     5

set dispatch_inputs [get_ports {dsp_valid dsp_data[*]}]
set return_inputs   [get_ports {ret_credit}]
set dispatch_output [get_ports {dsp_credit}]
set return_outputs  [get_ports {ret_valid ret_data[*]}]

set_load $output_load [all_outputs]

# Views of the placed partition are written without drivers, which would
# otherwise be counted into every arc of the model.
if {![info exists ::rfd_view_mode]} {
  set_driving_cell -lib_cell $input_driver -pin Y [all_inputs]
}

set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Dispatch interface, upper half of the pin edge
# ----------------------------------------------------------------------------

set_input_delay  {*}$outside -max $top_share                      $dispatch_inputs
set_input_delay  {*}$outside -min $input_earliest                 $dispatch_inputs
set_output_delay {*}$outside -max [expr {$top_share + $output_ocv}] $dispatch_output
set_output_delay {*}$outside -min [expr {-$output_hold}]          $dispatch_output

# ----------------------------------------------------------------------------
# Return interface, lower half of the pin edge
# ----------------------------------------------------------------------------

set_input_delay  {*}$outside -max $top_share                      $return_inputs
set_input_delay  {*}$outside -min $input_earliest                 $return_inputs
set_output_delay {*}$outside -max [expr {$top_share + $output_ocv}] $return_outputs
set_output_delay {*}$outside -min [expr {-$output_hold}]          $return_outputs

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# rst_n comes from one top register beside the partition and enters one
# register inside it, like a data port.
set_input_delay  {*}$outside -max $top_share        [get_ports rst_n]
set_input_delay  {*}$outside -min $service_earliest [get_ports rst_n]
