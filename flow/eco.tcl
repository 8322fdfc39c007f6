# ============================================================================
# eco.tcl : reset gates of the port outputs mended on the routed database
# ============================================================================

set repair_stage 1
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
# Reset gate at full drive, fed straight from the rst_n port buffer
# ----------------------------------------------------------------------------

# Repair can also leave a buffer between the rst_n port buffer and an
# output's gate, and the gate at a small drive. The buffer is taken out of
# that input and the gate set to its x4 size.
set reset_net [[$block findBTerm rst_n] getNet]
foreach iterm [$reset_net getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set reset_buffer [$iterm getInst]
    set reset_net [[$reset_buffer findITerm Y] getNet]
    break
  }
}
foreach bterm $outputs {
  set port [$bterm getName]
  set last [[driver_of [$bterm getNet]] getInst]
  if {![string match BUF* [[$last getMaster] getName]]} continue
  set gate [[driver_of [[$last findITerm A] getNet]] getInst]
  if {![regexp {^(AND[23])x[0-9p]+_ASAP7_75t_(R|L|SL)$} [[$gate getMaster] getName] all base flavor]} continue
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    set feed [driver_of $net]
    if {$feed eq "" || $net eq $reset_net} continue
    set between [$feed getInst]
    if {![string match BUF* [[$between getMaster] getName]] || [$between isDoNotTouch]} continue
    if {[[$between findITerm A] getNet] ne $reset_net} continue
    $iterm disconnect
    $iterm connect $reset_net
    lappend touched $net $reset_net
    puts $edits "$port: [$between getName] taken out of [$gate getName]/[[$iterm getMTerm] getName]"
  }
  set strong [$db findMaster ${base}x4_ASAP7_75t_$flavor]
  if {$strong ne "NULL" && [[$gate getMaster] getName] ne [$strong getName]} {
    puts $edits "$port: [$gate getName] [[$gate getMaster] getName] -> [$strong getName]"
    $gate swapMaster $strong
    lappend touched {*}[lmap iterm [$gate getITerms] { expr {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND} ? [continue] : [$iterm getNet]} }]
  }
}

# The rst_n port buffer now drives every reset gate, at the drive that
# the settings give
if {[info exists reset_port_buffer] && [info exists reset_buffer]
    && [[$reset_buffer getMaster] getName] ne $reset_port_buffer} {
  puts $edits "rst_n: [$reset_buffer getName] [[$reset_buffer getMaster] getName] -> $reset_port_buffer"
  set kept [$reset_buffer isDoNotTouch]
  $reset_buffer setDoNotTouch 0
  $reset_buffer swapMaster [$db findMaster $reset_port_buffer]
  $reset_buffer setDoNotTouch $kept
  lappend touched [[$reset_buffer findITerm A] getNet] $reset_net
}

# Buffers left without a load go
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  if {[llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]} continue
  puts $edits "[$inst getName] left without a load, removed"
  set input [[$inst findITerm A] getNet]
  set touched [lsearch -all -inline -not -exact $touched $net]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  lappend touched $input
}
set touched [lsearch -all -inline -not -exact $touched NULL]

# ----------------------------------------------------------------------------
# Hold buffers of the tightest inputs against their setup
# ----------------------------------------------------------------------------

# Port buffer, hold chain and capture register of an input: the register's
# D pin first, then the buffers from the register back to the port
proc input_chain {port} {
  global block
  set net [[$block findBTerm [get_full_name $port]] getNet]
  set chain {}
  while 1 {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} { return {} }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      return [concat [list $load] [lreverse $chain]]
    }
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return {} }
    lappend chain $inst
    set net [[$inst findITerm Y] getNet]
  }
}

proc pin_slacks {d} {
  set pin [get_pins [string map {[ \\[ ] \\]} "[[$d getInst] getName]/D"]]
  list [get_property $pin slack_max] [get_property $pin slack_min]
}

# The MC request inputs keep 299 ps of the cycle, and a buffer chain that
# hold repair built for FF costs about twice its delay at SS. Where such an
# input's capture register misses the setup target at SS and its hold at FF
# keeps more than a BUFx2's delay over the margin, the BUFx2 next to the
# register is taken out, once or twice per input.
# The routed database's own extraction, made in a session of its own
# because an extraction here would drop the router's patches from the
# database that this stage writes. It comes ahead of the constraints, so
# that the reference register of the port budgets is picked on extracted
# wires, as in sign-off.
foreach stage_corner $stage_corners {
  read_spef -corner $stage_corner $build/route.spef
}
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc

# ----------------------------------------------------------------------------
# Partition entry buffers at the extracted arrivals
# ----------------------------------------------------------------------------

