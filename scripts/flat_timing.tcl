# ============================================================================
# flat_timing.tcl : partition boundary slack, flat or budgeted, one corner
# ============================================================================

set corner     $::env(CORNER)
set scope      $::env(SCOPE)
set mode       $::env(MODE)
set out_dir    $::env(OUT_DIR)
set lib_dir    $::env(PLATFORM_DIR)/lib/NLDM
set partition  rfd_decode
set instances  {u_decode0 u_decode1 u_decode2 u_decode3}

proc fail {message} {
  puts "FAIL $::scope $::mode $::corner: $message"
  exit 1
}

if {$mode ni {func shift}} { fail "unknown mode" }
set session $scope.$mode

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set sdc $::env(SDC)
if {$scope eq "flat"} {
  set top       rfd_top
  set netlists  [list $::env(PARTITION_NETLIST) $::env(TOP_NETLIST)]
  set spefs     [list {} $::env(TOP_SPEF)]
  foreach instance $instances {
    lappend spefs $instance $::env(COPY_SPEF)
  }
} elseif {$scope eq "partition"} {
  set top       $partition
  set netlists  [list $::env(PARTITION_NETLIST)]
  set spefs     [list {} $::env(PARTITION_SPEF)]
} else {
  fail "unknown scope"
}

foreach file [concat $netlists [list $sdc] [lmap {path file} $spefs { set file }]] {
  if {![file readable $file] || [file size $file] == 0} { fail "missing input $file" }
}

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------

set tag [dict get {slow SS fast FF} $corner]
foreach flavor {RVT LVT SLVT} {
  foreach {family date} {SEQ 220123 INVBUF 220122 AO 211120 OA 211120 SIMPLE 211120} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${flavor}_${tag}_nldm_${date}.lib*]
  }
}

# The macros have a typical view only. The SDC derates them by 10%.
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib

# ----------------------------------------------------------------------------
# Netlists and links
# ----------------------------------------------------------------------------

foreach netlist $netlists {
  read_verilog $netlist
}
if {[catch { link_design $top } message]} { fail "$top does not link: $message" }

if {$scope eq "flat"} {
  foreach instance $instances {
    set cell [get_cells -quiet $instance]
    if {![llength $cell]} { fail "$instance is missing from the top netlist" }
    if {[get_property $cell ref_name] ne $partition || ![get_property $cell is_hierarchical]} {
      fail "$instance is not linked to the $partition netlist"
    }
  }
}

# Filler and tap cells have no Liberty and no pins. Any other cell without
# a view would be a hole in the timing graph.
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [llength [get_property $cell liberty_cell]]} continue
  if {[llength [get_pins -quiet -of_objects $cell]]} { lappend unlinked [get_full_name $cell] }
}
if {[llength $unlinked]} {
  fail "[llength $unlinked] cells have no timing view, first [lrange $unlinked 0 4]"
}

# Loads of a net, down through the input pins of other instances. Top
# output ports count as loads, since they end paths.
proc net_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} continue
    if {[get_property $pin is_hierarchical]} {
      set inner [get_nets -quiet [get_full_name $pin]]
      if {[llength $inner]} { lappend loads {*}[net_loads $inner] }
    } else {
      lappend loads $pin
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} { lappend loads [sta::get_port_pin_error port $port] }
  }
  return $loads
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

proc read_parasitics {} {
  foreach {path file} $::spefs {
    if {$path eq ""} {
      read_spef $file
    } else {
      read_spef -path $path $file
    }
  }
}
read_parasitics

# A driver without loads (a reserved input bit, a spare macro output, an
# open carry output) has no wire and needs no parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers.\n(.*)} \
        $annotation -> count unannotated partial_count partial]} {
  fail "no annotation report"
}
set missing {}
foreach name [concat $unannotated $partial] {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { set pin [sta::get_port_pin_error port [get_ports $name]] }
  set net [$pin net]
  if {$net ne "NULL" && [llength [net_loads $net]]} { lappend missing $name }
}
if {[llength $missing]} {
  fail "[llength $missing] loaded nets lack parasitics, first [lrange $missing 0 4]"
}
puts "annotation: every loaded driver annotated, $count unloaded ones skipped"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Port budgets follow the built tree, as in the flow
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Once the timer knows SE of an ASAP7 clock gate is high, it drops the
# gate's unconditional CLK to GCLK arc for the conditional one, which
# passes falling edges only, and every register behind the gate loses its
# clock. In shift mode SE only holds the gates open, so it is left unknown
# at the gates and stays high everywhere else.
if {$mode eq "shift"} {
  suppress_msg 1521
  set gates [get_pins -quiet -filter "lib_pin_name == SE" \
               -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]]
  set held [lmap pin $gates { expr {[sta::pin_sim_logic_value $pin] eq "1" ? $pin : [continue]} }]
  if {[llength $held]} { set_logic_dc $held }
  puts "clock gates: SE left unknown at [llength $held] of [llength $gates]"
}

# A set_load given after the SPEF is timed wrongly until the SPEF is read
# again. Every file is read again, in the same order, because the top's
# file read alone was seen to replace the partition's part of each output
# net.
read_parasitics

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Slack at each partition port
# ----------------------------------------------------------------------------

