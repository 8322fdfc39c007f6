# ============================================================================
# grade_paths.tcl : failing endpoints of one stage by class
# ============================================================================

source flow/common.tcl

set stage  $::env(STAGE)
set check  [expr {$corner eq "fast" ? "min" : "max"}]
set mode   [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set limit  [expr {[info exists ::env(PATH_LIMIT)] ? $::env(PATH_LIMIT) : 100000}]
set margin [expr {[info exists ::env(CLASS_MARGIN)] ? $::env(CLASS_MARGIN) : 60.0}]
read_stage $stage

# Placed stages are timed on estimated wires with an ideal clock, routed
# ones on extracted wires with the tree
if {$stage in {place global_place scan_stitch}} {
  read_sdc constraints/$level.$mode.sdc
  source $platform/setRC.tcl
  estimate_parasitics -placement
} elseif {$stage eq "cts"} {
  set ::clock_tree_built 1
  read_sdc constraints/$level.$mode.sdc
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  # A routed stage reads sign-off's parasitics where given, so that both
  # see the same wires
  if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
  } else {
    set_extraction_rules_file $platform/rcx_patterns.rules
    extract_parasitics -for_timing
  }
  set ::clock_tree_built 1
  read_sdc constraints/$level.$mode.sdc
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Names of the classes
# ----------------------------------------------------------------------------

set port_groups {
  fab_       fabric
  mc_req_    {MC request}
  mc_rsp_    {MC data}
  cfg_       configuration
  rst_n      reset
  scan_      scan
  dsp_       dispatch
  ret_       return
}

proc port_group {name} {
  global port_groups
  foreach {prefix group} $port_groups {
    if {[string match $prefix* $name]} { return $group }
  }
  return other
}

proc pin_master {pin} {
  if {[$pin is_top_level_port]} { return "" }
  return [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]
}

proc pin_location {pin} {
  global block dbu
  if {[$pin is_top_level_port]} {
    lassign [[$block findBTerm [get_full_name $pin]] getFirstPinLocation] found x y
  } else {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

proc pin_fanout {pin} {
  if {[$pin is_top_level_port]} {
    set net [[ord::get_db_block] findNet [get_full_name $pin]]
  } else {
    set net [[sta::sta_to_db_pin $pin] getNet]
  }
  if {$net eq "NULL"} { return 0 }
  expr {[$net getITermCount] + [$net getBTermCount] - 1}
}

# Crossings of the partition edge, from the top and from the partition
proc crossing {name} {
  if {[regexp {u_dsp_spine|dispatch_credit|/dsp_} $name]} { return dispatch }
  if {[regexp {u_ret_spine|edge_ret_credit|/ret_} $name]} { return return }
  return ""
}

proc unit_of {name} {
  if {[regexp {^(u_[a-z_]+|g_[a-z_]+\[[0-9]+\]\.u_[a-z_]+)} $name whole unit]} {
    return [regsub {\[[0-9]+\]} $unit {[*]}]
  }
  return [lindex [split $name ./] 0]
}

proc path_class {start end points} {
  set start_name [get_full_name $start]
  set end_name   [get_full_name $end]
  if {[$start is_top_level_port]} {
    set group [port_group $start_name]
    if {$group eq "scan" || $group eq "dispatch" || $group eq "return"} { return "$group crossing in" }
    return "$group in"
  }
  if {[$end is_top_level_port]} {
    set group [port_group $end_name]
    if {$group eq "scan" || $group eq "dispatch" || $group eq "return"} { return "$group crossing out" }
    return "$group out"
  }
  if {[string match fakeram* [pin_master $start]]} { return "SRAM read" }
  if {[string match fakeram* [pin_master $end]]} { return "SRAM write" }
  foreach name [list $start_name $end_name] {
    set side [crossing $name]
    if {$side ne ""} { return "$side crossing" }
  }
  if {[string match ICG* [pin_master $end]]} { return "clock gate enable" }
  if {[regexp {u_lane\.} $start_name] && [regexp {u_lane\.} $end_name]} { return "lane loop" }
  set fanout 0
  foreach point $points {
    set pin [get_property $point pin]
    if {[$pin is_driver]} { set fanout [expr {max($fanout, [pin_fanout $pin])}] }
  }
  if {$fanout >= 32} { return "enable and select fan-out" }
  return "logic in [unit_of $start_name]"
}

# Stages, cell and wire delay, threshold mix and distance of one path
proc path_shape {points} {
  set cell 0.0
  set wire 0.0
  set stages 0
  set flavors [dict create R 0 L 0 SL 0]
  set fanout 0
  set last ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$last ne ""} {
      set delta [expr {$arrival - $last}]
      if {[$pin is_driver] && ![$pin is_top_level_port]} {
        set cell [expr {$cell + $delta}]
        incr stages
        set master [pin_master $pin]
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $master whole flavor]} { dict incr flavors $flavor }
        set fanout [expr {max($fanout, [pin_fanout $pin])}]
      } else {
        set wire [expr {$wire + $delta}]
      }
    }
    set last $arrival
  }
  list $stages $cell $wire $flavors $fanout
}

