# ============================================================================
# floorplan.tcl : outline, macros, pins, blockages and taps
# ============================================================================

source flow/common.tcl

read_verilog $build/synth.v
link_design $level
read_constraints

# ----------------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------------

set width  [expr {$core_sites * $site_width}]
set height [expr {$core_rows * $row_height}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
  -core_area [list 0 0 $width $height]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Macros, found by hierarchy
# ----------------------------------------------------------------------------

set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set plain [string map {\\ ""} $name]
  set role ""
  dict for {candidate place} $macro_roles {
    if {[string match [dict get $place match] $plain]} { set role $candidate }
  }
  if {$role eq ""} {
    error "no floorplan role matches macro $name"
  }
  set place [dict get $macro_roles $role]
  place_macro -macro_name $name -exact \
    -location [list [dict get $place x] [dict get $place y]] \
    -orientation [dict get $place orient]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  puts "macro $role: $name at [dict get $place x] [dict get $place y] [dict get $place orient]"
}

# ----------------------------------------------------------------------------
# Blockages on strips too narrow for taps
# ----------------------------------------------------------------------------

# Width of the strip beside one side of a macro, up to the core edge or the
# next macro, and the span that the two share
proc side_strip {box side boxes core} {
  lassign $box x0 y0 x1 y1
  lassign $core cx0 cy0 cx1 cy1
  switch $side {
    west  { set strip [list $cx0 $y0 $x0 $y1] }
    east  { set strip [list $x1 $y0 $cx1 $y1] }
    south { set strip [list $x0 $cy0 $x1 $y0] }
    north { set strip [list $x0 $y1 $x1 $cy1] }
  }
  foreach other $boxes {
    if {$other eq $box} continue
    lassign $other ox0 oy0 ox1 oy1
    set low_y [expr {max($y0, $oy0)}]
    set high_y [expr {min($y1, $oy1)}]
    set low_x [expr {max($x0, $ox0)}]
    set high_x [expr {min($x1, $ox1)}]
    if {$side eq "west" && $low_y < $high_y && $ox1 <= $x0 && $ox1 > [lindex $strip 0]} {
      set strip [list $ox1 $low_y $x0 $high_y]
    }
    if {$side eq "east" && $low_y < $high_y && $ox0 >= $x1 && $ox0 < [lindex $strip 2]} {
      set strip [list $x1 $low_y $ox0 $high_y]
    }
    if {$side eq "south" && $low_x < $high_x && $oy1 <= $y0 && $oy1 > [lindex $strip 1]} {
      set strip [list $low_x $oy1 $high_x $y0]
    }
    if {$side eq "north" && $low_x < $high_x && $oy0 >= $y1 && $oy0 < [lindex $strip 3]} {
      set strip [list $low_x $y1 $high_x $oy0]
    }
  }
  return $strip
}

set core_box [list 0 0 [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
set strip_limit [expr {round($narrow_strip * $dbu)}]
foreach box $macro_boxes {
  foreach side {west east south north} {
    lassign [side_strip $box $side $macro_boxes $core_box] sx0 sy0 sx1 sy1
    set gap [expr {$side in {west east} ? $sx1 - $sx0 : $sy1 - $sy0}]
    if {$gap <= 0 || $gap >= $strip_limit} continue
    set region [lmap value [list $sx0 $sy0 $sx1 $sy1] { expr {$value / double($dbu)} }]
    create_blockage -region $region
    puts "blockage on the $side strip of [expr {$gap / double($dbu)}] um at $region"
  }
}

# ----------------------------------------------------------------------------
# Pins, in bus order
# ----------------------------------------------------------------------------

# Port bits of a group, scalars as named and buses from bit 0 upwards
proc group_bits {block names} {
  set bits {}
  foreach base $names {
    set term [$block findBTerm $base]
    if {$term ne "NULL"} { lappend bits $base; continue }
    set indexed {}
    foreach term [$block getBTerms] {
      if {[regexp "^[string map {[ \\[ ] \\]} $base]\\\[(\\d+)\\\]\$" [$term getName] -> index]} {
        lappend indexed [list $index [$term getName]]
      }
    }
    if {![llength $indexed]} { error "no port matches $base" }
    foreach pair [lsort -integer -index 0 $indexed] { lappend bits [lindex $pair 1] }
  }
  return $bits
}

# Places a group centred on a height, one pin every few tracks
proc place_group {bits centre} {
  global pin_edge pin_layer pin_track pin_spacing width height
  set step [expr {$pin_track * $pin_spacing}]
  set start [expr {$centre - $step * ([llength $bits] - 1) / 2.0}]
  set x [expr {$pin_edge eq "east" ? $width : 0.0}]
  foreach bit $bits {
    set track [expr {round(($start - 0.012) / $pin_track)}]
    set y [expr {0.012 + $track * $pin_track}]
    place_pin -pin_name $bit -layer $pin_layer -location [list $x $y] \
      -pin_size {0.192 0.024} -force_to_die_boundary
    set start [expr {$start + $step}]
  }
}

place_group [group_bits $block $dispatch_pins] [expr {0.75 * $height}]
place_group [group_bits $block $return_pins]   [expr {0.25 * $height}]
place_group [group_bits $block $service_pins]  [expr {0.50 * $height}]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master \
  -endcap_master $tap_master -halo_width_x $macro_halo -halo_width_y $macro_halo

# tapcell fills the rows of the blocked strips too, which hold no cells
foreach blockage [$block getBlockages] {
  set region [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_master} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$region xMax] && [$box xMax] > [$region xMin] &&
        [$box yMin] < [$region yMax] && [$box yMax] > [$region yMin]} {
      odb::dbInst_destroy $inst
    }
  }
}

check_macros {R0 MY}
save_stage floorplan