# Shift mode is timed for the scan chains, so only their pins are measured
set measured [expr {$mode eq "shift" ? {^scan_(in|out)\[} : {}}]

# Worst finite slack over some pins, or an empty string
proc worst_slack {pins side} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {$slack in {INF -INF}} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# The partition's port pins: hierarchical pins of each copy, or its ports
if {$scope eq "flat"} {
  set owners $instances
} else {
  set owners [list $partition]
}

set load_rows {}
set results {}
foreach owner $owners {
  if {$scope eq "flat"} {
    set pins [get_pins $owner/*]
  } else {
    set pins [get_ports *]
  }
  foreach pin $pins {
    set name [get_name $pin]
    if {$name eq "clk" || ![regexp $measured $name]} continue
    set direction [get_property $pin direction]

    # Loads on the far side of the pin, away from its driver
    if {$scope eq "partition"} {
      set pin [sta::get_port_pin_error port $pin]
      set net [expr {$direction eq "input" ? [get_nets -quiet $name] : {}}]
      set loads [expr {$direction eq "input" ? {} : [list $pin]}]
    } elseif {$direction eq "input"} {
      set net [get_nets -quiet [get_full_name $pin]]
      set loads {}
    } else {
      set net [get_nets -quiet -of_objects $pin]
      set loads {}
    }
    if {[llength $net]} { set loads [net_loads $net] }

    set setup [worst_slack $loads max]
    set hold  [worst_slack $loads min]
    if {![llength $loads]} {
      set state unread
    } elseif {$setup eq "" && $hold eq ""} {
      # Untimed, either tied by case analysis or unconstrained
      set values [lsort -unique [lmap load $loads { sta::pin_sim_logic_value $load }]]
      set state [expr {$values in {0 1} ? "constant" : "untimed"}]
    } else {
      set state timed
    }
    foreach load $loads { dict set load_rows $load [llength $results] }
    lappend results [list $owner $name $setup $hold $state $pin $direction $loads]
  }
}

# ----------------------------------------------------------------------------
# Worst boundary paths, cross-checked against a path search
# ----------------------------------------------------------------------------

set report $out_dir/$session.paths.rpt
file delete $report
foreach {side column} {max 2 min 3} {
  set timed [lmap row $results {
    expr {[lindex $row 4] eq "timed" && [lindex $row $column] ne "" ? $row : [continue]}
  }]
  if {![llength $timed]} { fail "no timed path through any partition port" }
  lassign [lindex [lsort -real -index $column $timed] 0] owner name setup hold state pin
  set vertex_slack [lindex [list $setup $hold] [expr {$column - 2}]]
  set anchor [expr {$scope eq "flat" ? [list -through $pin] :
                    ([get_property $pin direction] eq "input" ? [list -from $pin] : [list -to $pin])}]
  set paths [find_timing_paths {*}$anchor -path_delay $side -sort_by_slack]
  if {![llength $paths]} { fail "no $side path found through $owner/$name" }
  set path_slack [get_property [lindex $paths 0] slack]
  if {abs($path_slack - $vertex_slack) > 0.05} {
    fail "$owner/$name: $side slack $vertex_slack ps at its loads, $path_slack ps by path search"
  }
  report_checks {*}$anchor -path_delay $side -fields {fanout capacitance slew} -digits 1 >> $report
  puts [format "worst %s slack %.1f ps through %s/%s" $side $vertex_slack $owner $name]
}

# ----------------------------------------------------------------------------
# Worst path of each port class, with both clock paths
# ----------------------------------------------------------------------------

# Input budgets launch from the register that the SDC chose as its
# reference, and output budgets are captured by it
if {![info exists ::outside] || [lsearch -exact $::outside -reference_pin] < 0} {
  fail "the SDC gave its port budgets no reference register"
}
set reference [lindex $::outside [expr {[lsearch -exact $::outside -reference_pin] + 1}]]

proc clock_times {pin} {
  return [list [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# A pin's slack above is read at its loads, whose required time carries the
# clock pessimism removal of the worst path into each endpoint. Another
# path through the pin can share less of the clock with its capture
# register, so each class is searched again as paths.
proc anchor_of {pins} {
  if {$::scope eq "flat"} { return [list -through $pins] }
  return [expr {[get_property [lindex $pins 0] direction] eq "input" ? [list -from $pins] : [list -to $pins]}]
}

set class_report $out_dir/$session.classes.rpt
set class_table  [open $out_dir/$session.classes.tsv w]
file delete $class_report
puts $class_table [join {class side pin pin_slack path_slack launch_pin launch_early launch_late
                         capture_pin capture_early capture_late} "\t"]
set classes {}
foreach row $results {
  dict lappend classes [regsub {\[\d+\]$} [lindex $row 1] {[*]}] $row
}
dict for {class rows} $classes {
  foreach {side column} {max 2 min 3} {
    set timed [lmap row $rows {
      expr {[lindex $row 4] eq "timed" && [lindex $row $column] ne "" ? $row : [continue]}
    }]
    if {![llength $timed]} continue
    set pin_slack [lindex [lsort -real -index $column $timed] 0 $column]
    set end [lindex [find_timing_paths {*}[anchor_of [lmap row $timed { lindex $row 5 }]] -path_delay $side] 0]
    if {$end eq ""} { fail "no $side path found through any $class pin" }

    # The class pin is the one whose load comes first on the path
    set row {}
    foreach pin [lreverse [[$end path] pins]] {
      if {[dict exists $load_rows $pin]} {
        set row [lindex $results [dict get $load_rows $pin]]
        break
      }
    }
    if {$row ni $timed} { fail "the worst $side path through the $class pins crosses none of them" }
    lassign $row owner name setup hold state pin
    set path_slack [get_property $end slack]

    # The launch clock pin follows the start in the path, unless the path
    # starts at a port, whose budget counts from the reference register
    set path  [$end path]
    set pins  [$path pins]
    set index [lsearch -exact $pins [[$path start_path] pin]]
    set launch [expr {$index + 1 < [llength $pins] ? [lindex $pins $index+1] : $reference}]
    set capture [[$end target_clk_path] pin]
    if {[$end is_output_delay] && $capture ne $reference} {
      fail "$owner/$name: output budget captured at [get_full_name $capture], not at the reference register"
    }

    set label [expr {$scope eq "flat" ? "$owner/$name" : $name}]
    set file [open $class_report a]
    puts $file "Class $class, $side, through $label\n"
    close $file
    report_checks {*}[anchor_of $pin] -path_delay $side -format full_clock_expanded \
      -fields {fanout capacitance slew} -digits 2 >> $class_report
    puts $class_table [join [concat [list $class $side $label $pin_slack $path_slack] \
                               [clock_times $launch] [clock_times $capture]] "\t"]
  }
}
close $class_table

# ----------------------------------------------------------------------------
# Reset into the top
# ----------------------------------------------------------------------------

# rst_n must reach no output, and the registers that it reaches are
# reported
if {$scope eq "flat" && $mode eq "func"} {
  set reset_report $out_dir/reset.rpt
  set reset_table  [open $out_dir/reset.tsv w]
  file delete $reset_report
  puts $reset_table "register\tsetup_ps\thold_ps"
  set leaks [find_timing_paths -from [get_ports rst_n] -to [all_outputs] -unconstrained -group_path_count 1]
  if {[llength $leaks]} { fail "rst_n reaches [llength $leaks] outputs" }
  set ends [find_timing_paths -from [get_ports rst_n] -path_delay max -group_path_count 1000 -endpoint_path_count 1]
  if {![llength $ends]} { fail "rst_n reaches no register" }
  foreach end $ends {
    set pin [get_full_name [get_property $end endpoint]]
    set slacks {}
    foreach side {max min} {
      set path [lindex [find_timing_paths -from [get_ports rst_n] -to [get_pins $pin] -path_delay $side] 0]
      lappend slacks [format %.1f [get_property $path slack]]
      report_checks -from [get_ports rst_n] -to [get_pins $pin] -path_delay $side \
        -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 >> $reset_report
    }
    puts $reset_table [join [concat [list $pin] $slacks] "\t"]
  }
  close $reset_table
  puts "reset: no output reached, [llength $ends] registers reported"
}

# ----------------------------------------------------------------------------
# Untimed pins against the path exceptions
# ----------------------------------------------------------------------------

# An untimed pin is marked false when its loads gain slack once the
# exceptions on the ports at the ends of its paths are removed, which shows
# that the SDC declared those paths false. Removing them changes the
# constraints, so this runs after every other report.
set untimed [lsearch -all -exact -index 4 $results untimed]
set ends {}
foreach index $untimed {
  set loads [lindex $results $index 7]
  foreach start [get_fanin -to $loads -flat -startpoints_only] {
    if {[$start is_top_level_port]} { dict set ends from [get_full_name $start] 1 }
  }
  foreach end [get_fanout -from $loads -flat -endpoints_only] {
    if {[$end is_top_level_port]} { dict set ends to [get_full_name $end] 1 }
  }
}
dict for {side ports} $ends {
  unset_path_exceptions -$side [get_ports [dict keys $ports]]
}
set false_count 0
foreach index $untimed {
  set loads [lindex $results $index 7]
  if {[worst_slack $loads max] ne "" || [worst_slack $loads min] ne ""} {
    lset results $index 4 false
    incr false_count
  }
}
if {[llength $untimed]} {
  puts "false: $false_count of [llength $untimed] untimed pins timed without the exceptions\
        [join [lmap {side ports} $ends { list -$side [lsort -dictionary [dict keys $ports]] }]]"
}

set table [open $out_dir/$session.tsv w]
puts $table "instance\tport\tdirection\tloads\tsetup_ps\thold_ps\tstate"
foreach row $results {
  lassign $row owner name setup hold state pin direction loads
  puts $table [join [list $owner $name $direction [llength $loads] $setup $hold $state] "\t"]
}
close $table

puts "$session $corner: [llength $results] port pins measured"