# ----------------------------------------------------------------------------
# Failing endpoints
# ----------------------------------------------------------------------------

# Every endpoint within the margin is listed with its class, so that
# sign-off's own slacks can be sorted into the same classes
set near [find_timing_paths -path_delay $check -group_path_count $limit -endpoint_path_count 1 \
  -unique_paths_to_endpoint -slack_max $margin -sort_by_slack]
set ends {}
set classes [dict create]
set listing [open $build/reports/grade.$stage.$corner.$mode.ends.txt w]
foreach end $near {
  set points [get_property $end points]
  set start  [get_property [lindex $points 0] pin]
  set finish [get_property $end endpoint]
  set class  [path_class $start $finish $points]
  set slack  [get_property $end slack]
  puts $listing [format "%8.1f\t%s\t%s\t%s" $slack $class [get_full_name $start] [get_full_name $finish]]
  if {$slack >= 0.0} continue
  lappend ends $end
  if {![dict exists $classes $class]} {
    dict set classes $class [dict create count 0 wns 0.0 tns 0.0 worst {}]
  }
  dict with classes $class {
    incr count
    set tns [expr {$tns + $slack}]
    if {$slack < $wns} { set wns $slack }
    if {[llength $worst] < 3} { lappend worst $end }
  }
}
close $listing

set file [open $build/reports/grade.$stage.$corner.$mode.rpt w]
puts $file [format "speed grade %s, stage %s, corner %s, mode %s, %s checks, %d failing endpoints" \
  $::env(RFD_GRADE) $stage $corner $mode [expr {$check eq "max" ? "setup" : "hold"}] [llength $ends]]
puts $file ""
puts $file [format "%-34s %7s %9s %11s" class endpoints "WNS (ps)" "TNS (ps)"]
set order [lsort -command {apply {{a b} {
  upvar classes classes
  expr {[dict get $classes $a wns] < [dict get $classes $b wns] ? -1 : 1}
}}} [dict keys $classes]]
foreach class $order {
  puts $file [format "%-34s %7d %9.1f %11.1f" $class [dict get $classes $class count] \
    [dict get $classes $class wns] [dict get $classes $class tns]]
}

puts $file ""
puts $file "Worst paths of each class: stages, cell and wire delay, thresholds (R/L/SL),"
puts $file "largest fan-out, and the distance from start to end"
foreach class $order {
  puts $file ""
  puts $file "$class"
  foreach end [dict get $classes $class worst] {
    set points [get_property $end points]
    set start  [get_property [lindex $points 0] pin]
    set finish [get_property $end endpoint]
    lassign [path_shape $points] stages cell wire flavors fanout
    lassign [pin_location $start] x0 y0
    lassign [pin_location $finish] x1 y1
    puts $file [format "  %7.1f ps  %s -> %s" [get_property $end slack] [get_full_name $start] [get_full_name $finish]]
    puts $file [format "           %d stages, cell %.1f ps, wire %.1f ps, R/L/SL %d/%d/%d, fan-out %d, %.1f um" \
      $stages $cell $wire [dict get $flavors R] [dict get $flavors L] [dict get $flavors SL] $fanout \
      [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  }
}
close $file

# Whole report of the worst path of each class
set file [open $build/reports/grade.$stage.$corner.$mode.paths.rpt w]
close $file
foreach class $order {
  set end [lindex [dict get $classes $class worst] 0]
  set points [get_property $end points]
  set start  [get_full_name [get_property [lindex $points 0] pin]]
  set finish [get_full_name [get_property $end endpoint]]
  set from [expr {[string first / $start] < 0 ? [get_ports $start] : [get_pins $start]}]
  set to   [expr {[string first / $finish] < 0 ? [get_ports $finish] : [get_pins $finish]}]
  set file [open $build/reports/grade.$stage.$corner.$mode.paths.rpt a]
  puts $file "\n==== $class\n"
  close $file
  report_checks -path_delay $check -from $from -to $to -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 >> $build/reports/grade.$stage.$corner.$mode.paths.rpt
}
puts "grade paths: [llength $ends] failing endpoints in $build/reports/grade.$stage.$corner.$mode.rpt"
