# ============================================================================
# floorplan.tcl : outline, macros, pins, blockages and taps
# ============================================================================

source flow/common.tcl

read_verilog $build/synth.v
link_design $level
read_constraints

# ----------------------------------------------------------------------------
# Outline against the netlist
# ----------------------------------------------------------------------------

# Area of cells, macros and partitions, with every flop counted as its scan
# twin. A netlist that moves the starting utilization more than two points
# off the target stops the run, because the outline was derived from it.
set db [ord::get_db]
set tech_dbu [[$db getTech] getDbUnitsPerMicron]
proc master_area {master} {
  global tech_dbu
  expr {double([$master getWidth]) * [$master getHeight] / $tech_dbu / $tech_dbu}
}
set netlist_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $scan_pairs $name]} {
    set master [$db findMaster [dict get $scan_pairs $name]]
  }
  set netlist_area [expr {$netlist_area + [master_area $master]}]
}
set start_util [expr {$netlist_area / ($core_sites * $site_width * $core_rows * $row_height)}]
puts [format "netlist area with scan: %.0f um2, starting utilization %.1f%%" \
  $netlist_area [expr {100 * $start_util}]]
if {abs($start_util - $target_util) > 0.02} {
  error [format "starting utilization %.1f%% is off the target %.0f%%: derive the outline again" \
    [expr {100 * $start_util}] [expr {100 * $target_util}]]
}

# A level built around partitions was laid out for one partition size
if {[info exists partition_master]} {
  set master [$db findMaster $partition_master]
  if {$master eq "NULL"} { error "no abstract of $partition_master" }
  set size [list [expr {[$master getWidth] / double($tech_dbu)}] [expr {[$master getHeight] / double($tech_dbu)}]]
  lassign $partition_size planned_width planned_height
  if {abs([lindex $size 0] - $planned_width) > 0.001 || abs([lindex $size 1] - $planned_height) > 0.001} {
    error "$partition_master is [join $size { x }] um, the floorplan was derived for $planned_width x $planned_height"
  }
}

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

set blocked_strips {}
set core_box [list 0 0 [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
set strip_limit [expr {round($narrow_strip * $dbu)}]
foreach box $macro_boxes {
  foreach side {west east south north} {
    lassign [side_strip $box $side $macro_boxes $core_box] sx0 sy0 sx1 sy1
    set gap [expr {$side in {west east} ? $sx1 - $sx0 : $sy1 - $sy0}]
    if {$gap <= 0 || $gap >= $strip_limit} continue
    set region [lmap value [list $sx0 $sy0 $sx1 $sy1] { expr {$value / double($dbu)} }]
    create_blockage -region $region
    lappend blocked_strips [list $sx0 $sy0 $sx1 $sy1]
    puts "blockage on the $side strip of [expr {$gap / double($dbu)}] um at $region"
  }
}

# Rows are cut out of the blocked strips, which then hold neither taps nor
# rows that a tap would have to cover
proc cut_row {block row x0 x1} {
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] origin_x origin_y
  set sites [$row getSiteCount]
  set row_end [expr {$origin_x + $sites * $site_width}]
  set orient [$row getOrient]
  set name [$row getName]
  odb::dbRow_destroy $row
  set left [expr {max(0, ($x0 - $origin_x) / $site_width)}]
  if {$left > 0} {
    odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient HORIZONTAL $left $site_width
  }
  set right_start [expr {$origin_x + int(ceil(double($x1 - $origin_x) / $site_width)) * $site_width}]
  set right [expr {($row_end - $right_start) / $site_width}]
  if {$right > 0} {
    odb::dbRow_create $block ${name}_e $site $right_start $origin_y $orient HORIZONTAL $right $site_width
  }
}

set blocked_strips [lsort -unique $blocked_strips]
foreach strip $blocked_strips {
  lassign $strip sx0 sy0 sx1 sy1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $sx1 && [$box xMax] > $sx0 && [$box yMin] < $sy1 && [$box yMax] > $sy0} {
      cut_row $block $row $sx0 $sx1
    }
  }
}

# ----------------------------------------------------------------------------
# Register regions
# ----------------------------------------------------------------------------

# Registers that meet a port or a partition pin are fenced beside it, so
# that the placer does not draw them towards the logic on their far side.
# Other cells may share a region.
if {[info exists register_regions]} {
  dict for {name place} $register_regions {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign [lmap value [dict get $place box] { expr {round($value * $dbu)} }] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
      set plain [string map {\\ ""} [$inst getName]]
      foreach pattern [dict get $place match] {
        if {[string match $pattern $plain]} {
          $group addInst $inst
          incr members
          break
        }
      }
    }
    if {$members == 0} { error "region $name matches no instance" }
    puts "region $name: $members instances in [dict get $place box]"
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

# Places a group centred at a point along one edge, every few tracks
proc place_group {bits edge layer centre spacing} {
  global pin_tracks width height
  lassign [dict get $pin_tracks $layer] offset pitch
  set step [expr {$pitch * $spacing}]
  set start [expr {$centre - $step * ([llength $bits] - 1) / 2.0}]
  foreach bit $bits {
    set along [expr {$offset + round(($start - $offset) / $pitch) * $pitch}]
    switch $edge {
      east  { set location [list $width $along]; set size {0.192 0.024} }
      west  { set location [list 0.0 $along];    set size {0.192 0.024} }
      north { set location [list $along $height]; set size {0.018 0.192} }
      south { set location [list $along 0.0];    set size {0.018 0.192} }
    }
    place_pin -pin_name $bit -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set start [expr {$start + $step}]
  }
}

if {[info exists pin_groups]} {
  foreach group $pin_groups {
    lassign $group edge layer centre spacing names
    place_group [group_bits $block $names] $edge $layer $centre $spacing
  }
} else {
  set pin_tracks [dict create $pin_layer [list 0.012 $pin_track]]
  place_group [group_bits $block $dispatch_pins] $pin_edge $pin_layer [expr {0.75 * $height}] $pin_spacing
  place_group [group_bits $block $return_pins]   $pin_edge $pin_layer [expr {0.25 * $height}] $pin_spacing
  place_group [group_bits $block $service_pins]  $pin_edge $pin_layer [expr {0.50 * $height}] $pin_spacing
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master \
  -endcap_master $tap_master -halo_width_x $macro_halo -halo_width_y $macro_halo

check_macros {R0 MY}
save_stage floorplan
