# ============================================================================
# place.tcl : placement with design and timing repair
# ============================================================================

source flow/common.tcl
read_stage scan_stitch
read_constraints

set_routing_layers -signal $min_layer-$max_layer
set reports $build/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

buffer_logic_ports

# The annealer runs ahead of the repairs, so that no net is stretched
# after its last repair.
detailed_placement
improve_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
save_stage place

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_worst_slack -max -digits 1        > $reports/place.wns.rpt
report_tns -digits 1                     >> $reports/place.wns.rpt
report_worst_slack -min -digits 1        >> $reports/place.wns.rpt
report_checks -path_delay max -group_path_count 20 -format end > $reports/place.ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} \
  -digits 1 > $reports/place.paths.rpt
report_check_types -max_slew -max_capacitance -violators
report_design_area                       > $reports/place.area.rpt
check_setup -verbose                     > $reports/place.setup.rpt

# Vt mix over the logic cells
set counts {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} { dict incr counts $flavor }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set report [open $reports/place.vt.rpt w]
dict for {flavor number} $counts {
  puts $report [format "%-3s %7d %5.1f%%" $flavor $number [expr {100.0 * $number / $total}]]
}
close $report

# Congestion of a first global route, for the record only. The report is
# written only when a tile overflows, so an old one must not stay behind.
file delete -force $reports/place.congestion.rpt
global_route -allow_congestion -congestion_report_file $reports/place.congestion.rpt
