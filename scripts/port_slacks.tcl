# ============================================================================
# port_slacks.tcl : slack of the ready and valid outputs and of rst_n
# ============================================================================

# OpenSTA, as in sign-off, since the layout timer picks another reference
# register for the port budgets (Gwalior-RFD Hand-off, section 2.3)
set level   $::env(LEVEL)
set corner  $::env(CORNER)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
source flow/$level/settings.tcl

foreach flavor {RVT LVT SLVT} {
  foreach {family date} {SEQ 220123 INVBUF 220122 AO 211120 OA 211120 SIMPLE 211120} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${flavor}_${corner}_nldm_${date}.lib*]
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
foreach view $block_libs {
  read_liberty [string map [list _slow.lib [dict get {SS _slow.lib FF _fast.lib} $corner]] $view]
}
read_verilog $::env(NETLIST)
link_design rfd_top
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Worst setup and hold into each ready and valid output
set outputs [get_ports -filter "direction == output" {*_valid *_ready *_ready[*]}]
if {![llength $outputs]} { error "no ready or valid output" }
foreach port [lsort -dictionary [lmap port $outputs { get_full_name $port }]] {
  set slacks {}
  foreach side {max min} {
    set path [lindex [find_timing_paths -to [get_ports $port] -path_delay $side] 0]
    if {$path eq ""} { error "no $side path to $port" }
    lappend slacks [format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]]
  }
  puts "OUTPUT $corner $port setup [lindex $slacks 0] from [lindex $slacks 1] hold [lindex $slacks 2] from [lindex $slacks 3]"
}

# Endpoints of rst_n: their count, and the ten worst on each side
foreach side {max min} {
  set paths [find_timing_paths -from [get_ports rst_n] -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
  set ports [llength [lsearch -all -inline -not [lmap path $paths { get_full_name [get_property $path endpoint] }] */*]]
  puts "RESET $corner $side [llength $paths] endpoints, $ports of them output ports"
  foreach path [lrange $paths 0 9] {
    puts [format "RESET %s %s %s %.1f" $corner $side [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}
