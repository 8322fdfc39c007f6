# ============================================================================
# clock_taps.tcl : clock tree queries and taps chosen by arrival
# ============================================================================

# The instance that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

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

# Buffers, inverters and delay cells left without a load, removed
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

# Mean of the early and late arrival at SS
proc slow_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text all early late]} { return [expr {($early + $late) / 2}] }
  error "no clock arrival at [get_full_name $pin]"
}

# Mean of the early and late arrival at a corner
proc corner_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text all early late]} { return [expr {($early + $late) / 2}] }
  error "no clock arrival at [get_full_name $pin] at $corner"
}

# The timing pin of a database pin
proc pin_of {iterm} {
  get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Moves a buffer's input to the tap nearest the target at SS: the buffer,
# the clock pins that it serves, the target for their mean (ps), the side
# of the pin face and the taps. A tap's arrival, the buffer's own delay as
# it stands and tap_wire ps a micron of wire to the buffer give the pins'
# arrival, and tap_weight ps a micron weighs distance as well. A side of
# "any" takes taps on both sides, for a clock routed above the macro or a
# buffer or gate that serves registers.
proc tap_choices {buffer iterms target pins_east taps} {
  global tap_wire tap_weight
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set input [clock_input $buffer]
  set own [expr {[mean_arrival $iterms] - [slow_arrival [pin_of $input]]}]
  lassign [$buffer getLocation] bx by
  set box [[[lindex $iterms 0] getInst] getBBox]
  set choices {}
  foreach tap $taps {
    lassign $tap net arrival x y
    if {$pins_east ne "any" && ($pins_east ? $x < [$box xMax] : $x > [$box xMin])} continue
    set distance [expr {(abs($x - $bx) + abs($y - $by)) / double($dbu)}]
    set cost [expr {abs($arrival + $own + $tap_wire * $distance - $target) + $tap_weight * $distance}]
    lappend choices [list $cost $net $arrival $distance $own]
  }
  if {![llength $choices]} { error "no clock tap on the pin side of [[[lindex $iterms 0] getInst] getName]" }
  lsort -real -index 0 $choices
}

proc tap_by_arrival {buffer iterms target pins_east taps} {
  set input [clock_input $buffer]
  set feed [$input getNet]
  lassign [lindex [tap_choices $buffer $iterms $target $pins_east $taps] 0] cost net arrival distance own
  if {$net ne $feed} {
    $input disconnect
    $input connect $net
  }
  puts [format "%s: target %.1f ps, tap %s at %.1f ps with %.1f ps of its own, %.1f um" \
    [[[lindex $iterms 0] getInst] getName] $target [$net getName] $arrival $own $distance]
  return [expr {$net ne $feed}]
}

# Clock pins of the registers that take the named inputs, through buffers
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

# The clock input of a tree buffer or a clock gate
proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} { return [$inst findITerm CLK] }
  if {[regexp {^(BUF|CKBUF)} $master]} { return [$inst findITerm A] }
  return ""
}

# Nets of free-running buffers, with their arrival at SS and their place.
# A net that clocks only macros, such as another tap's own, is left out.
proc clock_taps {} {
  set taps {}
  foreach candidate [free_buffers] {
    lassign $candidate driver feed
    foreach net [list $feed [[$driver findITerm Y] getNet]] {
      set source [net_driver $net]
      if {$source eq "" || ![string match BUF* [[$source getMaster] getName]]} continue
      set tree 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|ICG|DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} { set tree 1 }
      }
      if {!$tree} continue
      lassign [$source getLocation] x y
      lappend taps [list $net [slow_arrival [pin_of [$source findITerm Y]]] $x $y]
    }
  }
  lsort -unique -index 0 $taps
}

# Register mean of the partition at SS, from its views
proc partition_mean {} {
  global block_libs partition_master
  set handle [open [file dirname [lindex $block_libs 0]]/${partition_master}_slow.insertion]
  set mean [lindex [read $handle] 1]
  close $handle
  return $mean
}

