# ============================================================================
# clock_table.tcl : register insertion and hold buffers by class
# ============================================================================

source flow/common.tcl
read_stage $::env(STAGE)
set block [ord::get_db_block]

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc

# ----------------------------------------------------------------------------
# Insertion at the register clock pins
# ----------------------------------------------------------------------------

# Macros and partitions are left out, as in the final report
set latencies {}
dict for {pin time} [lindex [dict values [::clock_arrival::sinks clk]] 0] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
  lappend latencies $time
}
if {![llength $latencies]} { error "no register clock pins found" }
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
puts [format "INSERTION %s %s registers %d min %.1f mean %.1f max %.1f ps" $level $corner \
  [llength $latencies] [tcl::mathfunc::min {*}$latencies] $mean [tcl::mathfunc::max {*}$latencies]]

# Partition clock pins at the top, with the view's own insertion behind them
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [get_pins [$inst getName]/clk]
  set arrival [get_property $pin arrival_max_rise]
  puts [format "PARTITION %s %s %s clk arrival %.1f ps" $level $corner [$inst getName] $arrival]
}

# ----------------------------------------------------------------------------
# Hold buffers by class
# ----------------------------------------------------------------------------

# A hold buffer is one that hold repair or the flow's own padding put in.
# Its chain is followed forward to the pins that it serves and back to the
# pin that feeds it, and the first matching class names it.
proc is_hold_buffer {inst} {
  regexp {^(hold[0-9]+|hold_pad_buffer[0-9]*)$} [$inst getName]
}

# Port buffers stand between a port and its hold buffers
proc is_port_buffer {inst} {
  string match port_buffer* [$inst getName]
}

proc chain_source {inst} {
  while 1 {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]]} { return port }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || !([is_hold_buffer $driver] || [is_port_buffer $driver])} { return logic }
    set inst $driver
  }
}

proc chain_loads {inst} {
  set loads {}
  set net [[$inst findITerm Y] getNet]
  if {[llength [$net getBTerms]]} { lappend loads port }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[is_hold_buffer $load] || [is_port_buffer $load]} {
      lappend loads {*}[chain_loads $load]
      continue
    }
    set master [$load getMaster]
    if {[string match fakeram* [$master getName]]} {
      lappend loads sram
    } elseif {[$master isBlock]} {
      lappend loads partition
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads scan
    } else {
      lappend loads logic
    }
  }
  return $loads
}

set classes {port_input 0 sram_input 0 partition_input 0 output_port 0 scan_hop 0 other 0}
set total 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} continue
  incr total
  set loads [chain_loads $inst]
  if {[chain_source $inst] eq "port"} {
    set class port_input
  } elseif {"sram" in $loads} {
    set class sram_input
  } elseif {"partition" in $loads} {
    set class partition_input
  } elseif {"port" in $loads} {
    set class output_port
  } elseif {[llength $loads] && [lsearch -not -exact $loads scan] < 0} {
    set class scan_hop
  } else {
    set class other
  }
  dict incr classes $class
}
dict for {class count} $classes {
  puts [format "HOLD %s %-16s %6d" $level $class $count]
}
puts [format "HOLD %s %-16s %6d" $level total $total]
set cells 0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|TAPCELL|DECAP)} [[$inst getMaster] getName]]} continue
  incr cells
}
puts [format "CELLS %s %d" $level $cells]
