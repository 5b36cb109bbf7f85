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
  check_setup -verbose -no_clock -unconstrained_endpoints -multiple_clock -loops -generated_clocks
  set text [string trim [sta::redirect_string_end]]
  set lines [split $text \n]
  verdict constrained [expr {$text eq ""}] \
    [expr {$text eq "" ? "check_setup is clean" : "check_setup: [join [lrange $lines 0 5] {; }]"}]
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
