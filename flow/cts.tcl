# ============================================================================
# cts.tcl : clock tree, then setup and hold repair at both corners
# ============================================================================

set repair_stage 1
source flow/common.tcl
read_stage place
read_constraints

set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
set_wire_rc -clock -layer $clock_layer
set reports $build/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers. Their clock pins are taken off the net now
# and hung on the register tree once it stands.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# Hardened partitions are blocks too, but stay on the tree, which balances
# their internal insertion delay against the registers
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  set iterm [$inst findITerm clk]
  lappend sram_clocks $iterm
  $iterm disconnect
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# Built without regard to the data paths, so that no skew is spent on
# purpose and the registers on port paths stay near the mean. Each clock
# gate drives 126 to 240 registers spread over its lane, and a gate kept
# whole needs a subtree of its own that is balanced against the free
# branches by padding. The gates are therefore copied next to their
# register groups, which takes the tree from 11 to 8 levels.
clock_tree_synthesis -max_skew $cts_max_skew -max_slew $cts_max_slew -no_timing \
  -buf_list $cts_buffers -root_buf [lindex $cts_buffers end] -clone_clock_gates

# Buffers of the free-running clock, ahead of every gate, each with the net
# that the SRAM buffer would take: a register leaf's parent net, so that
# the SRAM is clocked with the registers, or another buffer's own output
proc free_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    set stage [net_driver [[$inst findITerm A] getNet]]
    while {$stage ne "" && [string match BUF* [[$stage getMaster] getName]]} {
      set stage [net_driver [[$stage findITerm A] getNet]]
    }
    if {$stage ne ""} continue
    set leaf 0
    foreach iterm [$output getITerms] {
      if {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} { set leaf 1 }
    }
    lappend found [list $inst [expr {$leaf ? [[$inst findITerm A] getNet] : $output}]]
  }
  return $found
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Each SRAM gets a strong buffer of its own at its pin face, fed from the
# nearest free-running buffer on that side. On a leaf net its 25 fF clock
# pin would slow that leaf's registers by some 35 ps, and a wire from the
# far side runs round the macro, which blocks M1 to M4. Where only clock
# gates are near, the SRAM is clocked early, which eases its 50 ps of hold.
set candidates [free_buffers]
set db [ord::get_db]
foreach iterm $sram_clocks {
  set macro [$iterm getInst]
  set box [$macro getBBox]
  set pins_east [expr {[$macro getOrient] eq "MY"}]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach candidate $candidates {
    lassign $candidate driver feed
    lassign [$driver getLocation] dx dy
    if {$pins_east ? $dx < [$box xMax] : $dx > [$box xMin]} continue
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no free-running clock buffer on the pin side of [$macro getName]" }
  lassign $best driver feed

  set name sram_clock_[lsearch $sram_clocks $iterm]
  set buffer [odb::dbInst_create $block [$db findMaster [lindex $cts_buffers end]] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  # Just off the pin face, legalized below
  set face [expr {$pins_east ? [$box xMax] + $dbu : [$box xMin] - 3 * $dbu}]
  $buffer setLocation $face [expr {min($y, [$box yMax] - 2 * $dbu)}]
  $buffer setPlacementStatus PLACED
  puts [format "%s clk on %s, fed from %s, %.1f um from %s" [$macro getName] $name [$feed getName] \
    [expr {$best_distance / double($dbu)}] [$driver getName]]
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Scan chains in clock-leaf order
# ----------------------------------------------------------------------------

# A scan hop runs straight from QN to SI, or through the buffers and
# inverter pairs that placement gave it, so every hop between two leaves of
# the tree sees their skew and the variation on their unshared branches,
# and needs hold buffers. Each chain keeps its flops and its ends, and is
# reordered so that the flops of one leaf follow each other, in the order
# in which the leaves first appear along the placed chain.
proc chain_next {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { return $inst }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      set found [chain_next [[$inst findITerm Y] getNet]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

# Nets reached from a pin through repeaters
proc chain_nets {iterm} {
  set nets [list [$iterm getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach load [[lindex $nets $index] getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $nets
}

proc leaf_changes {members} {
  set changes 0
  set previous ""
  foreach flop $members {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$leaf ne $previous} { incr changes }
    set previous $leaf
  }
  return $changes
}

proc unloaded_buffers {block} {
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [$net getBTerms]] ||
          [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]])} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
      set removed 1
    }
  }
}

set stitched 0
foreach chain $scan_chains {
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  set flop [chain_next $in_net]
  while {$flop ne ""} {
    if {$flop in $members} { error "scan chain $chain loops at [$flop getName]" }
    lappend members $flop
    set flop [chain_next [[$flop findITerm QN] getNet]]
  }
  if {![llength $members]} { error "scan chain $chain has no flops" }
  if {[chain_next [[[lindex $members end] findITerm QN] getNet]] ne "" ||
      [[$block findBTerm "scan_out\[$chain\]"] getNet] ni [chain_nets [[lindex $members end] findITerm QN]]} {
    error "scan chain $chain does not end at scan_out\[$chain\] after [llength $members] flops"
  }
  incr stitched [llength $members]

  set groups [dict create]
  foreach flop $members {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set ordered [concat {*}[dict values $groups]]
  set before [leaf_changes $members]

  # The first flop's feed may run through the scan_in port buffer, which stays
  set previous [[[lindex $members 0] findITerm SI] getNet]
  foreach flop $ordered {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set out_buffer [net_driver $out_net]
  if {$out_buffer eq "" || ![string match BUF* [[$out_buffer getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by a port buffer"
  }
  set out_input [$out_buffer findITerm A]
  $out_input disconnect
  $out_input connect $previous
  puts [format "chain %s: %d flops, leaf changes %d before, %d after" $chain \
    [llength $ordered] $before [leaf_changes $ordered]]
}
set scan_flops [llength [lmap inst [$block getInsts] {
  expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]} }]]
if {$stitched != $scan_flops} { error "chains hold $stitched of $scan_flops scan flops" }
unloaded_buffers $block
detailed_placement

# Register clock arrivals by corner, and those of the SRAMs
proc report_latencies {file} {
  global repair_corners
  set latency [open $file w]
  dict for {corner pins} [::clock_arrival::sinks clk] {
    set times {}
    dict for {pin time} $pins {
      if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} { lappend times $time }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $latency [format "%-6s registers %5d  min %6.1f  mean %6.1f  max %6.1f ps" $corner \
      [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
    dict for {pin time} $pins {
      if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        puts $latency [format "%-6s %s %6.1f ps" $corner [get_full_name $pin] $time]
      }
    }
  }
  close $latency
}

# Hold repair pads a shared net and then takes the padding back where the
# net also feeds a port that misses setup, so a register input beside such
# a port can stay short. Each of those inputs gets buffers of its own, as
# long as its setup keeps 100 ps.
proc pad_register_holds {margin} {
  set padded 0
  for {set round 0} {$round < 4} {incr round} {
    set pins {}
    foreach end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
      set pin [[$end path] pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
      set master [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]
      if {![regexp {^(DFF|SDF)} $master]} continue
      if {[get_property $pin slack_max] < 100} continue
      lappend pins $pin
    }
    if {![llength $pins]} break
    foreach pin $pins {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
        -buffer_name hold_pad_buffer -net_name hold_pad
      incr padded
    }
    estimate_parasitics -placement
  }
  puts "hold pads on register inputs: $padded"
}

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------

# The reference register is picked by its arrival, so the wires are
# estimated ahead of the constraints, as sign-off extracts them ahead
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc constraints/$level.flow.sdc
estimate_parasitics -placement

report_latencies $reports/cts.tree.latency.rpt

# ----------------------------------------------------------------------------
# Capture registers of the tightest inputs at the mean arrival
# ----------------------------------------------------------------------------

# An input budget counts from the mean clock arrival, so a capture register
# clocked ahead of the mean loses that time at SS, and the hold padding that
# the input then needs at FF costs it again. The capture registers of the
# named inputs that come more than port_early ps ahead of the mean at SS are
# taken off their leaf onto a delay buffer of their own.
proc capture_clock_pins {ports} {
  set found {}
  set block [ord::get_db_block]
  foreach port [get_ports $ports] {
    set nets [list [[$block findBTerm [get_full_name $port]] getNet]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
      foreach iterm [[lindex $nets $index] getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
          lappend nets [[$inst findITerm Y] getNet]
        } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "D"} {
          lappend found [$inst findITerm CLK]
        }
      }
    }
  }
  return [lsort -unique $found]
}

if {[info exists aligned_inputs]} {
  set block [ord::get_db_block]
  set arrivals [dict get [::clock_arrival::sinks clk] slow]
  set mean [::clock_arrival::mean $arrivals]
  set early {}
  foreach iterm [capture_clock_pins $aligned_inputs] {
    set name [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/CLK"]
    set time [dict get $arrivals [get_pins $name]]
    if {$time < $mean - $port_early} { dict lappend early [[$iterm getNet] getName] $name }
  }
  set delayed 0
  dict for {net pins} $early {
    set buffer [insert_buffer -buffer_cell $port_clock_buffer -load_pins [get_pins $pins] \
      -buffer_name port_clock_delay -net_name port_clock]
    incr delayed [llength $pins]
  }
  foreach net [$block getNets] {
    if {[string match port_clock* [$net getName]]} { $net setSigType CLOCK }
  }
  detailed_placement
  estimate_parasitics -placement
  puts [format "capture registers ahead of the %.1f ps mean at SS: %d, delayed on %d leaves" \
    $mean $delayed [dict size $early]]
  report_latencies $reports/cts.aligned.latency.rpt
}
write_db $build/cts_tree.odb
report_clock_skew -digits 1 > $reports/cts.pre_repair.skew.rpt
report_worst_slack -max -digits 1 >> $reports/cts.pre_repair.skew.rpt
report_worst_slack -min -digits 1 >> $reports/cts.pre_repair.skew.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
pad_register_holds $hold_margin
buffer_logic_ports
detailed_placement
check_placement -verbose

estimate_parasitics -placement
save_stage cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_worst_slack -max -digits 1        > $reports/cts.wns.rpt
report_tns -digits 1                     >> $reports/cts.wns.rpt
report_worst_slack -min -digits 1        >> $reports/cts.wns.rpt
report_clock_skew -digits 1              > $reports/cts.skew.rpt
report_clock_skew -hold -digits 1        >> $reports/cts.skew.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} \
  -digits 1 > $reports/cts.paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} \
  -digits 1 > $reports/cts.hold.rpt
report_check_types -max_slew -max_capacitance -violators
report_design_area                       > $reports/cts.area.rpt

report_latencies $reports/cts.latency.rpt
