# ============================================================================
# check_reset_paths.tcl : no timing path from rst_n to an output
# ============================================================================

source flow/common.tcl
# A routed database, or a netlist for the kept bad case
if {[file extension $::env(DATABASE)] eq ".v"} {
  read_verilog $::env(DATABASE)
  link_design rfd_top
} else {
  read_db $::env(DATABASE)
}
read_sdc $::env(SDC)
set scope "$::env(CORNER) $::env(MODE)"

# Every path from the pin to an output, constrained or not
set leaks [find_timing_paths -from [get_ports rst_n] -to [all_outputs] -unconstrained \
  -group_path_count 100 -endpoint_path_count 1]
foreach path $leaks {
  puts "FAIL $scope: rst_n reaches [get_full_name [get_property $path endpoint]]"
}

# The pin must still reach its register, or the search proves nothing
set ends [find_timing_paths -from [get_ports rst_n] -group_path_count 100 -endpoint_path_count 1]
if {![llength $ends]} { puts "FAIL $scope: rst_n reaches no register" }
# Slack needs the extraction, which sign-off and flat timing read, so only
# the endpoints are listed here
foreach path $ends {
  puts "endpoint [get_full_name [get_property $path endpoint]]"
}

if {[llength $leaks] || ![llength $ends]} { exit 1 }
puts "PASS $scope: rst_n reaches no output and [llength $ends] register pins"
