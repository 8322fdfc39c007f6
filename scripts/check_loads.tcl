# ============================================================================
# check_loads.tcl : every buffer and logic cell drives a load
# ============================================================================

source flow/common.tcl
if {[file extension $::env(DATABASE)] eq ".v"} {
  read_verilog $::env(DATABASE)
  link_design $level
} else {
  read_db $::env(DATABASE)
}
set block [ord::get_db_block]

# Registers, macros, partitions and cells without a signal output are left
# out. A cell passes when one of its outputs reaches an input pin or a port
# other than that of a cell already found idle, so that a chain of buffers
# that ends nowhere fails whole.
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|FILLER|TAPCELL|DECAP)} [$master getName]]} continue
  set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
  if {[llength $outputs]} { lappend candidates [list $inst $outputs] }
}
set checked [llength $candidates]
if {!$checked} { puts "FAIL $level: no buffer or logic cell found"; exit 1 }

set idle [dict create]
set found 1
while {$found} {
  set found 0
  foreach candidate $candidates {
    lassign $candidate inst outputs
    if {[dict exists $idle [$inst getName]]} continue
    set loaded 0
    foreach iterm $outputs {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]]} { set loaded 1 }
      foreach other [$net getITerms] {
        if {[$other isInputSignal] && ![dict exists $idle [[$other getInst] getName]]} { set loaded 1 }
      }
    }
    if {!$loaded} {
      dict set idle [$inst getName] [[$inst getMaster] getName]
      set found 1
    }
  }
}
dict for {name master} $idle { puts "FAIL $level: $name ($master) drives no load" }
if {[dict size $idle]} { exit 1 }
puts "PASS $level: $checked buffers and logic cells, each with a load"
