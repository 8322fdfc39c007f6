# ============================================================================
# common.tcl : libraries, corners and settings shared by every stage
# ============================================================================

set level     $::env(LEVEL)
set build     $::env(BUILD_DIR)
set platform  $::env(PLATFORM_DIR)

set_thread_count $::env(THREADS)

source flow/$level/settings.tcl

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
foreach view $block_lefs {
  read_lef $view
}

# ----------------------------------------------------------------------------
# Timing views of one corner, slow unless named
# ----------------------------------------------------------------------------

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set tag [dict get {slow SS fast FF typical TT} $corner]
set lib_dir $platform/lib/NLDM
set corner_libs [list \
  $lib_dir/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib \
  $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_${tag}_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_AO_LVT_${tag}_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_${tag}_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_${tag}_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_SLVT_${tag}_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_AO_SLVT_${tag}_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_OA_SLVT_${tag}_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_SLVT_${tag}_nldm_211120.lib.gz]
foreach lib $corner_libs {
  read_liberty $lib
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
foreach view $block_libs {
  read_liberty $view
}

# Same cell bars as synthesis
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*}

proc read_stage {name} {
  global build
  read_db $build/$name.odb
}

proc read_constraints {} {
  global level platform
  read_sdc constraints/$level.flow.sdc
  source $platform/setRC.tcl
}

proc save_stage {name} {
  global build
  write_db  $build/$name.odb
  write_def $build/$name.def
}

# Every supply pin of every instance must sit on a supply net
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} { incr open }
    }
  }
  if {$open} { error "$open supply pins are not connected" }
  puts "supply pins: all connected"
}

# Macros lie inside the core, upright or mirrored, and apart
proc check_macros {allowed} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getOrient] ni $allowed} { error "$name stands [$inst getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "$name leaves the core"
    }
    foreach other $boxes {
      lassign $other ox0 oy0 ox1 oy1 other_name
      if {[$box xMin] < $ox1 && [$box xMax] > $ox0 && [$box yMin] < $oy1 && [$box yMax] > $oy0} {
        error "$name overlaps $other_name"
      }
    }
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name]
  }
  puts "macros: [llength $boxes] legal"
}
