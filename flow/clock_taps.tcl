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

# The timing pin of a database pin
proc pin_of {iterm} {
  get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Moves a buffer's input to the tap nearest the target at SS: the buffer,
# the clock pin that it serves, the target (ps), the side of the pin face
# and the taps. A tap's arrival, the buffer's own delay as it stands and
# tap_wire ps a micron of wire to the buffer give the pin's arrival, and
# tap_weight ps a micron weighs distance as well.
proc tap_by_arrival {buffer iterm target pins_east taps} {
  global tap_wire tap_weight
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set input [$buffer findITerm A]
  set feed [$input getNet]
  set own [expr {[slow_arrival [pin_of $iterm]] - [slow_arrival [pin_of $input]]}]
  lassign [$buffer getLocation] bx by
  set box [[$iterm getInst] getBBox]
  set best ""
  set best_cost 1e18
  foreach tap $taps {
    lassign $tap net arrival x y
    if {$pins_east ? $x < [$box xMax] : $x > [$box xMin]} continue
    set distance [expr {(abs($x - $bx) + abs($y - $by)) / double($dbu)}]
    set cost [expr {abs($arrival + $own + $tap_wire * $distance - $target) + $tap_weight * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $arrival $distance]
    }
  }
  if {$best eq ""} { error "no clock tap on the pin side of [[$iterm getInst] getName]" }
  lassign $best net arrival distance
  if {$net ne $feed} {
    $input disconnect
    $input connect $net
  }
  puts [format "%s: target %.1f ps, tap %s at %.1f ps with %.1f ps of its own, %.1f um" \
    [[$iterm getInst] getName] $target [$net getName] $arrival $own $distance]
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
