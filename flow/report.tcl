# ============================================================================
# report.tcl : extracted timing of the routed partition, one corner
# ============================================================================

source flow/common.tcl
read_stage final
set reports $build/reports

# Extraction comes first, so that the reference register of the port
# budgets is picked on extracted wires, as in sign-off
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc

set prefix $reports/final.$corner
report_worst_slack -max -digits 1        > $prefix.wns.rpt
report_tns -digits 1                     >> $prefix.wns.rpt
report_worst_slack -min -digits 1        >> $prefix.wns.rpt
report_clock_skew -digits 1              >> $prefix.wns.rpt
report_clock_skew -hold -digits 1        >> $prefix.wns.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} \
  -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} \
  -digits 1 > $prefix.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $prefix.limits.rpt

# Clock arrival and slew at the register clock pins
# SRAMs are no sinks of the tree and are left out
set latencies {}
set slews {}
dict for {pin time} [lindex [dict values [::clock_arrival::sinks clk]] 0] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
  lappend latencies $time
  lappend slews [get_property $pin slew_max_rise]
}
set file [open $prefix.clock.rpt w]
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
puts $file [format "registers %d  latency min %.1f  mean %.1f  max %.1f ps  slew max %.1f ps" \
  [llength $latencies] [tcl::mathfunc::min {*}$latencies] $mean [tcl::mathfunc::max {*}$latencies] \
  [tcl::mathfunc::max {*}$slews]]
close $file
