# ============================================================================
# cts.tcl : clock tree, then setup and hold repair at both corners
# ============================================================================

set repair_stage 1
source flow/common.tcl
source flow/clock_taps.tcl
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

# Clock gates take the threshold of the tree's buffers before the tree is
# built, so that their copies do too and a gated leaf comes with a free one
if {[info exists clock_gate_flavor]} {
  set db [ord::get_db]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^(ICG.*_ASAP7_75t_)R$} [[$inst getMaster] getName] all base]} continue
    set faster [$db findMaster $base$clock_gate_flavor]
    if {$faster eq "NULL"} { error "no $base$clock_gate_flavor for [$inst getName]" }
    $inst swapMaster $faster
    incr swapped
  }
  puts "clock gates set to $clock_gate_flavor: $swapped"
}

# Built without regard to the data paths, so that no skew is spent on
# purpose and the registers on port paths stay near the mean. Each clock
# gate drives 126 to 240 registers spread over its lane, and a gate kept
# whole needs a subtree of its own that is balanced against the free
# branches by padding. The gates are therefore copied next to their
# register groups, which takes the tree from 11 to 8 levels.
clock_tree_synthesis -max_skew $cts_max_skew -max_slew $cts_max_slew -no_timing \
  -buf_list $cts_buffers -root_buf [lindex $cts_buffers end] -clone_clock_gates

# Each SRAM gets a strong buffer of its own at its pin face, first fed from
# the nearest free-running buffer on that side and then tapped by arrival
# below. On a leaf net its 25 fF clock pin would slow that leaf's registers
# by some 35 ps, and a wire from the far side runs round the macro, which
# blocks M1 to M4.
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

# Leaf nets in depth-first order of the tree from the clock pin, so that
# consecutive leaves of a chain share every stage but their last wherever
# the tree allows. Branches are taken in the order of their drivers'
# places, west to east and south to north.
proc tree_ranks {} {
  set block [ord::get_db_block]
  set ranks [dict create]
  set stack [list [[$block findBTerm clk] getNet]]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $ranks [$net getName]]} continue
    dict set ranks [$net getName] [dict size $ranks]
    set children {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINV|ICG|HB)} [[$inst getMaster] getName]]} continue
      if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        lassign [$inst getLocation] x y
        lappend children [list $x $y [$output getNet]]
      }
    }
    # Pushed in reverse, so that the first child is walked first
    foreach child [lreverse [lsort -real -index 0 [lsort -real -index 1 $children]]] {
      lappend stack [lindex $child 2]
    }
  }
  return $ranks
}

proc by_tree_rank {ranks a b} {
  set rank_a [expr {[dict exists $ranks $a] ? [dict get $ranks $a] : 1e9}]
  set rank_b [expr {[dict exists $ranks $b] ? [dict get $ranks $b] : 1e9}]
  expr {$rank_a < $rank_b ? -1 : ($rank_a > $rank_b ? 1 : [string compare $a $b])}
}

set tree_rank [tree_ranks]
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
  set leaves [lsort -command [list by_tree_rank $tree_rank] [dict keys $groups]]
  set ordered [concat {*}[lmap leaf $leaves { dict get $groups $leaf }]]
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
  if {$out_buffer eq "" || ![regexp {^(BUF|HB)} [[$out_buffer getMaster] getName]]} {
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
# SRAM and partition clock taps by arrival
# ----------------------------------------------------------------------------

# Each SRAM's buffer is fed from the free-running net, among the nearest
# on its pin side, that brings its clock pin nearest the register mean less
# its planned offset at SS. Where the clock routes above the macros
# (sram_taps_over), a tap on the far side serves as well.
if {[info exists sram_clock_offsets]} {
  set mean [::clock_arrival::mean [dict get [::clock_arrival::sinks clk] slow]]
  set taps [clock_taps]
  set moved 0
  foreach iterm $sram_clocks {
    set macro [$iterm getInst]
    set offset 0
    foreach {pattern value} $sram_clock_offsets {
      if {[string match $pattern [$macro getName]]} { set offset $value; break }
    }
    set side [expr {[info exists sram_taps_over] ? "any" : [$macro getOrient] eq "MY"}]
    incr moved [tap_by_arrival [net_driver [$iterm getNet]] $iterm [expr {$mean - $offset}] $side $taps]
  }
  unloaded_buffers $block
  detailed_placement
  estimate_parasitics -placement
  puts "SRAM clock taps moved: $moved"
}

# Each partition's clock pin gets a buffer of its own just off its pin
# face, which the ECO stage sets on the extracted arrivals.
if {[info exists partition_entry]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    set name [$inst getName]_clock
    set buffer [odb::dbInst_create $block [$db findMaster $partition_entry] ${name}_buffer]
    set entry [odb::dbNet_create $block $name]
    $entry setSigType CLOCK
    # The entry buffer takes the place of the stage that drove the pin, fed
    # from that stage's own input, so that the pin keeps the arrival that
    # the builder balanced the top's registers to
    set driver [net_driver $net]
    set above [expr {$driver eq "" ? "" : [clock_input $driver]}]
    if {$above ne "" && [net_driver [$above getNet]] ne ""} { set net [$above getNet] }
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $entry
    $iterm connect $entry
    lassign [$iterm getAvgXY] found x y
    set box [$inst getBBox]
    set pins_east [expr {[$inst getOrient] eq "R0"}]
    $buffer setLocation [expr {$pins_east ? [$box xMax] + $dbu : [$box xMin] - 3 * $dbu}] $y
    $buffer setPlacementStatus PLACED
  }
  unloaded_buffers $block
  detailed_placement
  estimate_parasitics -placement

  # Sized here on placement estimates, so that repair sees the partitions
  # about where the ECO stage will set them
  set entry_edits [open $reports/cts.entry.rpt w]
  size_entries $entry_masters $entry_edits
  close $entry_edits
  detailed_placement
  estimate_parasitics -placement
  report_latencies $reports/cts.entry.latency.rpt
}
report_latencies $reports/cts.taps.latency.rpt

