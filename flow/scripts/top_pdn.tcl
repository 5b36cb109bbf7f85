# ============================================================================
# top_pdn.tcl : top power grid, M8 and M9 mesh under the bumps
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Bumps
# ============================================================================

# A square grid of BUMP_PITCH, centered on the die, VDD where the column and
# row numbers add up to an even number and VSS elsewhere. top_bumps.tcl
# writes the feed points on the M9 straps for sign-off.
set pitch      $::env(BUMP_PITCH)
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set columns    [expr {int(floor($die_width / $pitch))}]
set rows       [expr {int(floor($die_height / $pitch))}]
set first_x    [expr {($die_width - ($columns - 1) * $pitch) / 2.0}]
set first_y    [expr {($die_height - ($rows - 1) * $pitch) / 2.0}]

set ::bumps {}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
    lappend ::bumps [list $net [expr {$first_x + $i * $pitch}] [expr {$first_y + $j * $pitch}]]
  }
}

# Mesh straps
# MESH_PAIRS strap pairs per bump pitch on M8 and M9, VDD a quarter strap
# pitch before each bump line and VSS a quarter after it, so every bump has
# straps of its own net under its pad. pdngen starts each pair with VSS and
# counts the offset to the strap's center.
set mesh_pitch  [expr {$pitch / $::env(MESH_PAIRS)}]
set mesh_width  $::env(MESH_WIDTH)
set mesh_gap    [expr {$mesh_pitch / 2.0 - $mesh_width}]
proc mesh_offset {first low pitch} {
  set center [expr {$first + $pitch / 4.0 - $low}]
  return [expr {$center - floor($center / $pitch) * $pitch}]
}
set m9_offset [mesh_offset $first_x [expr {double([$core xMin]) / $dbu}] $mesh_pitch]
set m8_offset [mesh_offset $first_y [expr {double([$core yMin]) / $dbu}] $mesh_pitch]

# ============================================================================
# Core grid
# ============================================================================

# M1 to M6 follow the partitions' own grid, so the two levels look alike.
# M9 carries the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0     -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0     -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.12  -pitch 5.4  -offset 0.300 -spacing 0.072
add_pdn_stripe  -grid core -layer M6 -width 0.288 -pitch 5.4  -offset 0.513 -spacing 0.096
add_pdn_stripe  -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.428 -spacing 4.856
add_pdn_stripe  -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $m8_offset -spacing $mesh_gap
add_pdn_stripe  -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $m9_offset -spacing $mesh_gap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's own via arrays break the cut spacing above M6: V6 and V7 cuts
# need a pitch of 0.078 um, and V8 cuts 0.114 um, or the layout fails DRC.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Partitions
# ============================================================================

# The partitions' supply pins are their M6 straps, which the top's M7 straps
# cross. The halo keeps the top's lower straps off their edges.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {a2a_bucket a2a_switch} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