# Each partition's entry buffer takes the size and threshold that bring its
# clock pin nearest the arrival that puts the partition's register mean on
# the top's at SS, on the parasitics in hand. Returns the nets of buffers
# whose footprint changed.
proc size_entries {masters edits} {
  global partition_master
  set block [ord::get_db_block]
  set db [ord::get_db]
  set mean [::clock_arrival::mean [dict get [::clock_arrival::sinks clk] slow]]
  set target [expr {$mean - [partition_mean]}]
  set changed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    set iterm [$inst findITerm clk]
    set buffer [net_driver [$iterm getNet]]
    set before [[$buffer getMaster] getName]
    set best ""
    set best_error 1e18
    foreach choice $masters {
      $buffer swapMaster [$db findMaster $choice]
      set arrival [slow_arrival [pin_of $iterm]]
      if {abs($arrival - $target) < $best_error} {
        set best_error [expr {abs($arrival - $target)}]
        set best [list $choice $arrival]
      }
    }
    lassign $best choice arrival
    $buffer swapMaster [$db findMaster $choice]
    if {[[$db findMaster $choice] getWidth] != [[$db findMaster $before] getWidth]} {
      lappend changed [[$buffer findITerm A] getNet] [$iterm getNet]
    }
    puts $edits [format "%s: %s %s -> %s, clock pin at %.1f ps against %.1f ps at SS" [$inst getName] \
      [$buffer getName] $before $choice $arrival $target]
  }
  return $changed
}

# Registers below a net of the tree, through buffers and clock gates. Each
# tree cell below gets its registers in tree_below, its stage in
# tree_depth, and tree_macros marks the cells with a macro or partition
# clock pin below.
proc tree_walk {net depth} {
  set registers {}
  set macros 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} { set macros 1; continue }
    if {[regexp {^(DFF|SDF)} [$master getName]]} { lappend registers $iterm; continue }
    set input [clock_input $inst]
    if {$input eq "" || $input ne $iterm} continue
    set output [$inst findITerm [expr {[string match ICG* [$master getName]] ? "GCLK" : "Y"}]]
    if {[$output getNet] eq "NULL"} continue
    lassign [tree_walk [$output getNet] [expr {$depth + 1}]] below below_macros
    set ::tree_below($inst) $below
    set ::tree_macros($inst) $below_macros
    set ::tree_depth($inst) $depth
    lappend registers {*}$below
    if {$below_macros} { set macros 1 }
  }
  list $registers $macros
}

proc tree_index {} {
  array unset ::tree_below
  array unset ::tree_macros
  array unset ::tree_depth
  tree_walk [[[ord::get_db_block] findBTerm clk] getNet] 1
}

proc mean_arrival {iterms {corner slow}} {
  set sum 0.0
  foreach iterm $iterms {
    set pin [pin_of $iterm]
    set sum [expr {$sum + ($corner eq "slow" ? [slow_arrival $pin] : [corner_arrival $pin $corner])}]
  }
  expr {$sum / [llength $iterms]}
}

# Largest distance of the registers' mean from the targets, over the corners
proc mean_error {iterms targets} {
  set error 0.0
  dict for {corner target} $targets {
    set error [expr {max($error, abs([mean_arrival $iterms $corner] - $target))}]
  }
  return $error
}

