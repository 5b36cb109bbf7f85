# ============================================================================
# top_partitions.tcl : partitions on their places, pins on track
# ============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# Places from top_outline.tcl
# place_macro snaps each instance so that its pins meet the top's tracks,
# in the mirrored row too.
dict for {name place} $::partition_places {
  lassign $place x y orient
  if {[$block findInst $name] eq "NULL"} {
    utl::error FLW 963 "No partition $name."
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# Track positions by layer
# M5 pins are crossed by their x, M4 pins by their y.
set tracks {}
foreach layer {M4 M5} {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set positions [expr {$layer eq "M5" ? [$grid getGridX] : [$grid getGridY]}]
  foreach position $positions {
    dict set tracks $layer $position 1
  }
}

# Pins on track
set pins      0
set off_track {}
dict for {name place} $::partition_places {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set mpin   [lindex [[$iterm getMTerm] getMPins] 0]
    set shape  [lindex [$mpin getGeometry] 0]
    set layer  [[$shape getTechLayer] getName]
    set box    [$iterm getBBox]
    set center [expr {$layer eq "M5" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    incr pins
    if {![dict exists $tracks $layer $center]} {
      lappend off_track "$name/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $off_track] > 0} {
  utl::error FLW 964 "[llength $off_track] partition pins off track, first [lindex $off_track 0]."
}
puts "top_partitions: [dict size $::partition_places] partitions placed, $pins pins on track"
