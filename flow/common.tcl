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
# Timing views, one corner unless the stage names several
# ----------------------------------------------------------------------------

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set stage_corners [expr {[info exists repair_stage] ? $repair_corners : [list $corner]}]
if {[llength $stage_corners] > 1} { define_corners {*}$stage_corners }

set lib_dir $platform/lib/NLDM
proc corner_libs {tag} {
  global lib_dir
  list \
    $lib_dir/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SEQ_SLVT_${tag}_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_LVT_${tag}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_AO_LVT_${tag}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_LVT_${tag}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_${tag}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_SLVT_${tag}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_AO_SLVT_${tag}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_SLVT_${tag}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_SLVT_${tag}_nldm_211120.lib.gz
}

# The macros have a typical view only, which serves every corner. A
# partition's view of the slow corner is named *_slow.lib.
foreach stage_corner $stage_corners {
  set corner_option [expr {[llength $stage_corners] > 1 ? [list -corner $stage_corner] : {}}]
  set tag [dict get {slow SS fast FF typical TT} $stage_corner]
  set views [concat [corner_libs $tag] [lmap macro $macro_masters { string cat $lib_dir/$macro.lib }]]
  foreach view $block_libs {
    lappend views [string map [list _slow.lib _$stage_corner.lib] $view]
  }
  foreach lib $views {
    read_liberty {*}$corner_option $lib
  }
}
set tag [dict get {slow SS fast FF typical TT} $corner]

# Same cell bars as synthesis
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*}

# The SLVT sequential library is read for its clock gates alone, which the
# tree stage swaps in. Its flops stay barred, since flops are RVT.
set_dont_use {DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}

# Hold repair may use the delay cells that a level names, which the bar on
# *xp* names takes too. One of them stands for two to four buffers. A level
# may free them for every repair (hold_delay_cells) or for the hold repair
# of the tree and route stages alone (hold_repair_cells).
if {[info exists hold_delay_cells]} {
  unset_dont_use [get_lib_cells [lmap cell $hold_delay_cells { string cat */ $cell }]]
}

proc repair_hold {margin} {
  global hold_repair_cells
  if {![info exists hold_repair_cells]} {
    repair_timing -hold -hold_margin $margin
    return
  }
  set cells [get_lib_cells [lmap cell $hold_repair_cells { string cat */ $cell }]]
  unset_dont_use $cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $cells
}

# Every hold cell joined to this one through nets of hold cells alone
proc hold_chain {name held} {
  set todo [list $name]
  while {[llength $todo]} {
    set todo [lassign $todo cell]
    if {[dict exists $held $cell]} continue
    dict set held $cell 1
    foreach net [get_nets -quiet -of_objects [get_pins $cell/*]] {
      foreach pin [get_pins -quiet -of_objects $net] {
        set other [get_full_name [get_cells -of_objects $pin]]
        if {[string match hold* $other] && ![dict exists $held $other]} { lappend todo $other }
      }
    }
  }
  return $held
}

# Hold cells are placed at the tree on placement estimates, and routing
# takes some registers earlier, so that inputs keep more hold than their
# padding was sized for. A hold cell whose removal still leaves every path
# through it the margin at the fast corner, with its own delay and a guard
# taken off, is removed. Other hold cells of its chain, or of chains that
# share a net with it, wait for the next round, since each was judged with
# the others in place.
proc recover_hold_padding {margin guard parasitics} {
  set removed 0
  for {set round 0} {$round < 8} {incr round} {
    set taken {}
    set held [dict create]
    foreach inst [get_cells -quiet hold*] {
      set name [get_full_name $inst]
      if {[dict exists $held $name]} continue
      if {![regexp {^(BUF|HB)} [get_property [get_property $inst liberty_cell] name]]} continue
      set in  [get_pins $name/A]
      set out [get_pins $name/Y]
      set slack [get_property $out slack_min]
      set delay [expr {min([get_property $out arrival_min_rise] - [get_property $in arrival_min_rise],
                           [get_property $out arrival_min_fall] - [get_property $in arrival_min_fall])}]
      if {$slack - $delay - $guard < $margin} continue
      lappend taken $name
      set held [hold_chain $name $held]
    }
    if {![llength $taken]} break
    remove_buffers {*}$taken
    incr removed [llength $taken]
    estimate_parasitics $parasitics
  }
  puts "hold cells recovered: $removed"
}

# Steps that only the layout tool in use provides stand in its hook folder
proc hook_files {name} {
  if {![info exists ::env(FLOW_HOOKS)]} { return {} }
  set file [file join $::env(FLOW_HOOKS) $name.tcl]
  if {![file exists $file]} { return {} }
  return [list $file]
}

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

# Every port that switches meets a buffer of its own, not logic. Ports on
# registers, buffers and inverters already do. The new buffers are kept,
# because later repairs would take them out again, and the stages that
# repair call this again, since a rebuilt cone can meet a port afresh.
proc buffer_logic_ports {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock_ports [lmap pin [get_property [all_clocks] sources] { get_full_name $pin }]
  set added {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in $clock_ports} continue
    # An output needs only its driver to be a buffer, an input every load
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set logic 0
    set constant 0
    foreach iterm [$net getITerms] {
      if {$output && ![$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[string match TIE* $name]} { set constant 1 }
      if {[$master isBlock] || [regexp {^(BUF|INV|DFF|SDF)} $name]} continue
      set logic 1
    }
    if {!$logic || $constant} continue
    lassign [$bterm getFirstPinLocation] found x y
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [get_nets [$net getName]] \
      -buffer_name port_buffer -net_name port \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
    set_dont_touch $buffer
    lappend added [$bterm getName]
  }
  puts "port buffers: [llength $added] ([join $added {, }])"
}
