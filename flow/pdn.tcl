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
}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

check_supplies
save_stage pdn
