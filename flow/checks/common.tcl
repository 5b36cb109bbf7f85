# ============================================================================
# common.tcl : shared procedures of the own checks
# ============================================================================

set ::checks    0
set ::failures  0
set ::estimates {}

# Result line
proc verdict {name pass figure} {
  puts [format "%-4s  %-32s  %s" [expr {$pass ? "PASS" : "FAIL"}] $name $figure]
  incr ::checks
  if {!$pass} {
    incr ::failures
  }
}

# Setting from the make fragment
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

# Input file, which must exist and hold something
proc input_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "input $path is missing or empty"
  }
  return $path
}

# ============================================================================
# Liberty
# ============================================================================

# Kit cells of every threshold voltage at one corner, and the SRAM. The
# sequential files come from run-time copies without the clock gates' when
# conditions (see checks.mk).
proc corner_libraries {corner} {
  set kit  [setting CHECK_LIB_DIR]
  set seq  [setting CHECK_SEQ_DIR]
  set libs {}
  foreach vt {L R SL} {
    lappend libs $kit/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend libs $kit/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    lappend libs $kit/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend libs $kit/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend libs $seq/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  lappend libs $kit/fakeram_256x64.lib
  return $libs
}

proc read_corner_libraries {corner} {
  suppress_msg 1212
  foreach lib [corner_libraries $corner] {
    read_liberty [input_file $lib]
  }
}

# ============================================================================
# Netlist and parasitics
# ============================================================================

# Every leaf instance must be a Liberty cell; a black box fails.
proc check_linked {} {
  set leaves [get_cells -hierarchical * -filter "is_hierarchical == 0"]
  set black  {}
  foreach cell $leaves {
    if {[llength [get_lib_cells -quiet -of_objects $cell]] == 0} {
      lappend black "[get_full_name $cell] ([get_property $cell ref_name])"
    }
  }
  verdict linked [expr {[llength $leaves] > 0 && [llength $black] == 0}] \
    [expr {[llength $black] ? "[llength $black] unlinked, first [join [lrange $black 0 4] {, }]" : "[llength $leaves] leaf instances, each a Liberty cell"}]
}

# SPEF path of a level at a corner; the word CORNER in the setting is
# replaced. none reads no parasitics and marks the figures as estimates.
proc spef_file {name corner} {
  set path [string map [list CORNER $corner] [setting $name]]
  if {$path eq "none"} {
    return ""
  }
  return [input_file $path]
}

# The divider is taken from the file's header, since extractors differ.
proc read_parasitics {file args} {
  set divider /
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
    if {[string match "\*D_NET*" $line]} {
      break
    }
  }
  close $channel
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}

# Every driver with a load must be annotated, across the level boundaries
# too. A driver without any load (an unused input port) has no SPEF net.
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]

  set section  ""
  set partial  0
  set unloaded 0
  set missing  {}
  set parsed   0
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set section full
      incr parsed
      continue
    }
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
      set section partial
      incr parsed
      continue
    }
    if {$section eq "full" && [regexp {^ (\S+)$} $line -> driver]} {
      if {[driver_loads $driver] == 0} {
        incr unloaded
      } else {
        lappend missing $driver
      }
    }
  }
  if {$parsed != 2} {
    error "report_parasitic_annotation gave no summary"
  }
  verdict annotated [expr {[llength $missing] == 0 && $partial == 0}] \
    [format "%d unannotated drivers with loads%s, %d partly annotated, %d unloaded drivers left out" \
      [llength $missing] [expr {[llength $missing] ? " (first [join [lrange $missing 0 4] {, }])" : ""}] $partial $unloaded]
}

proc driver_loads {name} {
  if {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    error "report_parasitic_annotation named $name, which is no pin or port"
  }
  if {[llength $net] == 0 || $net eq "NULL"} {
    return 0
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $loads] + [llength $outputs]}]
}

# ============================================================================
# Constraints
# ============================================================================

