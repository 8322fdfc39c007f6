# ============================================================================
# eco_reset_timing.tcl : reset input timed on the rerouted top's extraction
# ============================================================================

set repair_stage 1
source flow/common.tcl
read_stage route
set block [ord::get_db_block]
set db [ord::get_db]
set reports $build/reports

# The routed database's own extraction, from a session of its own, read
# ahead of the constraints so that the port budgets' reference register is
# picked on extracted wires, as in sign-off
foreach stage_corner $stage_corners {
  read_spef -corner $stage_corner $build/route.spef
}
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc

# ----------------------------------------------------------------------------
# Outputs free of rst_n
# ----------------------------------------------------------------------------

set paths [find_timing_paths -from [get_ports rst_n] -to [all_outputs] -unconstrained -group_path_count 1]
if {[llength $paths]} { error "rst_n still reaches [llength $paths] output paths" }
puts "eco: no timing path from rst_n to an output"

# ----------------------------------------------------------------------------
# Reset register
# ----------------------------------------------------------------------------

# The register and hold chain behind rst_n: its D pin, then the buffers
# from the register back to the port
proc reset_chain {} {
  global block
  set net [[$block findBTerm rst_n] getNet]
  set chain {}
  while 1 {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} { return [concat [list $iterm] [lreverse $chain]] }
      if {[regexp {^(BUF|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        # The buffer that leads on to a register is the chain's
        if {[llength [lmap load [$output getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]]} {
          set next $inst
        }
      }
    }
    if {$next eq ""} { error "no register found behind rst_n" }
    lappend chain $next
    set net [[$next findITerm Y] getNet]
  }
}

proc pin_slacks {d} {
  set pin [get_pins [string map {[ \\[ ] \\]} "[[$d getInst] getName]/D"]]
  list [get_property $pin slack_max] [get_property $pin slack_min]
}

set edits [open $reports/eco_reset_timing.edits.rpt w]
set chain [reset_chain]
set d [lindex $chain 0]
lassign [pin_slacks $d] setup hold
puts $edits [format "%s: setup %.1f ps at SS, hold %.1f ps at FF, %d buffers" \
  [[$d getInst] getName] $setup $hold [expr {[llength $chain] - 1}]]

# A buffer of the hold chain, nearest the register first, takes the next
# lower threshold while setup misses its target and hold keeps
# reset_swap_hold over the margin. Only the implant changes, so the wires
# stay as they are.
set lower {R L L SL}
for {set round 0} {$round < $reset_swap_rounds} {incr round} {
  lassign [pin_slacks $d] setup hold
  if {$setup >= $reset_setup_target || $hold < $hold_margin + $reset_swap_hold} break
  set swapped 0
  foreach buffer [lrange $chain 1 end] {
    set master [[$buffer getMaster] getName]
    if {![regexp {^(BUFx[0-9]+f?_ASAP7_75t_)(R|L)$} $master all base flavor]} continue
    set faster $base[dict get $lower $flavor]
    puts $edits [format "%s %s -> %s, setup %.1f ps at SS, hold %.1f ps at FF" \
      [$buffer getName] $master $faster $setup $hold]
    $buffer swapMaster [$db findMaster $faster]
    set swapped 1
    break
  }
  if {!$swapped} break
}
lassign [pin_slacks $d] setup hold
puts $edits [format "%s: setup %.1f ps at SS, hold %.1f ps at FF" [[$d getInst] getName] $setup $hold]
close $edits
puts [format "eco: reset register setup %.1f ps, hold %.1f ps" $setup $hold]

save_stage eco
