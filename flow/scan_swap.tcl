# ============================================================================
# scan_swap.tcl : plain flops to scan flops, enable on scan_en
# ============================================================================

source flow/common.tcl
read_stage pdn
read_constraints

set block [ord::get_db_block]
set db    [ord::get_db]

# SDFH has the pins of DFFHQN and adds SE and SI, but odb swaps only
# masters with equal pins, so each flop is rebuilt under its own name.
# Nothing is placed yet. SI stays open until the chains are stitched.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net" }

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_pairs $master]} continue
  set scan_master [$db findMaster [dict get $scan_pairs $master]]
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} { $group addInst $flop }
  incr swapped
}

set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^DFF}]]
puts "scan flops swapped in: $swapped, plain flops left: $plain"
if {$plain > 0} { error "$plain flops have no scan twin" }

global_connect
check_supplies
save_stage scan_swap