# Unclocked registers, unconstrained endpoints, combinational loops and
# clock definitions must be clean. Input delays are left out, because the
# resets are bound by set_max_delay instead.
proc check_constrained {} {
  sta::redirect_string_begin
  check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
  set text [string trim [sta::redirect_string_end]]
  set problems [expr {$text eq "" ? {} : [split $text \n]}]

  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set text [string trim [sta::redirect_string_end]]
  set listed {}
  if {$text ne ""} {
    set lines [split $text \n]
    if {![regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} [lindex $lines 0] -> count]} {
      error "check_setup gave an unparsed line: [lindex $lines 0]"
    }
    foreach line [lrange $lines 1 end] {
      if {![regexp {^\s+(\S+)$} $line -> name]} {
        error "check_setup gave an unparsed line: $line"
      }
      lappend listed $name
    }
    if {[llength $listed] != $count} {
      error "check_setup counted $count unconstrained endpoints and named [llength $listed]"
    }
  }

  # check_setup counts a path delay only when its -to names the endpoint, so
  # it lists the registers that a reset alone reaches (set_max_delay -from,
  # in shift). Such an endpoint counts as constrained when a path delay binds
  # it and no path from any startpoint is unconstrained. Only the first 20 of
  # a long list, which comes from a broken SDC, are traced.
  set traced_limit 20
  set unconstrained [lrange $listed $traced_limit end]
  set bound {}
  foreach name [lrange $listed 0 [expr {$traced_limit - 1}]] {
    if {[path_delay_bound $name]} {
      lappend bound $name
    } else {
      lappend unconstrained $name
    }
  }

  set figure {}
  if {[llength $problems]} {
    lappend figure "check_setup: [join [lrange $problems 0 5] {; }]"
  }
  if {[llength $unconstrained]} {
    lappend figure "[plural [llength $unconstrained] {unconstrained endpoint}] ([name_list $unconstrained])"
  }
  if {[llength $listed] > $traced_limit} {
    lappend figure "[expr {[llength $listed] - $traced_limit}] of them not traced"
  }
  if {[llength $figure] == 0} {
    lappend figure "check_setup is clean"
  }
  if {[llength $bound]} {
    lappend figure "[plural [llength $bound] endpoint] bound by a path delay alone ([name_list $bound])"
  }
  verdict constrained [expr {[llength $problems] == 0 && [llength $unconstrained] == 0}] [join $figure {, }]
}

proc plural {count noun} {
  return "$count $noun[expr {$count == 1 ? "" : "s"}]"
}

proc name_list {names} {
  return "[join [lrange $names 0 4] {, }][expr {[llength $names] > 5 ? ", ..." : ""}]"
}

# An endpoint is bound by a path delay when one of its paths ends in a
# set_max_delay or set_min_delay and none of them is unconstrained, at
# either edge and on either side.
proc path_delay_bound {name} {
  set endpoint [get_pins -quiet $name]
  if {[llength $endpoint] == 0} {
    set endpoint [get_ports -quiet $name]
  }
  if {[llength $endpoint] != 1} {
    error "check_setup named $name, which is no single pin or port"
  }
  set bound 0
  foreach start [get_fanin -to $endpoint -startpoints_only -flat -trace_arcs timing] {
    foreach side {max min} {
      set ends [sta::find_timing_paths -from $start -to $endpoint -path_delay $side -unconstrained \
                  -group_path_count 100 -endpoint_path_count 100]
      foreach end $ends {
        if {[$end is_unconstrained]} {
          return 0
        }
        if {[$end is_path_delay]} {
          set bound 1
        }
      }
    }
  }
  return $bound
}

# ============================================================================
# End of a session
# ============================================================================

proc finish {script} {
  set note [expr {[llength $::estimates] ? " (estimate: [join $::estimates {, }])" : ""}]
  if {$::failures > 0} {
    puts "$script: FAIL, $::failures of $::checks checks failed$note"
    exit 1
  }
  puts "$script: PASS, $::checks checks$note"
  exit 0
}
