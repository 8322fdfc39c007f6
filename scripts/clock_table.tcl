# ============================================================================
# clock_table.tcl : clock stages, hold buffers by class, power by group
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

# Registers clocked ahead on purpose, and the rest
if {[info exists early_inputs]} {
  source flow/clock_taps.tcl
  set shifted [lmap iterm [capture_clock_pins $early_inputs] { get_full_name [pin_of $iterm] }]
  set rest {}
  set ahead {}
  dict for {pin time} [lindex [dict values [::clock_arrival::sinks clk]] 0] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    if {[get_full_name $pin] in $shifted} { lappend ahead [expr {$time - $mean}] } else { lappend rest $time }
  }
  puts [format "INSERTION %s %s unshifted %d min %.1f mean %.1f max %.1f ps" $level $corner [llength $rest] \
    [tcl::mathfunc::min {*}$rest] [expr {[tcl::mathop::+ {*}$rest] / [llength $rest]}] [tcl::mathfunc::max {*}$rest]]
  puts [format "OFFSET %s %s capture registers %d from %.1f to %.1f ps off the mean" $level $corner \
    [llength $ahead] [tcl::mathfunc::min {*}$ahead] [tcl::mathfunc::max {*}$ahead]]
}

# Partition clock pins at the top, with the target that puts the
# partition's register mean, from its views, on the top's
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [get_pins [$inst getName]/clk]
  set arrival [get_property $pin arrival_max_rise]
  set view [file join [file dirname [lindex $block_libs 0]] [[$inst getMaster] getName]_$corner.insertion]
  if {[file exists $view]} {
    set handle [open $view]
    set inside [lindex [read $handle] 1]
    close $handle
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text all early late]} { error "no arrival at [$inst getName]/clk" }
    puts [format "PARTITION %s %s %s clk arrival %.1f ps mid %.1f ps target %.1f ps" $level $corner [$inst getName] \
      $arrival [expr {($early + $late) / 2}] [expr {$mean - $inside}]]
  } else {
    puts [format "PARTITION %s %s %s clk arrival %.1f ps" $level $corner [$inst getName] $arrival]
  }
}

# ----------------------------------------------------------------------------
# Clock tree by stage
# ----------------------------------------------------------------------------

# Stage n holds the cells n steps from the clock pin. Arrivals are midway
# between early and late, as for the insertion above, and behind an odd
# number of inverters they are those of the falling output.
proc is_register {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

proc pin_arrival {iterm side inverted} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { error "no timing pin $name" }
  set time [get_property $pin arrival_${side}_[expr {$inverted ? "fall" : "rise"}]]
  if {![string is double -strict $time] || abs($time) > 1e5} { error "no clock arrival at $name" }
  return $time
}

set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL"} { error "no clock pin clk" }
set tree_cells [dict create]
set sram_stages [dict create]
set stages {}
set frontier [list [list [$clock_port getNet] 0]]
set depth 0
set reached 0
while {[llength $frontier]} {
  set next {}
  set masters [dict create]
  set fanouts {}
  set arrivals {}
  set registers 0
  set blocks 0
  foreach item $frontier {
    lassign $item net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
        continue
      }
      if {[$master isBlock]} {
        incr blocks
        if {[string match fakeram* [$master getName]]} { dict set sram_stages [$inst getName] $depth }
        continue
      }
      if {[dict exists $tree_cells [$inst getName]]} { error "clock tree loops at [$inst getName]" }
      dict set tree_cells [$inst getName] 1
      dict incr masters [$master getName]
      set flip [expr {$inverted ^ [regexp {^(INV|CKINV)} [$master getName]]}]
      set fanout 0
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set out_net [$output getNet]
        incr fanout [llength [$out_net getBTerms]]
        foreach load [$out_net getITerms] { if {[$load isInputSignal]} { incr fanout } }
        lappend arrivals [expr {([pin_arrival $output min $flip] + [pin_arrival $output max $flip]) / 2}]
        lappend next [list $out_net $flip]
      }
      lappend fanouts $fanout
    }
  }
  # Sinks belong to the stage that drives them
  if {$depth > 0} {
    lset stages end 1 $registers
    lset stages end 2 $blocks
  } elseif {$registers || $blocks} {
    error "the clock pin drives $registers registers and $blocks macros without a buffer"
  }
  incr reached $registers
  if {[llength $fanouts]} {
    incr depth
    lappend stages [list $masters 0 0 $fanouts $arrivals]
  }
  set frontier $next
}
if {!$reached} { error "no register behind clock pin clk" }

