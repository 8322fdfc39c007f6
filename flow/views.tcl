# ============================================================================
# views.tcl : abstract and timing view of the routed partition, one corner
# ============================================================================

source flow/common.tcl
read_stage final

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing

# The functional constraints without port drivers, which the model would
# otherwise count into every arc
set ::clock_tree_built 1
set rfd_view_mode 1
read_sdc constraints/$level.func.sdc

file mkdir $build/views

# The register mean at this corner, with which the top sizes the
# entry buffer at the partition's clock pin
set handle [open $build/views/${level}_$corner.insertion w]
puts $handle [format "mean %.1f" [::clock_arrival::mean [lindex [dict values [::clock_arrival::sinks clk]] 0]]]
close $handle
write_timing_model -library_name ${level}_$corner -cell_name $level $build/views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
