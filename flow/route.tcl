# ============================================================================
# route.tcl : global and detailed routing, repair between, then fill
# ============================================================================

set repair_stage 1
source flow/common.tcl
read_stage cts

source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_layer
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc constraints/$level.flow.sdc

set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
set reports $build/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Without -allow_congestion an overflow stops the run here
file delete -force $reports/route.congestion.rpt
global_route -congestion_report_file $reports/route.congestion.rpt
estimate_parasitics -global_routing

report_worst_slack -max -digits 1        > $reports/route.global.wns.rpt
report_tns -digits 1                     >> $reports/route.global.wns.rpt
report_worst_slack -min -digits 1        >> $reports/route.global.wns.rpt

# Tree buffers sized to the register mean once more, now that the global
# routes put the clock wires on their layers. On the tree's estimate the
# top's latest branches came 10 to 15 ps later once routed.
if {[info exists balance_tolerance]} {
  source flow/clock_taps.tcl
  set offset_pins {}
  if {[info exists early_inputs]} {
    set offset_pins [lmap iterm [capture_clock_pins $early_inputs] { string cat [[$iterm getInst] getName] /CLK }]
  }
  set balance_edits [open $reports/route.balance.rpt w]
  balance_tree tree_buffer_sizes $balance_tolerance $offset_pins $balance_edits
  close $balance_edits
  detailed_placement
  estimate_parasitics -global_routing
}

# Capture registers of the early inputs set again on the global routes,
# which take them further ahead than the tree's estimate did
if {[info exists capture_window]} {
  source flow/clock_taps.tcl
  set capture_edits [open $reports/route.capture.rpt w]
  aim_capture_clock $capture_edits
  close $capture_edits
  estimate_parasitics -global_routing
}

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
recover_hold_padding $hold_margin $recovery_guard -global_routing
buffer_logic_ports
detailed_placement
check_placement -verbose

# Routes of moved and new cells
global_route -congestion_report_file $reports/route.congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1        >> $reports/route.global.wns.rpt
report_tns -digits 1                     >> $reports/route.global.wns.rpt
report_worst_slack -min -digits 1        >> $reports/route.global.wns.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
  -output_drc $reports/route.drc.rpt -verbose 1

# Hold read some 5 ps worse on extracted wires than on the global routes,
# so the margin is repaired once more on the routed wires
set_extraction_rules_file $platform/rcx_patterns.rules
foreach hook [hook_files routed_repair] { source $hook }
detailed_route -check_only -output_drc $reports/route.drc.rpt

set drc [open $reports/route.drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $drc]]
close $drc
puts "router violations: $markers"

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers of each threshold only. Decaps placed after routing can break spacing to the
# wires above them.
filler_placement $fill_masters
global_connect
check_placement -verbose
check_supplies

save_stage route
