# ============================================================================
# pin_order.tcl : bucket face order and pin rows
# ============================================================================

# Bucket face, west to east
# One list serves a2a_bucket in R0 and in MX and both faces of a2a_switch.
# Each bank's read data sits on its own side of the collar channel of its
# pair, and the relayed control group sits in the middle.
proc bucket_face {banks count_width} {
  set control {}
  lappend control rst drain_done bist_hold hold_ack hold_busy busy rpt_valid rpt_done
  lappend control {*}[bits rpt_dest 4]
  lappend control {*}[bits rpt_count $count_width]
  lappend control {*}[bits rpt_row 8]
  lappend control {*}[bits rpt_bank [expr {max(1, int(ceil(log($banks) / log(2))))}]]
  lappend control {*}[bits err 4]
  lappend control bist_mode bist_ce bist_we bist_cmp bist_clear
  lappend control {*}[bits bist_addr 8]
  lappend control {*}[bits bist_pat 2]
  lappend control {*}[bits bist_fail [expr {2 * $banks}]]

  set face  {}
  set pairs [expr {($banks + 1) / 2}]
  for {set p 0} {$p < $pairs} {incr p} {
    if {$p == $pairs / 2} {
      lappend face {*}$control
    }
    foreach bank [list [expr {2 * $p}] [expr {2 * $p + 1}]] {
      if {$bank >= $banks} {
        continue
      }
      set read [list rd_en\[$bank\] {*}[bits rd_row 8 [expr {8 * $bank}]]]
      set data [bits rd_data 128 [expr {128 * $bank}]]
      if {$bank % 2 == 0} {
        lappend face {*}$read {*}$data
      } else {
        lappend face {*}$data {*}[lreverse $read]
      }
    }
  }
  if {$pairs == 1} {
    lappend face {*}$control
  }
  return $face
}

# Bit names of a bus slice
proc bits {name width {base 0}} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$name\[[expr {$base + $i}]\]"
  }
  return $names
}

# Slots of the bucket face
# The face spans the bucket's edge less 2.16 um at each end, and keeps a
# 4.8 um window in the middle for the bucket's own clock, run, test and scan
# pins, which come from the top and have no switch pin.
set ::face_window 4.8

proc face_slots {count bucket_width} {
  return [slots $count 2.16 [expr {$bucket_width - 2.16}] $::face_window]
}

proc window_slots {count bucket_width} {
  set middle [expr {$bucket_width / 2.0}]
  return [slots $count [expr {$middle - $::face_window / 2.0}] [expr {$middle + $::face_window / 2.0}]]
}

# Pin slots along an edge
# Spreads count pins evenly between low and high, each on the nearest of the
# 0.048 um M4 and M5 tracks (offset 0.012 um) and at least two tracks apart,
# leaving a window free in the middle.
proc slots {count low high {window 0.0}} {
  set pitch  0.048
  set offset 0.012
  set span   [expr {$high - $low - $window}]
  set step   [expr {$span / $count}]
  if {$step < 2 * $pitch} {
    utl::error FLW 910 "$count pins do not fit on [format %.2f $span] um at two tracks each."
  }
  set middle [expr {($low + $high) / 2.0}]
  set half   [expr {($count + 1) / 2}]
  set places {}
  for {set i 0} {$i < $count} {incr i} {
    if {$i < $half} {
      set x [expr {$middle - $window / 2.0 - ($half - $i - 0.5) * $step}]
    } else {
      set x [expr {$middle + $window / 2.0 + ($i - $half + 0.5) * $step}]
    }
    lappend places [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
  }
  return $places
}

# Pin row on one edge
# An empty name leaves its slot free. Each pin is a 0.024 um wide, 0.144 um
# long shape whose center lies 0.072 um inside the die edge.
proc place_row {names places edge layer} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set width  [expr {double([[$block getDieArea] xMax]) / $dbu}]
  set height [expr {double([[$block getDieArea] yMax]) / $dbu}]
  foreach name $names place $places {
    if {$name eq ""} {
      continue
    }
    if {[$block findBTerm $name] eq "NULL"} {
      utl::error FLW 911 "No port $name for the $edge edge."
    }
    switch $edge {
      north { set location [list $place [expr {$height - 0.072}]]; set size {0.024 0.144} }
      south { set location [list $place 0.072];                    set size {0.024 0.144} }
      east  { set location [list [expr {$width - 0.072}] $place];  set size {0.144 0.024} }
      west  { set location [list 0.072 $place];                    set size {0.144 0.024} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
}

# Bit names of ports, buses expanded
proc expand {names} {
  set block [ord::get_db_block]
  set pins  {}
  foreach name $names {
    if {[$block findBTerm $name] ne "NULL"} {
      lappend pins $name
    } else {
      lappend pins {*}[bits $name [port_width $name]]
    }
  }
  return $pins
}

# Every signal port placed
proc check_placed {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$bterm getBPins]] == 0} {
      utl::error FLW 912 "Port [$bterm getName] has no place on the edges."
    }
  }
}

# Bus widths of a bit list
proc bus_widths {names} {
  set widths {}
  foreach name $names {
    regexp {^(\w+?)(?:\[\d+\])?$} $name -> bus
    dict incr widths $bus
  }
  return $widths
}

# Switch pin of a bucket pin
# A bucket bus of width w meets bits s x w to s x w + w - 1 of the switch bus
# of four times its width. A switch bus of the bucket's own width is
# broadcast to all four buckets and stands once, at bucket 0.
proc switch_pin {bucket_pin source widths} {
  regexp {^(\w+?)(?:\[(\d+)\])?$} $bucket_pin -> bus bit
  set switch_bus   [expr {$bus eq "bist_hold" ? "bkt_hold" : "bkt_$bus"}]
  set width        [dict get $widths $bus]
  set switch_width [port_width $switch_bus]
  if {$switch_width == 4 * $width} {
    return "$switch_bus\[[expr {$source * $width + ($bit eq "" ? 0 : $bit)}]\]"
  }
  if {$switch_width != $width} {
    utl::error FLW 913 "Bucket pin $bucket_pin has no switch pin."
  }
  if {$source != 0} {
    return ""
  }
  return [expr {$bit eq "" ? $switch_bus : "$switch_bus\[$bit\]"}]
}

# Bus width of a port
proc port_width {name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} {
    return 1
  }
  set width 0
  while {[$block findBTerm "$name\[$width\]"] ne "NULL"} {
    incr width
  }
  return $width
}
