# ============================================================================
# top_bumps.tcl : bump feed points on the M9 straps
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set half  [expr {$::env(BUMP_PAD) / 2.0}]

# M9 straps by net
set straps {}
foreach net {VDD VSS} {
  dict set straps $net {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      dict lappend straps $net [list [expr {double([$wire xMin]) / $dbu}] [expr {double([$wire xMax]) / $dbu}] \
                                     [expr {double([$wire yMin]) / $dbu}] [expr {double([$wire yMax]) / $dbu}]]
    }
  }
}

# Feed points under each pad
# A pad feeds every strap of its net that it covers, at five points along
# the strap. One point a bump would read several times the real drop.
set sources {VDD {} VSS {}}
foreach bump $::bumps {
  lassign $bump net bump_x bump_y
  set found 0
  foreach strap [dict get $straps $net] {
    lassign $strap x_min x_max y_min y_max
    if {$x_min < $bump_x - $half || $x_max > $bump_x + $half} {
      continue
    }
    foreach step {-0.8 -0.4 0.0 0.4 0.8} {
      set y [expr {$bump_y + $step * $half}]
      if {$y >= $y_min && $y <= $y_max} {
        dict lappend sources $net [format {["M9", %.3f, %.3f]} [expr {($x_min + $x_max) / 2.0}] $y]
        set found 1
      }
    }
  }
  if {!$found} {
    utl::error FLW 980 [format "No %s strap under the bump at %.1f, %.1f." $net $bump_x $bump_y]
  }
}

# Sign-off sources
set file [open $::env(REPORTS_DIR)/power_sources.toml w]
puts $file [format "# %d bumps at a %.1f um pitch, %.1f um pads, feed points on the M9 straps" \
  [llength $::bumps] $::env(BUMP_PITCH) $::env(BUMP_PAD)]
puts $file "\[power\]"
foreach net {VDD VSS} {
  puts $file "sources.$net = \["
  puts $file "  [join [dict get $sources $net] ",\n  "],"
  puts $file "\]"
}
close $file
puts "top_bumps: [llength $::bumps] bumps, [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS feed points"