# ----------------------------------------------------------------------------
# Capture registers of the input ports ahead of the mean
# ----------------------------------------------------------------------------

# An input's -min delay counts from the reference register read early, and
# its capture register is read late, with no credit for the stages they
# share. Its hold needs some 45 ps at FF and 75 ps at SS of delay, which
# the port must otherwise get from hold cells. The capture registers of the
# named inputs are therefore clocked capture_offset ps ahead of the
# register mean at SS, which their setup can spare and which stays within
# the 5% of the period that sign-off allows a port register off the mean.
# Where a buffer leaf clocks other registers too, the capture registers
# get a copy of the leaf buffer of their own. Then the highest tree cell
# whose registers are all capture registers (a leaf buffer, or the
# response register's clock gate) is fed from the free-running tap that
# brings their mean nearest the target, as the SRAMs are.
if {[info exists early_inputs]} {
  set capture [capture_clock_pins $early_inputs]
  set leaves [dict create]
  foreach iterm $capture {
    dict lappend leaves [[$iterm getNet] getName] $iterm
  }
  set moved 0
  set kept 0
  set changes {}
  dict for {leaf pins} $leaves {
    set net [$block findNet $leaf]
    set driver [net_driver $net]
    set input [expr {$driver eq "" ? "" : [clock_input $driver]}]
    if {$input eq ""} continue
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && $iterm ni $pins} { incr others }
    }
    # A leaf that clocks other registers too is split: its capture
    # registers get a copy of the leaf buffer of their own, which the taps
    # below then feed. Hung on the leaf's input net without one, the MC
    # request capture registers' clock pins slewed 84 ps at TT.
    if {$others && [regexp {^(BUF|CKBUF)} [[$driver getMaster] getName]]} {
      set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_capture]
      set copy_net [odb::dbNet_create $block ${leaf}_capture]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect [$input getNet]
      [$copy findITerm Y] connect $copy_net
      set x 0
      set y 0
      foreach iterm $pins {
        lappend changes [list $iterm [$iterm getNet] [list $iterm]]
        $iterm disconnect
        $iterm connect $copy_net
        lassign [[$iterm getInst] getLocation] px py
        incr x $px
        incr y $py
      }
      $copy setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
      $copy setPlacementStatus PLACED
      incr moved [llength $pins]
    }
  }
  detailed_placement
  estimate_parasitics -placement

  tree_index
  set capture_set [dict create]
  foreach iterm $capture { dict set capture_set $iterm 1 }
  set only_capture {apply {{capture_set cell} {
    if {![info exists ::tree_below($cell)] || $::tree_macros($cell)} { return 0 }
    foreach iterm $::tree_below($cell) {
      if {![dict exists $capture_set $iterm]} { return 0 }
    }
    return 1
  }}}
  set groups [dict create]
  foreach iterm $capture {
    set cell [net_driver [$iterm getNet]]
    if {$cell eq "" || ![{*}$only_capture $capture_set $cell]} { incr kept; continue }
    while 1 {
      set parent [net_driver [[clock_input $cell] getNet]]
      if {$parent eq "" || [clock_input $parent] eq "" || ![{*}$only_capture $capture_set $parent]} break
      set cell $parent
    }
    dict set groups $cell 1
  }
  # No register may come further ahead than port_ahead_limit at its corner,
  # so the taps are tried in order of cost until one keeps every register
  # of the group within it
  proc ahead_within {pins} {
    global port_ahead_limit
    set arrivals [::clock_arrival::sinks clk]
    dict for {corner limit} $port_ahead_limit {
      set times [dict get $arrivals $corner]
      set mean [::clock_arrival::mean $times]
      foreach pin $pins {
        if {[dict get $times [pin_of $pin]] < $mean - $limit} { return 0 }
      }
    }
    return 1
  }
  set taps [clock_taps]
  set mean [::clock_arrival::mean [dict get [::clock_arrival::sinks clk] slow]]
  set tapped 0
  foreach cell [dict keys $groups] {
    set input [clock_input $cell]
    set feed [$input getNet]
    set pins $::tree_below($cell)
    set found ""
    foreach choice [lrange [tap_choices $cell $pins [expr {$mean - $capture_offset}] any $taps] 0 9] {
      lassign $choice cost net arrival distance own
      $input disconnect
      $input connect $net
      estimate_parasitics -placement
      if {[ahead_within $pins]} {
        set found $net
        break
      }
    }
    if {$found eq ""} {
      $input disconnect
      $input connect $feed
      estimate_parasitics -placement
      puts "[$cell getName]: no tap keeps its registers within the limits, left on [$feed getName]"
      continue
    }
    puts [format "%s: target %.1f ps, tap %s at %.1f ps with %.1f ps of its own, %.1f um" \
      [$cell getName] [expr {$mean - $capture_offset}] [$found getName] $arrival $own $distance]
    incr tapped [llength $pins]
  }
  detailed_placement
  estimate_parasitics -placement

  # A capture register that moved to a leaf of its own and came further
  # ahead than port_ahead_limit at its corner moves back
  set arrivals [::clock_arrival::sinks clk]
  set means [dict map {corner times} $arrivals { ::clock_arrival::mean $times }]
  set undone 0
  foreach change $changes {
    lassign $change iterm net pins
    set early 0
    foreach pin $pins {
      set name [string map {[ \\[ ] \\]} "[[$pin getInst] getName]/CLK"]
      dict for {corner times} $arrivals {
        if {[dict get $times [get_pins $name]] < [dict get $means $corner] - [dict get $port_ahead_limit $corner]} { set early 1 }
      }
    }
    if {!$early} continue
    $iterm disconnect
    $iterm connect $net
    incr undone [llength $pins]
  }
  # A buffer whose only load was a tapped cell is left without one
  unloaded_buffers $block
  estimate_parasitics -placement
  puts "capture registers taken back for the port skew limit: $undone"
  set arrivals [::clock_arrival::sinks clk]
  foreach corner [dict keys $arrivals] {
    set times [dict get $arrivals $corner]
    set mean [::clock_arrival::mean $times]
    set offsets {}
    foreach iterm $capture {
      set name [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/CLK"]
      lappend offsets [expr {[dict get $times [get_pins $name]] - $mean}]
    }
    puts [format "capture registers at %s: %d, from %.1f to %.1f ps off the %.1f ps mean" $corner \
      [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $mean]
  }
  puts "capture registers ahead: $tapped on [dict size $groups] tapped cells, $moved on leaves of their own, $kept left"
  report_latencies $reports/cts.capture.latency.rpt
}

# ----------------------------------------------------------------------------
# Tree buffers sized to the register mean
# ----------------------------------------------------------------------------

# The builder balances gated branches against free ones coarsely, and the
# top's gated branches came 9 ps later than its free ones on average. The
# taps above load their nets with long wires, which slowed the nets' other
# branches by up to 7 ps, so this comes after them.
if {[info exists balance_tolerance]} {
  set offset_pins {}
  if {[info exists early_inputs]} {
    set offset_pins [lmap iterm [capture_clock_pins $early_inputs] { string cat [[$iterm getInst] getName] /CLK }]
  }
  set balance_edits [open $reports/cts.balance.rpt w]
  balance_tree tree_buffer_sizes $balance_tolerance $offset_pins $balance_edits
  close $balance_edits
  detailed_placement
  estimate_parasitics -placement
  report_latencies $reports/cts.balance.latency.rpt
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
repair_hold $hold_margin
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
