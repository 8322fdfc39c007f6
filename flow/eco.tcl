# ============================================================================
# eco.tcl : reset gates of the port outputs merged on the routed database
# ============================================================================

source flow/common.tcl
read_stage route
set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]
set db [ord::get_db]

# ----------------------------------------------------------------------------
# Two AND2 gates in series ahead of an output
# ----------------------------------------------------------------------------

# rst_n reaches each ready and valid output through a gate, with 99 ps for
# the path at the MC request port. Timing repair rewrote one of these gates
# as two AND2 in series, which sign-off reads 7 ps short. Where an output's
# driver is an AND2 fed by another AND2 that feeds nothing else, the two
# become one AND3 of the same threshold.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc and2_of {iterm} {
  if {$iterm eq ""} { return "" }
  set inst [$iterm getInst]
  if {[regexp {^AND2x[0-9]+_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]} { return $inst }
  return ""
}

proc single_load {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  expr {$loads == 1 && ![llength [$net getBTerms]]}
}

set edits [open $reports/eco.edits.rpt w]
set touched {}
set outputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  foreach pattern $eco_outputs {
    if {[string match $pattern [$bterm getName]]} { lappend outputs $bterm }
  }
}
if {![llength $outputs]} { error "no output matches $eco_outputs" }
foreach bterm $outputs {
  set port [$bterm getName]
  set last [[driver_of [$bterm getNet]] getInst]
  # Through the port buffer to the gate ahead of it
  if {[string match BUF* [[$last getMaster] getName]]} {
    set last [and2_of [driver_of [[$last findITerm A] getNet]]]
  } else {
    set last [and2_of [$last findITerm Y]]
  }
  if {$last eq ""} continue

  set first ""
  foreach pin {A B} {
    set net [[$last findITerm $pin] getNet]
    set candidate [and2_of [driver_of $net]]
    if {$candidate ne "" && [single_load $net]} {
      set first $candidate
      set other [[$last findITerm [expr {$pin eq "A" ? "B" : "A"}]] getNet]
      break
    }
  }
  if {$first eq ""} continue

  regexp {_ASAP7_75t_(R|L|SL)$} [[$last getMaster] getName] all flavor
  set inputs [list [[$first findITerm A] getNet] [[$first findITerm B] getNet] $other]
  set output [[$last findITerm Y] getNet]
  set inner [[$first findITerm Y] getNet]
  set location [$last getLocation]
  set name [$last getName]
  puts $edits "$port: [$first getName] and $name -> AND3x4_ASAP7_75t_$flavor"

  odb::dbInst_destroy $first
  odb::dbInst_destroy $last
  odb::dbNet_destroy $inner
  set gate [odb::dbInst_create $block [$db findMaster AND3x4_ASAP7_75t_$flavor] ${name}_merged]
  foreach pin {A B C} net $inputs {
    [$gate findITerm $pin] connect $net
  }
  [$gate findITerm Y] connect $output
  $gate setLocation {*}$location
  $gate setPlacementStatus PLACED
  lappend touched {*}$inputs $output
}
puts "eco: [expr {[llength $touched] / 4}] gate pairs merged"

# ----------------------------------------------------------------------------
# Placement and routing of the edits
# ----------------------------------------------------------------------------

if {[llength $touched]} {
  remove_fillers
  global_connect
  global_route -start_incremental
  detailed_placement
  foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -congestion_report_file $reports/eco.congestion.rpt
  detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
    -output_drc $reports/eco.drc.rpt -verbose 1
  filler_placement $fill_masters
  global_connect
}
check_placement -verbose
check_supplies
close $edits

save_stage eco