# The clock gates leave their registers later than the free branches, and
# the builder's leaves spread about the mean. From the root down, each tree
# buffer takes, from the masters that the proc candidates gives for it, the
# one that brings the mean arrival of its registers nearest the register
# mean at every corner of the session, where it lies more than tolerance ps
# off at any, while the slew at its loads stays within the tree's limit.
# Thresholds scale apart from SS to FF, so a choice is judged by its worse
# corner. Registers in skip (clock pin names) keep a planned offset. They
# are left out of the means, and the buffers above them keep their size,
# as do the buffers above a macro or partition, whose taps are set.
# Returns the nets of buffers whose footprint changed.
proc balance_tree {candidates tolerance skip edits} {
  global cts_max_slew
  set db [ord::get_db]
  set skip_set [dict create]
  foreach name $skip { dict set skip_set $name 1 }
  set kept {apply {{skip_set iterms} {
    lmap iterm $iterms { expr {[dict exists $skip_set "[[$iterm getInst] getName]/CLK"] ? [continue] : $iterm} }
  }}}
  set all [{*}$kept $skip_set [lindex [tree_index] 0]]
  foreach inst [array names ::tree_below] {
    set registers [{*}$kept $skip_set $::tree_below($inst)]
    if {[llength $registers] < [llength $::tree_below($inst)]} { set ::tree_macros($inst) 1 }
    set ::tree_below($inst) $registers
  }
  set targets [dict create]
  foreach corner [lmap scene [sta::scenes] { $scene name }] {
    dict set targets $corner [mean_arrival $all $corner]
  }
  set order [lsort -command {apply {{a b} { expr {$::tree_depth($a) - $::tree_depth($b)} }}} [array names ::tree_below]]
  set changed {}
  set resized 0
  foreach inst $order {
    if {$::tree_macros($inst) || ![llength $::tree_below($inst)]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^BUF} $master]} continue
    set registers $::tree_below($inst)
    set before [mean_error $registers $targets]
    if {$before <= $tolerance} continue
    set best $master
    set best_error $before
    set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
      expr {[$iterm isInputSignal] ? [pin_of $iterm] : [continue]} }]
    foreach choice [$candidates $master] {
      if {$choice eq $master} continue
      $inst swapMaster [$db findMaster $choice]
      set slew [tcl::mathfunc::max {*}[lmap pin $loads { get_property $pin slew_max }]]
      if {$slew > $cts_max_slew} continue
      set error [mean_error $registers $targets]
      if {$error < $best_error - 0.5} {
        set best $choice
        set best_error $error
      }
    }
    $inst swapMaster [$db findMaster $best]
    if {$best eq $master} continue
    incr resized
    if {[[$db findMaster $best] getWidth] != [[$db findMaster $master] getWidth]} {
      lappend changed [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]
    }
    puts $edits [format "%s: %s -> %s, %d registers from %.1f to %.1f ps off the mean at the worse corner" \
      [$inst getName] $master $best [llength $registers] $before $best_error]
  }
  puts "tree buffers resized to the register mean: $resized, means [dict values $targets] ps"
  return $changed
}

