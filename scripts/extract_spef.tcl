# ============================================================================
# extract_spef.tcl : parasitics and netlist of one level for flat timing
# ============================================================================

set level     $::env(LEVEL)
set def_file  $::env(DEF)
set spef_file $::env(SPEF)
set platform  $::env(PLATFORM_DIR)

set_thread_count $::env(THREADS)

foreach input [concat [list $def_file] $::env(BLOCK_LEFS)] {
  if {![file readable $input]} { error "missing input $input" }
}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
foreach view $::env(BLOCK_LEFS) {
  read_lef $view
}

# The layout databases have a newer schema than this reader, so the level
# comes in by its DEF
read_def $def_file

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A routed level is extracted. A placed one gets the router's estimate,
# with the clock on M5 as the flow builds it.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef_file
} else {
  puts "$level: no signal wires in $def_file, writing placement estimates"
  set lib_dir $platform/lib/NLDM
  foreach flavor {RVT LVT SLVT} {
    foreach family {SEQ INVBUF AO OA SIMPLE} {
      read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${flavor}_SS_nldm_2*.lib*]
    }
  }
  foreach lib [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x256.lib {*}$::env(BLOCK_LIBS)] {
    read_liberty $lib
  }
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $spef_file
}

if {[info exists ::env(NETLIST)]} {
  write_verilog $::env(NETLIST)
}
puts "$level: wrote $spef_file"