# The tree stage gave each partition's clock pin an entry buffer in place
# of the stage that drove it and sized it on placement estimates. On the
# extraction each is sized again, and a new size is placed and its two nets
# routed again with the other edits.
if {[info exists partition_entry]} {
  source flow/clock_taps.tcl
  lappend touched {*}[size_entries $entry_masters $edits]
}

# ----------------------------------------------------------------------------
# Capture registers of the early inputs on the extraction
# ----------------------------------------------------------------------------

# Judged against their window and set once more by threshold. No hold
# repair follows, so a change keeps the hold margin at their D pins.
if {[info exists capture_window]} {
  source flow/clock_taps.tcl
  aim_capture_clock $edits $hold_margin
}

if {[info exists traded_inputs]} {

  set trimmed 0
  for {set round 0} {$round < 2} {incr round} {
    set cut {}
    foreach port [get_ports $traded_inputs] {
      set chain [input_chain $port]
      foreach buffer [lrange $chain 1 end] {
        if {[string match hold* [$buffer getName]] && [string match BUFx2_* [[$buffer getMaster] getName]]} {
          lappend cut [list [lindex $chain 0] $buffer]
          break
        }
      }
    }
    set edits_round 0
    foreach pair $cut {
      lassign $pair d buffer
      # Pin slacks come in picoseconds
      lassign [pin_slacks $d] setup hold
      if {$setup >= $eco_setup_target || $hold < $hold_margin + $eco_buffer_hold} continue
      set feed [[$buffer findITerm A] getNet]
      set out [[$buffer findITerm Y] getNet]
      set next [lindex [lmap iterm [$out getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
      puts $edits [format "%s: %s taken out, setup %.1f ps at SS, hold %.1f ps" \
        [[$d getInst] getName] [$buffer getName] $setup $hold]
      $next disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out
      $next connect $feed
      lappend touched $feed
      incr edits_round
    }
    incr trimmed $edits_round
    if {!$edits_round} break
  }
  puts "eco: $trimmed hold buffers taken out of input paths"

  # A BUFx2 of the L flavour is about 6 ps faster than one of the R flavour
  # at SS and 2 ps faster at FF, so it gives setup back at a third of the
  # hold. Where an input still misses the setup target, one hold buffer a
  # round, nearest the register first, takes the next lower threshold while
  # its hold keeps eco_swap_hold over the margin. Only the implant changes,
  # so the wires stay as they are.
  set lower {R L L SL}
  set swapped 0
  for {set round 0} {$round < $eco_swap_rounds} {incr round} {
    set swaps_round 0
    foreach port [get_ports $traded_inputs] {
      set chain [input_chain $port]
      if {![llength $chain]} continue
      set d [lindex $chain 0]
      lassign [pin_slacks $d] setup hold
      if {$setup >= $eco_setup_target || $hold < $hold_margin + $eco_swap_hold} continue
      foreach buffer [lrange $chain 1 end] {
        set master [[$buffer getMaster] getName]
        if {![string match hold* [$buffer getName]]
            || ![regexp {^(BUFx2_ASAP7_75t_)(R|L)$} $master all base flavor]} continue
        set faster $base[dict get $lower $flavor]
        puts $edits [format "%s: %s %s -> %s, setup %.1f ps at SS, hold %.1f ps" \
          [[$d getInst] getName] [$buffer getName] $master $faster $setup $hold]
        $buffer swapMaster [$db findMaster $faster]
        incr swaps_round
        break
      }
    }
    incr swapped $swaps_round
    if {!$swaps_round} break
  }
  puts "eco: $swapped hold buffers set to a lower threshold"

  # The other way round, an input short of hold at FF whose setup keeps
  # room at SS takes the next higher threshold on one hold buffer a round,
  # nearest the port first
  set higher {SL L L R}
  set slowed 0
  for {set round 0} {$round < $eco_swap_rounds} {incr round} {
    set swaps_round 0
    foreach port [get_ports $traded_inputs] {
      set chain [input_chain $port]
      if {![llength $chain]} continue
      set d [lindex $chain 0]
      lassign [pin_slacks $d] setup hold
      if {$hold >= $eco_hold_target || $setup < $eco_setup_target + $eco_swap_setup} continue
      foreach buffer [lreverse [lrange $chain 1 end]] {
        set master [[$buffer getMaster] getName]
        if {![string match hold* [$buffer getName]]
            || ![regexp {^(BUFx2_ASAP7_75t_)(SL|L)$} $master all base flavor]} continue
        set slower $base[dict get $higher $flavor]
        puts $edits [format "%s: %s %s -> %s, setup %.1f ps at SS, hold %.1f ps" \
          [[$d getInst] getName] [$buffer getName] $master $slower $setup $hold]
        $buffer swapMaster [$db findMaster $slower]
        incr swaps_round
        break
      }
    }
    incr slowed $swaps_round
    if {!$swaps_round} break
  }
  puts "eco: $slowed hold buffers set to a higher threshold"
}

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
