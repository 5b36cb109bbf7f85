# ============================================================================
# budgets.tcl : port delays of one mode, read back from the timer
# ============================================================================

# One session per mode, since OpenSTA can't drop an SDC once read. Prints,
# in ps:
#   period MODE CLOCK PERIOD
#   budget MODE PORT DIRECTION CLOCK MAX MIN NOTE
set mode $::env(TABLE_MODE)
suppress_message STA 1212
foreach library $::env(TABLE_LIBERTY) {
  read_liberty $library
}
read_db $::env(TABLE_DATABASE)
set block [ord::get_db_block]

# The SDC measures its port delays from the clock's mean arrival once the
# tree is built, as the sign-off reads it.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built  1
source $::env(TABLE_SDC)

if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-15} {
  error "budgets: the session's time unit is not ps"
}

proc ps {value} {
  set text [format %.1f $value]
  return [expr {$text eq "-0.0" ? "0.0" : $text}]
}

foreach clock [all_clocks] {
  puts "period $mode [get_name $clock] [ps [get_property $clock period]]"
}

# ============================================================================
# External delays from the timer's paths
# ============================================================================

# A path from an input shows the port's delay on its input external delay
# line, and a path to an output shows the delay, with its sign turned, on the
# output external delay line. One report covers many ports at once, because
# report_checks with -from or -to a single port takes about 50 ms on the
# switch. found holds {direction side port} -> {clock delay}.
proc read_paths {direction side ports} {
  global found
  if {![llength $ports]} {
    return
  }
  set selection [expr {$direction eq "input" ? "-from" : "-to"}]
  sta::redirect_string_begin
  report_checks $selection [get_ports $ports] -path_delay $side -format full -digits 3 \
    -group_path_count 1000000 -endpoint_path_count 1
  set text [sta::redirect_string_end]

  set role  [expr {$direction eq "input" ? "Startpoint" : "Endpoint"}]
  set port  ""
  foreach line [split $text \n] {
    if {[regexp "^$role: (\\S+) \\($direction port clocked by (\\S+)\\)\$" $line -> port clock]} {
      continue
    }
    if {[regexp "^$role: " $line]} {
      set port ""
      continue
    }
    if {$port eq "" || ![regexp "^\\s*(-?\\d+\\.\\d+)\\s+-?\\d+\\.\\d+\\s+(?:\[v^\]\\s+)?$direction external delay\$" $line -> value]} {
      continue
    }
    set delay [expr {$direction eq "input" ? $value : -$value}]
    set key [list $direction $side $port]
    if {[dict exists $found $key] && [dict get $found $key] ne [list $clock $delay]} {
      error "budgets: $port shows [dict get $found $key] and [list $clock $delay] on its $side paths"
    }
    dict set found $key [list $clock $delay]
    set port ""
  }
}

# Ports still without a path, by direction and side
proc missing {ports} {
  global found
  set open {}
  foreach port $ports {
    set direction [get_property [get_ports $port] direction]
    foreach side {max min} {
      if {![dict exists $found [list $direction $side $port]]} {
        dict lappend open [list $direction $side] $port
      }
    }
  }
  return $open
}

# A port can be missed by a report that keeps the worst path of each
# endpoint, where another port wins at every one of its endpoints, so the
# ports still open are reported again until a report finds none of them.
proc read_all {ports} {
  global found
  while {1} {
    set open [missing $ports]
    set before [dict size $found]
    dict for {key list} $open {
      read_paths {*}$key $list
    }
    if {[dict size $found] == $before} {
      return
    }
  }
}

# Every port without a path on either side
proc unread {ports} {
  return [lsort -unique [concat {*}[dict values [missing $ports]]]]
}

# ============================================================================
# Every signal port
# ============================================================================

set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_sources} {
    continue
  }
  lappend ports [$bterm getName]
}

# The paths as the SDC holds them
set found {}
read_all $ports
set blocked [unread $ports]

# Ports held by case analysis, and any port whose paths the case stops, are
# read again with the case lifted, which changes no delay. The note says
# which it was.
set held {}
foreach port $ports {
  set value [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
  if {$value ne "X"} {
    dict set held $port $value
    unset_case_analysis [get_ports $port]
  }
}
read_all $blocked

set lines {}
foreach port $clock_sources {
  lappend lines [list $port [get_property [get_ports $port] direction] source - - -]
}
foreach port $ports {
  set direction [get_property [get_ports $port] direction]
  foreach side {max min} {
    set key [list $direction $side $port]
    if {![dict exists $found $key]} {
      error "budgets: $mode: no timed $side path [expr {$direction eq "input" ? "from" : "to"}] port $port"
    }
    lassign [dict get $found $key] timed_clock($side) delay($side)
  }
  if {$timed_clock(max) ne $timed_clock(min)} {
    error "budgets: $mode: $port is timed against $timed_clock(max) for setup and $timed_clock(min) for hold"
  }
  if {[dict exists $held $port]} {
    set note "case[dict get $held $port]"
  } elseif {$port in $blocked} {
    set note untimed
  } else {
    set note -
  }
  lappend lines [list $port $direction $timed_clock(max) [ps $delay(max)] [ps $delay(min)] $note]
}

foreach line $lines {
  puts "budget $mode [join $line { }]"
}
puts "budgets: $mode, [llength $lines] ports"