# Tree buffers of the kit by size and threshold
proc tree_buffer_sizes {master} {
  if {![regexp {^BUF(x[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $master all size flavor]} { return {} }
  set sizes {x4 x6f x8 x12 x16f}
  set at [lsearch $sizes $size]
  if {$at < 0} { return {} }
  set found {}
  foreach near [lrange $sizes [expr {max(0, $at - 1)}] [expr {$at + 1}]] {
    foreach flavor {SL L R} { lappend found BUF${near}_ASAP7_75t_$flavor }
  }
  return $found
}

# Offsets of the capture registers from the register mean at each corner
# of the session, macros and partitions left out of the mean, as in the
# clock table
proc capture_offsets {pins} {
  set offsets [dict create]
  dict for {corner times} [::clock_arrival::sinks clk] {
    set registers {}
    dict for {pin time} $times {
      if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} { lappend registers $time }
    }
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    dict set offsets $corner [lmap pin $pins { expr {[dict get $times $pin] - $mean} }]
  }
  return $offsets
}

# Least hold slack at the capture registers' D pins (ps)
proc capture_hold {iterms} {
  tcl::mathfunc::min {*}[lmap iterm $iterms {
    get_property [get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/D"]] slack_min }]
}

# Of two choices (excess over the window, distance from the aim, cells
# changed), the one less outside the window, then nearer the aim by over
# half a picosecond, then with fewer changes
proc better_aim {score best} {
  lassign $score excess error changes
  lassign $best best_excess best_error best_changes
  if {$excess != $best_excess} { return [expr {$excess < $best_excess}] }
  if {abs($error - $best_error) > 0.5} { return [expr {$error < $best_error}] }
  expr {$changes < $best_changes}
}

# Largest slew at the clock pins that the cells drive (ps)
proc load_slew {insts} {
  set slews {}
  foreach inst $insts {
    set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend slews [get_property [pin_of $iterm] slew_max] }
    }
  }
  tcl::mathfunc::max {*}$slews
}

# Routing moves the capture registers against the tree's estimate, by 10 ps
# and more at SS, so the route and ECO stages set them again on their own
# parasitics. The cells that clock every capture register and nothing else
# (the tapped buffer, the response register's clock gate and its trunk)
# take, by threshold alone, the flavours that bring the registers' mean
# nearest capture_offset ahead of the register mean at SS while every
# register stays within capture_window at each corner, and the slew at
# their loads within the tree's limit. A threshold keeps
# the cell's footprint and pins, so a routed database needs no new wires.
# Where no hold repair follows, a choice may not take the hold slack at the
# registers' D pins under hold_guard, or under what it was.
proc aim_capture_clock {edits {hold_guard ""}} {
  global early_inputs capture_offset capture_window cts_max_slew
  set db [ord::get_db]
  set capture [capture_clock_pins $early_inputs]
  set pins [lmap iterm $capture { pin_of $iterm }]
  set capture_set [dict create]
  foreach iterm $capture { dict set capture_set $iterm 1 }
  tree_index
  set shared {}
  foreach inst [array names ::tree_below] {
    if {$::tree_macros($inst) || [llength $::tree_below($inst)] != [llength $capture]} continue
    set only 1
    foreach iterm $::tree_below($inst) {
      if {![dict exists $capture_set $iterm]} { set only 0; break }
    }
    if {$only} { lappend shared $inst }
  }
  if {![llength $shared]} { error "no clock cell serves the capture registers of $early_inputs alone" }

  # Flavours of each cell that have a timing view in the session
  set choices {}
  foreach inst $shared {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master all base flavor]} { error "$master has no flavour" }
    set flavors {}
    foreach candidate {SL L R} {
      if {[llength [get_lib_cells -quiet */$base$candidate]]} { lappend flavors $base$candidate }
    }
    lappend choices $flavors
  }
  set combinations {{}}
  foreach flavors $choices {
    set grown {}
    foreach combination $combinations {
      foreach flavor $flavors { lappend grown [concat $combination [list $flavor]] }
    }
    set combinations $grown
  }

  set original [lmap inst $shared { [$inst getMaster] getName }]
  set floor ""
  if {$hold_guard ne ""} { set floor [expr {min($hold_guard, [capture_hold $capture])}] }
  set slew_limit [expr {max($cts_max_slew, [load_slew $shared])}]
  set best ""
  foreach combination $combinations {
    foreach inst $shared master $combination { $inst swapMaster [$db findMaster $master] }
    set offsets [capture_offsets $pins]
    set excess 0.0
    dict for {corner window} $capture_window {
      lassign $window near far
      foreach offset [dict get $offsets $corner] {
        set excess [expr {max($excess, -$far - $offset, $offset + $near)}]
      }
    }
    set slow [dict get $offsets slow]
    set error [expr {abs([tcl::mathop::+ {*}$slow] / [llength $slow] + $capture_offset)}]
    set changes [llength [lmap master $combination before $original { expr {$master eq $before ? [continue] : 1} }]]
    if {$floor ne "" && $changes && [capture_hold $capture] < $floor} continue
    if {$changes && [load_slew $shared] > $slew_limit} continue
    set score [list [expr {max($excess, 0.0)}] $error $changes]
    if {$best eq "" || [better_aim $score [lindex $best 0]]} { set best [list $score $combination] }
  }
  lassign $best score combination
  foreach inst $shared master $combination before $original {
    $inst swapMaster [$db findMaster $master]
    if {$master ne $before} { puts $edits "[$inst getName]: $before -> $master" }
  }
  set offsets [capture_offsets $pins]
  dict for {corner window} $capture_window {
    lassign $window near far
    set values [dict get $offsets $corner]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set verdict [expr {$low >= -$far && $high <= -$near ? "within" : "outside"}]
    set line [format "capture registers at %s: %d, from %.1f to %.1f ps off the mean, %s -%s to -%s ps" \
      $corner [llength $values] $low $high $verdict $far $near]
    puts $line
    puts $edits $line
  }
}
