# ============================================================================
# switch_pins.tcl : a2a_switch pins by side and order
# ============================================================================

source [file join [file dirname [info script]] pin_order.tcl]

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set die_width  [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set inset      $::env(CORE_INSET)

# Bucket face
set face   [bucket_face [expr {[port_width bkt_rd_en] / 4}] [expr {[port_width bkt_rpt_count] / 4}]]
set places [face_slots [llength $face] $::env(BUCKET_WIDTH)]
set widths [bus_widths $face]

# Bucket faces
# Buckets 0 and 1 stand on the north face and 2 and 3, mirrored about x (MX),
# on the south face, at the same x. The east buckets are BUCKET_PITCH along.
foreach source {0 1 2 3} {
  set edge    [expr {$source < 2 ? "north" : "south"}]
  set offset  [expr {$source % 2 ? $::env(BUCKET_PITCH) : 0.0}]
  set names   {}
  set shifted {}
  foreach name $face place $places {
    lappend names   [switch_pin $name $source $widths]
    lappend shifted [expr {$place + $offset}]
  }
  place_row $names $shifted $edge M5
}

# Egress
# Port 0 leaves on the north face and port 3 on the south face of the last
# EGRESS_ZONE um, beyond the buckets, and ports 2 and 1 on the east face.
# run stands in the middle of the east face although it comes from the top's
# west column. It only gates the egress valids, and from the west face its
# path across the strip took 213 ps of the 193 ps that its budget leaves.
set zone_low  [expr {$die_width - $::env(EGRESS_ZONE)}]
set zone_high [expr {$die_width - $inset}]
if {$zone_low < $::env(BUCKET_PITCH) + $::env(BUCKET_WIDTH)} {
  utl::error FLW 914 "The egress zone overlaps the east buckets."
}
foreach port {0 1 2 3} {
  set link($port) [expand [list egr${port}_valid egr${port}_dest egr${port}_src egr${port}_credit egr${port}_data]]
}
place_row $link(0) [slots [llength $link(0)] $zone_low $zone_high] north M5
place_row $link(3) [slots [llength $link(3)] $zone_low $zone_high] south M5
set east   [concat $link(2) $link(1)]
set low    $inset
set high   [expr {$die_height - $inset}]
set middle [expr {($low + $high) / 2.0}]
place_row $east [slots [llength $east] $low $high 0.48] east M4
place_row run [slots 1 [expr {$middle - 0.24}] [expr {$middle + 0.24}]] east M4

# Top face
# The clock stands in the middle of the west face, where the top's trunk
# arrives at the height of the strip.
set inputs  [expand {scan_in scan_en test_mode rst cluster top_hold top_bist_mode top_bist_ce
                     top_bist_we top_bist_addr top_bist_pat top_bist_cmp top_bist_clear}]
set outputs [expand {drain_active layer_done top_busy top_rpt_valid top_rpt_dest top_rpt_count
                     top_rpt_done top_err top_hold_ack top_hold_busy top_bist_fail scan_out}]
set west    [concat $inputs $outputs]
place_row $west [slots [llength $west] $low $high 0.48] west M4
place_row clk [slots 1 [expr {$middle - 0.24}] [expr {$middle + 0.24}]] west M4

check_placed
