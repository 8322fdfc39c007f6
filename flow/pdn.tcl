# ============================================================================
# pdn.tcl : supply nets, rails, straps and macro connections
# ============================================================================

source flow/common.tcl
read_stage floorplan
read_constraints

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid, M5 straps and any straps above
# ----------------------------------------------------------------------------

if {![info exists supply_pins]}    { set supply_pins $supply_layer }
if {![info exists upper_straps]}   { set upper_straps {} }
if {![info exists upper_connects]} { set upper_connects {} }

if {[llength $supply_pins]} {
  define_pdn_grid -name core -voltage_domains CORE -pins $supply_pins
} else {
  define_pdn_grid -name core -voltage_domains CORE
}
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer $supply_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
foreach strap $upper_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $supply_layer]
foreach connect $upper_connects {
  lassign $connect lower upper cut_pitch
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid core -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

# ----------------------------------------------------------------------------
# Straps at rail ends beside the macros
# ----------------------------------------------------------------------------

# A rail that stops at a macro halo is fed from one side only. Where its
# end lies further than rail_end_reach from a strap of either net, a pair is
# added one site inside the row end, so that no rail end hangs out further
# than the middle of a span between two straps.
proc strap_distance {end direction offset} {
  global strap_pitch strap_width
  if {$direction eq "west"} {
    set step [expr {floor(($end - $strap_width / 2.0 - $offset) / $strap_pitch)}]
  } else {
    set step [expr {ceil(($end + $strap_width / 2.0 - $offset) / $strap_pitch)}]
  }
  return [expr {abs($offset + $step * $strap_pitch - $end)}]
}

if {[info exists rail_end_reach]} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set second_offset [expr {$strap_offset + $strap_width + $strap_spacing}]
  set edge_offsets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    set box [$inst getBBox]
    set halo_west [expr {[$box xMin] / $dbu - $macro_halo}]
    set halo_east [expr {[$box xMax] / $dbu + $macro_halo}]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]} continue
      set row_west [expr {[$row_box xMin] / $dbu}]
      set row_east [expr {[$row_box xMax] / $dbu}]
      if {$row_east <= $halo_west && $halo_west - $row_east < $site_width} {
        set end $row_east
        set direction west
        set offset [expr {$end - $site_width - $strap_width / 2.0 - $strap_width - $strap_spacing}]
      } elseif {$row_west >= $halo_east && $row_west - $halo_east < $site_width} {
        set end $row_west
        set direction east
        set offset [expr {$end + $site_width + $strap_width / 2.0}]
      } else {
        continue
      }
      set reach [tcl::mathfunc::max [strap_distance $end $direction $strap_offset] \
        [strap_distance $end $direction $second_offset]]
      if {$reach > $rail_end_reach} {
        dict set edge_offsets [format %.3f $offset] [format "%s rail end at %.3f um, %.2f um from a strap" \
          [$inst getName] $end $reach]
      }
    }
  }
  dict for {offset reason} $edge_offsets {
    puts "rail-end straps at $offset: $reason"
    add_pdn_stripe -grid core -layer $supply_layer -width $strap_width -spacing $strap_spacing \
      -pitch $strap_pitch -offset $offset -number_of_straps 1
  }
}

# ----------------------------------------------------------------------------
# Straps across the middle of each partition
# ----------------------------------------------------------------------------

# Sign-off's drop analysis draws a partition's current at the middle of each
# of its M5 supply pins, which lies up to 6.6 um of M5 away from the nearest
# strap of the regular pitch. A pair on each given layer runs across each
# partition's middle, the VDD strap on it and the VSS strap beside it.
if {[info exists partition_master] && [info exists middle_straps]} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core_bottom [expr {[[$block getCoreArea] yMin] / $dbu}]
  set middles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    set box [$inst getBBox]
    lappend middles [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  foreach middle [lsort -unique -real $middles] {
    foreach strap $middle_straps {
      lassign $strap layer width spacing
      puts "partition middle straps on $layer at $middle um"
      add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch [expr {4 * $width}] \
        -offset [expr {$middle - $core_bottom - $width / 2.0}] -number_of_straps 1
    }
  }
}

# ----------------------------------------------------------------------------
# Macros, M5 straps down to their M4 pins
# ----------------------------------------------------------------------------

define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -orient {R0 MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers [list M4 $supply_layer]

# ----------------------------------------------------------------------------
# Partitions, their M5 supply pins from the straps above
# ----------------------------------------------------------------------------

if {[info exists partition_master]} {
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master \
    -orient {R0 MY} -halo {0 0 0 0}
  add_pdn_connect -grid partitions -layers $block_connect

  # Straps over the partitions only, between those of the whole die
  if {[info exists partition_straps]} {
    foreach strap $partition_straps {
      lassign $strap layer width spacing pitch offset
      add_pdn_stripe -grid partitions -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
    }
    foreach connect $partition_connects {
      lassign $connect lower upper cut_pitch
      if {$cut_pitch eq ""} {
        add_pdn_connect -grid partitions -layers [list $lower $upper]
      } else {
        add_pdn_connect -grid partitions -layers [list $lower $upper] -cut_pitch $cut_pitch
      }
    }
  }
}

pdngen

# ----------------------------------------------------------------------------
# Straps clear of the macro pin faces
# ----------------------------------------------------------------------------

# A strap over a macro drops vias onto its M4 supply pins, which start 48 nm
# inside the pin face. Within reach of the signal pins, such a via's M4 pad
# comes closer to the router's pin access than the M4 spacing allows.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  set box [$inst getBBox]
  set face [expr {([$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]) / $dbu}]
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $supply_layer} continue
        if {[$wire yMax] <= [$box yMin] || [$wire yMin] >= [$box yMax]} continue
        set gap [expr {max([$wire xMin] / $dbu - $face, $face - [$wire xMax] / $dbu)}]
        if {$gap < $strap_face_clearance} {
          error [format "%s strap at x %.3f um lies %.3f um from the pin face of %s" $net \
            [expr {[$wire xMin] / $dbu}] $gap [$inst getName]]
        }
      }
    }
  }
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}

check_supplies
save_stage pdn
