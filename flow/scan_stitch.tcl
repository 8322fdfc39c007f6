# ============================================================================
# scan_stitch.tcl : chains stitched by location after global placement
# ============================================================================

source flow/common.tcl
read_stage global_place
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Flops by place
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set count [llength $flops]
set chain_count [llength $scan_chains]
if {$count == 0} { error "no scan flops to stitch" }

# Chains are horizontal bands of equal length. Each band is walked in
# strips of a few rows, east and west by turns, so that hops stay short.
set strip [expr {round(4 * $row_height * $dbu)}]
set by_height [lsort -integer -index 2 $flops]
set per_chain [expr {int(ceil($count / double($chain_count)))}]

proc serpentine {flops strip} {
  set ordered {}
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 2] / $strip}] $flop
  }
  set eastward 1
  foreach band [lsort -integer [dict keys $rows]] {
    set row [lsort -integer -index 1 [dict get $rows $band]]
    if {!$eastward} { set row [lreverse $row] }
    lappend ordered {*}$row
    set eastward [expr {!$eastward}]
  }
  return $ordered
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc port_net {block name} {
  set term [$block findBTerm $name]
  if {$term eq "NULL"} { error "no port $name" }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

# The scan outputs are tied low through a port buffer until now: the buffer
# stays and takes the chain's last flop instead of the tie cell.
proc output_buffer {block name} {
  set net [[$block findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "nothing drives $name"
}

set tie_nets {}
set position 0
foreach chain $scan_chains {
  set first [expr {$position * $per_chain}]
  incr position
  set last  [expr {min($count, $first + $per_chain) - 1}]
  set members [serpentine [lrange $by_height $first $last] $strip]

  set previous [port_net $block "scan_in\[$chain\]"]
  foreach member $members {
    set flop [lindex $member 0]
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
  }

  set buffer [output_buffer $block "scan_out\[$chain\]"]
  set input [$buffer findITerm A]
  lappend tie_nets [$input getNet]
  $input disconnect
  $input connect $previous
  puts "chain $chain: scan_in\[$chain\] -> [llength $members] flops -> scan_out\[$chain\]"
}

# Tie cells left without a load go
foreach net [lsort -unique $tie_nets] {
  if {$net eq "NULL"} continue
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads]} continue
  foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
  odb::dbNet_destroy $net
}

check_supplies
check_macros {R0 MY}
file mkdir $build/reports
check_setup -verbose -unconstrained_endpoints > $build/reports/scan_stitch.setup.rpt

save_stage scan_stitch
write_verilog $build/scan_stitch.v
