# ============================================================================
# eco_reset.tcl : rst_n taken off every output of the routed top
# ============================================================================

source flow/common.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------

# The output function of a cell from its Liberty view, as a Tcl expression
# over its input pins, and the list of those pins
proc cell_function {master} {
  set cell [lindex [get_lib_cells */$master] 0]
  set inputs {}
  set function ""
  foreach pin [get_lib_pins -of_objects $cell] {
    switch [get_property $pin direction] {
      input  { lappend inputs [get_name $pin] }
      output { set function [get_property $pin function] }
    }
  }
  if {$function eq ""} { error "$master has no output function" }
  regsub -all {\m([A-Za-z_][A-Za-z0-9_]*)\M} $function {$value(\1)} expression
  list [string map {* && + ||} $expression] $inputs
}

# An input pin of the same cell that can take the place of a constant on
# one pin: with the two pins joined, the cell gives the same output as with
# the constant, for every value of its inputs
proc joining_pin {master pin constant candidates} {
  lassign [cell_function $master] expression inputs
  set count [llength $inputs]
  foreach other $candidates {
    set same 1
    for {set code 0} {$code < (1 << $count)} {incr code} {
      foreach input $inputs bit [lrange [split [format %0${count}b $code] ""] 0 end] {
        set value($input) $bit
      }
      set value($pin) $constant
      set tied [expr $expression]
      set value($pin) $value($other)
      if {[expr $expression] != $tied} { set same 0; break }
    }
    if {$same} { return $other }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Reset cone
# ----------------------------------------------------------------------------

# From the rst_n port through buffers and inverters to the first gates and
# registers, with the value that each reached pin takes once rst_n is
# taken as high
set reset_net [[$block findBTerm rst_n] getNet]
set cone_nets [list $reset_net]
set cone_cells {}
set gate_pins {}
set register_pins {}
set front [list [list $reset_net 1]]
while {[llength $front]} {
  set next {}
  foreach item $front {
    lassign $item net value
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        lappend cone_cells $inst
        lappend cone_nets $output
        lappend next [list $output [expr {[string match INV* $master] ? !$value : $value}]]
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        lappend register_pins $iterm
      } else {
        lappend gate_pins [list $iterm $value]
      }
    }
  }
  set front $next
}

# rst_n keeps exactly one register, the first stage of the reset pipeline,
# which it reaches through buffers alone
if {[llength $register_pins] != 1 || [[[lindex $register_pins 0] getMTerm] getName] ne "D"} {
  error "rst_n reaches [llength $register_pins] register pins through buffers, expected one D pin"
}
set reset_register [[lindex $register_pins 0] getInst]
puts "eco: rst_n keeps [$reset_register getName]/D"

# ----------------------------------------------------------------------------
# Gates rewired
# ----------------------------------------------------------------------------

# Each gate that rst_n reaches gets the value high for it. The pin is joined
# to another input of the same gate whose net gives the same function, so
# the change is one of wires alone and no cell is added.
set edits [open $reports/eco_reset.edits.rpt w]
set touched {}
foreach item $gate_pins {
  lassign $item iterm value
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  set candidates {}
  foreach other [$inst getITerms] {
    if {![$other isInputSignal] || $other eq $iterm} continue
    if {[$other getNet] eq "NULL" || [$other getNet] in $cone_nets} continue
    lappend candidates [[$other getMTerm] getName]
  }
  set other [joining_pin $master $pin $value $candidates]
  if {$other eq ""} { error "[$inst getName] ($master) has no input to take the place of $pin = $value" }
  set old [$iterm getNet]
  set new [[$inst findITerm $other] getNet]
  puts $edits "[$inst getName] $master: $pin from [$old getName] to [$new getName] (pin $other), for $pin = $value"
  $iterm disconnect
  $iterm connect $new
  lappend touched $old $new
}
puts "eco: [llength $gate_pins] gate pins rewired"

# Buffers and inverters of the old reset tree that now lead to no gate,
# register or port stay in place, as the frozen placement asks, and are
# listed. A cell is idle when every load of its output is an idle cell.
set idle {}
set changed 1
while {$changed} {
  set changed 0
  foreach inst [lsort -unique $cone_cells] {
    if {$inst in $idle} continue
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getBTerms]]} continue
    set live 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ni $idle} { set live 1 }
    }
    if {!$live} {
      lappend idle $inst
      set changed 1
    }
  }
}
foreach inst $idle {
  puts $edits "[$inst getName] [[$inst getMaster] getName] leads to no gate, register or port"
}
puts "eco: [llength $idle] cells of the old reset tree lead nowhere"
close $edits

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

# No cell is added or moved, so the fill stays and placement is not run
global_route -start_incremental
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [llength $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $reports/eco_reset.congestion.rpt
detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
  -output_drc $reports/eco_reset.drc.rpt -verbose 1
global_connect
check_placement -verbose
check_supplies

save_stage route
