# ============================================================================
# bucket_pins.tcl : a2a_bucket pins by side and order
# ============================================================================

source [file join [file dirname [info script]] pin_order.tcl]

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set inset     $::env(CORE_INSET)

# Ingress on the outer edge
set ingress [expand {ing_valid ing_ready ing_head ing_dest ing_data}]
place_row $ingress [slots [llength $ingress] $inset [expr {$die_width - $inset}]] north M5

# Switch face
set face [bucket_face [port_width rd_en] [port_width rpt_count]]
place_row $face [face_slots [llength $face] $die_width] south M5

# Top pins in the face window
# The clock sits in the middle of the edge, where the top's trunk meets it.
set own [expand {scan_in scan_en test_mode clk run scan_out}]
place_row $own [window_slots [llength $own] $die_width] south M5

check_placed
