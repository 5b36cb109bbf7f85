# ============================================================================
# bucket_macros.tcl : bank columns of a2a_bucket on the switch edge
# ============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set master [[ord::get_db] findMaster fakeram_256x64]

# Macros by bank
# The bank index is the first number after "bank" in the instance name, and
# the wrapper's name ends in _lo (bits 63 to 0) or _hi (bits 127 to 64).
set banks {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $master} {
    continue
  }
  set name [$inst getName]
  if {![regexp {bank\D*(\d+)} $name -> bank]} {
    utl::error FLW 920 "Macro $name names no bank."
  }
  if {![regexp {_(lo|hi)\.} $name -> half]} {
    utl::error FLW 923 "Macro $name is neither low nor high."
  }
  if {[dict exists $banks $bank $half]} {
    utl::error FLW 921 "Bank $bank has two $half macros."
  }
  dict set banks $bank $half $name
}

# Placement grid
# Columns start on the 0.054 um site grid. Macro rows start on multiples of
# 2.16 um, the common multiple of the 0.27 um row and the 0.048 um M4 pitch,
# so the macros' M4 pins sit on tracks.
set site         0.054
set macro_row    2.16
set channel      $::env(COLLAR_CHANNEL)
set core_left    [expr {double([$core xMin]) / $dbu}]
set core_right   [expr {double([$core xMax]) / $dbu}]
set core_bottom  [expr {double([$core yMin]) / $dbu}]
set macro_width  [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set high_bottom  [expr {$core_bottom + ceil($macro_height / $macro_row) * $macro_row}]

# Bank columns
# Even banks are mirrored (MY), so each pair's pin edges face one collar
# channel. The low macro stands on the core edge and the high one above it.
set x $core_left
foreach bank [lsort -integer [dict keys $banks]] {
  if {$bank % 2 == 0} {
    set orient MY
  } else {
    set orient R0
    set x [expr {$x + $channel}]
  }
  set x [expr {ceil($x / $site - 1e-6) * $site}]
  if {$x + $macro_width > $core_right + 1e-6} {
    utl::error FLW 922 "Bank $bank does not fit in the core width."
  }
  place_macro -macro_name [dict get $banks $bank lo] -location [list $x $core_bottom] -orientation $orient
  place_macro -macro_name [dict get $banks $bank hi] -location [list $x $high_bottom] -orientation $orient
  set x [expr {$x + $macro_width}]
}
