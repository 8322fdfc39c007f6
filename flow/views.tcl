# ============================================================================
# views.tcl : abstract and timing view of the placed partition, one corner
# ============================================================================

source flow/common.tcl
read_stage place

# The functional constraints without port drivers, which the model would
# otherwise count into every arc
set rfd_view_mode 1
read_sdc constraints/$level.func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

file mkdir $build/views
write_timing_model -library_name ${level}_$corner -cell_name $level $build/views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