set stage 0
foreach item $stages {
  lassign $item masters registers blocks fanouts arrivals
  incr stage
  set names [lmap {master count} [lsort -stride 2 -index 1 -integer -decreasing $masters] { string cat $master=$count }]
  puts [format "CLOCKSTAGE %s %s %d cells %d fanout mean %.1f max %d arrival %.1f ps registers %d macros %d %s" \
    $level $corner $stage [llength $fanouts] [expr {double([tcl::mathop::+ {*}$fanouts]) / [llength $fanouts]}] \
    [tcl::mathfunc::max {*}$fanouts] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    $registers $blocks [join $names]]
}
puts [format "CLOCKSTAGE %s %s total cells %d registers %d stages %d" $level $corner \
  [dict size $tree_cells] $reached [llength $stages]]

# SRAM clock pins, late arrival as for the partitions, then early
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm clk]
  if {![dict exists $sram_stages [$inst getName]]} { error "[$inst getName] is not clocked from clk" }
  puts [format "SRAM %s %s %s clk arrival %.1f ps early %.1f ps stage %d" $level $corner \
    [string map {\\ {}} [$inst getName]] [pin_arrival $iterm max 0] [pin_arrival $iterm min 0] \
    [dict get $sram_stages [$inst getName]]]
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

# ----------------------------------------------------------------------------
# Power by group
# ----------------------------------------------------------------------------

# Per-instance power of sign-off at the workload's activity. The file must
# list exactly this database's instances with the same masters, and a line
# that does not parse stops the session.
proc power_group {inst} {
  global tree_cells
  set master [[$inst getMaster] getName]
  if {[string match fakeram* $master]} { return macros }
  if {[[$inst getMaster] isBlock]} { return partitions }
  if {[is_register $inst]} { return registers }
  if {[is_hold_buffer $inst]} { return hold_padding }
  if {[dict exists $tree_cells [$inst getName]] || [string match ICG* $master]} { return clock_network }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return clock_network
    }
  }
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} { return fill_tap }
  return combinational
}

proc power_line {level group sums file_total {remark ""}} {
  lassign $sums count internal switching leakage total
  puts [string trimright [format \
    "POWER %s %-14s cells %7d internal %8.3f switching %8.3f leakage %7.3f total %8.3f mW %5.1f%% %s" \
    $level $group $count [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] \
    [expr {$total * 1e3}] [expr {100.0 * $total / $file_total}] $remark]]
}

if {![info exists ::env(POWER_INSTANCES)]} {
  puts "no power by group: POWER_INSTANCES is not set"
} else {
  set path $::env(POWER_INSTANCES)
  set expected [dict create]
  foreach inst [$block getInsts] {
    dict set expected [string map {\\ {}} [$inst getName]] [list [power_group $inst] [[$inst getMaster] getName]]
  }
  set groups {clock_network registers hold_padding combinational macros partitions fill_tap}
  set sums [dict create]
  foreach group $groups { dict set sums $group {0 0.0 0.0 0.0 0.0} }
  set file_total 0.0

  set file [open $path]
  set header [gets $file]
  if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "$path: unknown header '$header'"
  }
  set number 1
  while {[gets $file line] >= 0} {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != 6} { error "$path line $number: [llength $fields] fields, not 6" }
    lassign $fields name master internal switching leakage total
    foreach value [list $internal $switching $leakage $total] {
      if {![string is double -strict $value]} { error "$path line $number: '$value' is not a number" }
    }
    if {abs($internal + $switching + $leakage - $total) > 1e-12 + 1e-6 * abs($total)} {
      error "$path line $number: the parts of $name do not add up to its total"
    }
    if {![dict exists $expected $name]} { error "$path line $number: $name is not in the database, or listed twice" }
    lassign [dict get $expected $name] group db_master
    if {$master ne $db_master} { error "$path line $number: $name is $master, the database has $db_master" }
    dict unset expected $name
    lassign [dict get $sums $group] count group_internal group_switching group_leakage group_total
    dict set sums $group [list [incr count] [expr {$group_internal + $internal}] \
      [expr {$group_switching + $switching}] [expr {$group_leakage + $leakage}] [expr {$group_total + $total}]]
    set file_total [expr {$file_total + $total}]
  }
  close $file
  if {$number == 1} { error "$path lists no instance" }
  if {[dict size $expected]} {
    error "$path misses [dict size $expected] instances of the database, [lindex [dict keys $expected] 0] first"
  }
  if {$file_total <= 0} { error "$path gives no power" }

  # Groups in mW, and their sum against the file's own total
  set sum {0 0.0 0.0 0.0 0.0}
  foreach group $groups {
    set values [dict get $sums $group]
    if {$group eq "partitions" && ![lindex $values 0]} continue
    # Sign-off lists a partition at zero and counts it with its own run
    set remark [expr {$group eq "partitions" && [lindex $values end] == 0 ? "(each counts with its own sign-off run)" : ""}]
    power_line $level $group $values $file_total $remark
    set sum [lmap part $sum value $values { expr {$part + $value} }]
  }
  if {abs([lindex $sum end] - $file_total) > 1e-9 * $file_total} {
    error "groups add up to [lindex $sum end] W, the file to $file_total W"
  }
  power_line $level total $sum $file_total
}
