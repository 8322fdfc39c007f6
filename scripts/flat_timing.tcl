# ============================================================================
# flat_timing.tcl : partition boundary slack, flat or budgeted, one corner
# ============================================================================

set corner     $::env(CORNER)
set scope      $::env(SCOPE)
set out_dir    $::env(OUT_DIR)
set lib_dir    $::env(PLATFORM_DIR)/lib/NLDM
set partition  rfd_decode
set instances  {u_decode0 u_decode1 u_decode2 u_decode3}

proc fail {message} {
  puts "FAIL $::scope $::corner: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

if {$scope eq "flat"} {
  set top       rfd_top
  set netlists  [list $::env(PARTITION_NETLIST) $::env(TOP_NETLIST)]
  set sdc       $::env(TOP_SDC)
  set spefs     [list {} $::env(TOP_SPEF)]
  foreach instance $instances {
    lappend spefs $instance $::env(COPY_SPEF)
  }
} elseif {$scope eq "partition"} {
  set top       $partition
  set netlists  [list $::env(PARTITION_NETLIST)]
  set sdc       $::env(PARTITION_SDC)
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

set table [open $out_dir/$scope.tsv w]
puts $table "instance\tport\tdirection\tloads\tsetup_ps\thold_ps\tstate"
foreach owner $owners {
  if {$scope eq "flat"} {
    set pins [get_pins $owner/*]
  } else {
    set pins [get_ports *]
  }
  foreach pin $pins {
    set name [get_name $pin]
    if {$name eq "clk"} continue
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
    puts $table [join [list $owner $name $direction [llength $loads] $setup $hold $state] "\t"]
    lappend results [list $owner $name $setup $hold $state $pin]
  }
}
close $table

# ----------------------------------------------------------------------------
# Worst boundary paths, cross-checked against a path search
# ----------------------------------------------------------------------------

set report $out_dir/$scope.paths.rpt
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
puts "$scope $corner: [llength $results] port pins measured"
