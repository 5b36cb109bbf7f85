# ============================================================================
# partition_model.tcl : Liberty view with early and late arcs
# ============================================================================

# Sourced by a view session that has linked the level, read its SPEF and
# its SDC without port delays, drivers or loads, and propagated its clocks
# from a source latency of 0. partition_model::write then writes the view.
#
# write_timing_model alone gives one clock-to-output delay per arc, the
# latest, and setup and hold constraints without derates, so a top timed by
# it was up to 23 ps optimistic in hold against flat timing. Its file is
# kept for the pins, buses, capacitances, clock-tree arcs and the load
# dependence of each delay, and the rest is measured here:
#   - setup and hold constraints with the SDC's derates, as tables of data
#     slew, since the top derates no constraint;
#   - the earliest and latest clock-to-output and through delays without
#     derates, since the top derates them, the through delays as tables of
#     the input's slew as well.
# Liberty holds one delay per arc, so each delay arc is written twice, under
# complementary conditions on the clock pin. The timer takes the earlier arc
# for hold and the later one for setup.
#
# Delays are measured with no load on the outputs and shifted onto the
# timer's own load tables. The timer keeps the reduced output nets of its
# first update, so a later set_load on a port with parasitics was partly
# ignored, and reading the SPEF again doubled the nets.
#
# The top drives each partition clock pin from a buffer beside it, which
# sees the pin's wire as a lumped capacitance in the model and as an RC
# network in flat timing, 3.4 ps slower at SS in the model. The clock arcs
# are therefore measured through that buffer as the port's driving cell,
# less the delay that the buffer has into the model's lumped pin.
#
# The top's wire from that buffer to the pin slows the pin's edge further,
# and the registers inside then clock later: in release-12 the top read
# 27.3 ps at u_switch/clk where the view had been measured at the 23.9 ps
# that the buffer gives the lumped pin from a 15 ps edge, and the view's
# arc to top_rpt_valid[3] was 0.9 ps short of flat timing at SS. The clock
# arcs and the constraints are therefore tables of the clock pin's edge as
# well: they are measured at several input slews of the buffer (clock_slews),
# each indexed by the slew that the buffer gives the lumped pin, which is
# what the top's timer reads there.

#
# The timer's load tables see a load at the output's driver, not at the end
# of the wire to the port: in release-10 the block's scan_out[20] wire
# (4.4 kohm from wire2952 to the port) took 12.7 ps more at FF for the 4 fF
# that the block's SDC sets there, and the table only 5.5 ps, so the block's
# view was 7.5 ps optimistic in setup. Each view session therefore runs a
# second session of the same script first (partition_model::probe), which
# sets probe_load fF on every output before the timer's first update and
# measures the same delays and slews. The tables are then drawn through both
# measurements: their step between no load and probe_load is the measured
# one, and their shape beyond it the timer's.

namespace eval partition_model {
  variable scripts      [file dirname [file normalize [info script]]]
  variable driver_slew  15.0
  variable clock_slews  {5.0 30.0 70.0 120.0}
  variable data_slews   {10.0 50.0 100.0 200.0}
  variable infinite     1e20
  variable probe_load   10.0
  variable probed       {}
  variable rebuild      {}
  variable pin_loads    {}
  variable offsets      {}
  variable pin_slews    {}
}

# In the probe session (PARTITION_PROBE_OUT set), every output gets the
# probe load. A caller calls this after reading its SDC and parasitics and
# before anything updates the timing.
proc partition_model::probe_load {} {
  variable probe_load
  if {[info exists ::env(PARTITION_PROBE_OUT)] && $::env(PARTITION_PROBE_OUT) ne ""} {
    set_load -pin_load $probe_load [all_outputs]
    puts "partition_model: probe session, $probe_load fF on [llength [all_outputs]] outputs"
  }
}

proc partition_model::probing {} {
  return [expr {[info exists ::env(PARTITION_PROBE_OUT)] && $::env(PARTITION_PROBE_OUT) ne ""}]
}

# Runs SCRIPT once more as a probe session in a process of its own, with the
# environment of this one, and keeps its delays for write.
proc partition_model::probe {script} {
  variable probed
  if {[probing]} {
    return
  }
  set out [file join [pwd] partition_probe_[pid].tcl]
  file delete $out
  set program [info nameofexecutable]
  set options [expr {[string match *openroad* [file tail $program]] ? {-no_init -no_splash -threads 1 -exit} : {-no_splash -exit}}]
  set ::env(PARTITION_PROBE_OUT) $out
  set failed [catch {exec $program {*}$options $script 2>@1} output]
  unset ::env(PARTITION_PROBE_OUT)
  if {![file exists $out]} {
    file delete $out
    error "partition_model: the probe session wrote no delays:\n[join [lrange [split $output \n] end-15 end] \n]"
  }
  set channel [open $out]
  set probed [read $channel]
  close $channel
  # PARTITION_PROBE_KEEP names a folder that keeps the probe's delays and log.
  if {[info exists ::env(PARTITION_PROBE_KEEP)] && $::env(PARTITION_PROBE_KEEP) ne ""} {
    file mkdir $::env(PARTITION_PROBE_KEEP)
    file copy -force $out [file join $::env(PARTITION_PROBE_KEEP) probe_[pid].tcl]
    set channel [open [file join $::env(PARTITION_PROBE_KEEP) probe_[pid].log] w]
    puts $channel $output
    close $channel
  }
  file delete $out
  if {![dict exists $probed load] || ![dict exists $probed delays] || ![dict exists $probed through]} {
    error "partition_model: the probe session's delays are incomplete"
  }
  set first [lindex [dict keys [dict get $probed delays]] 0]
  puts "partition_model: probe session measured [dict size [dict get $probed delays $first]] outputs at [dict get $probed load] fF and [dict size [dict get $probed delays]] clock edges"
}

# Port delays, drivers and loads of the SDC are left out while it is read.
proc partition_model::without_ports {script {commands {set_input_delay set_output_delay set_driving_cell set_load}}} {
  foreach command $commands {
    rename ::$command ::partition_model::sdc_$command
    proc ::$command {args} {}
  }
  set failed [catch {uplevel 1 $script} message options]
  foreach command $commands {
    rename ::$command {}
    rename ::partition_model::sdc_$command ::$command
  }
  if {$failed} {
    return -options $options $message
  }
}

# Rising delay and slew of the clock driver into a lumped load at each of
# the input slews, from a session of its own, as a dictionary of the input
# slew. The driver's delay at no load is left out, as the timer leaves it
# out of a port's driving cell.
proc partition_model::drive {cell libraries load slews} {
  variable scripts
  set folder [file join [pwd] partition_drive_[pid]]
  file mkdir $folder
  set ::env(DRIVE_FOLDER)    $folder
  set ::env(DRIVE_CELL)      $cell
  set ::env(DRIVE_LIBRARIES) $libraries
  set ::env(DRIVE_LOAD)      $load
  set ::env(DRIVE_SLEWS)     $slews
  set failed [catch {exec sta -no_splash -exit $scripts/partition_drive.tcl 2>@1} output]
  file delete -force $folder
  set found {}
  foreach line [split $output \n] {
    if {[regexp {^drive (\S+) rise (\S+) (\S+)$} $line -> slew delay edge]} {
      foreach wanted $slews {
        if {abs($wanted - $slew) < 1e-6} {
          dict set found $wanted [list $delay $edge]
        }
      }
    }
  }
  if {[dict size $found] != [llength $slews]} {
    error "partition_model: no delay of $cell into $load fF at each of $slews ps:\n$output"
  }
  return $found
}

proc partition_model::values {row} {
  return [join [lmap value $row {format %.4f $value}] ", "]
}

proc partition_model::table {indent kind template row} {
  return [join [list "$indent$kind\($template\) \{" "$indent  values(\"[values $row]\");" "$indent\}"] \n]
}

proc partition_model::table_rows {indent kind template rows} {
  set text [join [lmap row $rows {format {"%s"} [values $row]}] ", \\\n$indent         "]
  return [join [list "$indent$kind\($template\) \{" "$indent  values($text);" "$indent\}"] \n]
}

# Slack and slew of every pin, for rise and fall, early and late
proc partition_model::slacks {ports} {
  variable infinite
  set found {}
  foreach port $ports {
    set name [get_full_name $port]
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall
                      slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
      set value [get_property $port $property]
      if {$value eq "" || abs($value) >= $infinite} {
        set value ""
      }
      dict set found $name $property $value
    }
  }
  return $found
}

# ============================================================================
# Timer's model
# ============================================================================

# Loads of its table template, and for each pin its capacitance and timing
# groups (related pin, type, sense and tables)
proc partition_model::structure {file} {
  set channel [open $file]
  set loads  {}
  set pins   {}
  set pin    ""
  set group  ""
  set depth  0
  set kind   ""
  while {[gets $channel line] >= 0} {
    if {$group ne ""} {
      if {[regexp {^\s*related_pin\s*:\s*"([^"]+)";} $line -> value]} {
        dict set group related $value
      } elseif {[regexp {^\s*timing_type\s*:\s*(\w+);} $line -> value]} {
        dict set group type $value
      } elseif {[regexp {^\s*timing_sense\s*:\s*(\w+);} $line -> value]} {
        dict set group sense $value
      } elseif {[regexp {^\s*(\w+)\(\w+\)\s*\{} $line -> kind]} {
      } elseif {[regexp {^\s*values\("([^"]+)"\)} $line -> row]} {
        dict set group tables $kind [split [string map {" " ""} $row] ,]
      }
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth <= 0} {
        dict set pins $pin groups [concat [dict get $pins $pin groups] [list $group]]
        set group ""
      }
    } elseif {$loads eq "" && [regexp {^\s*index_1\("([^"]+)"\)} $line -> row]} {
      set loads [split [string map {" " ""} $row] ,]
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      dict set pins $pin capacitance ""
      dict set pins $pin groups {}
    } elseif {[regexp {^\s*bus\(} $line]} {
      set pin ""
    } elseif {$pin ne "" && [dict get $pins $pin capacitance] eq "" && [regexp {^\s*capacitance\s*:\s*([0-9.]+);} $line -> value]} {
      dict set pins $pin capacitance $value
    } elseif {$pin ne "" && [regexp {^\s*timing\(\)\s*\{} $line]} {
      set group [dict create related "" type "" sense "" tables {}]
      set depth 1
    }
  }
  close $channel
  if {[llength $loads] == 0} {
    error "partition_model: no load template in $file"
  }
  return [dict create loads $loads pins $pins]
}

# Value of a table at a load, straight beyond its ends
proc partition_model::interpolate {loads row load} {
  set last [expr {[llength $loads] - 1}]
  set index 0
  while {$index < $last - 1 && $load > [lindex $loads [expr {$index + 1}]]} {
    incr index
  }
  set x0 [lindex $loads $index]
  set x1 [lindex $loads [expr {$index + 1}]]
  set y0 [lindex $row $index]
  set y1 [lindex $row [expr {$index + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# ============================================================================
# Measurement
# ============================================================================

# Generated clocks count from the one clock port. Inputs listed as
# asynchronous get no arc, since the SDC bounds them by a path delay that
# Liberty cannot hold.
proc partition_model::write {design library liberty driver libraries {asynchronous {}} {structure_file ""}} {
  variable driver_slew
  variable data_slews
  variable clock_slews

  if {$structure_file eq ""} {
    write_timing_model -library_name $library -cell_name $design $liberty.structure
  } else {
    file copy -force $structure_file $liberty.structure
  }
  set structure [structure $liberty.structure]

  # write_timing_model leaves the outputs without their loads, so a probe
  # session sets them again and rebuilds the reduced nets with the caller's
  # command (rebuild), after an update of the timer.
  if {[probing]} {
    variable rebuild
    probe_load
    sta::worst_slack_cmd max
    uplevel #0 $rebuild
  }

  set clocks {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
      lappend clocks $clock
    }
  }
  if {[llength $clocks] != 1} {
    error "partition_model: one primary clock expected in $design, found [llength $clocks]"
  }
  set clock       [lindex $clocks 0]
  set period      [get_property $clock period]
  set clock_pin   [get_full_name [lindex [get_property $clock sources] 0]]
  set clock_ports [get_ports $clock_pin]
  set inputs      {}
  foreach port [get_ports -filter "direction == input" *] {
    set name [get_full_name $port]
    if {$name ne $clock_pin && $name ni $asynchronous} {
      lappend inputs $port
    }
  }
  set outputs [all_outputs]

  # Load pins of each input's net, without its wire (see write_liberty)
  set ::partition_model::pin_loads [dict create]
  foreach port $inputs {
    # The net that a port drives inside carries the port's name.
    set net [get_nets -quiet [get_full_name $port]]
    if {[llength $net] != 1} {
      continue
    }
    set load 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
      if {[llength $cell] != 1} {
        continue
      }
      set lib_pin [get_lib_pins -quiet "[get_full_name $cell]/[get_property $pin lib_pin_name]"]
      if {[llength $lib_pin] == 1} {
        set load [expr {$load + [get_property $lib_pin capacitance]}]
      }
    }
    dict set ::partition_model::pin_loads [get_full_name $port] $load
  }

  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold  0 [all_clocks]

  # Clock driver at each of its input slews: its delay into the model's pin,
  # which each measurement leaves out (offsets), and its edge there, which
  # indexes the clock's tables (pin_slews)
  set drives [drive $driver $libraries [dict get $structure pins $clock_pin capacitance] \
    [lsort -unique -real [concat $clock_slews [list $driver_slew]]]]
  set ::partition_model::offsets   {}
  set ::partition_model::pin_slews {}
  foreach clock_slew $clock_slews {
    lassign [dict get $drives $clock_slew] delay edge
    dict set ::partition_model::offsets $clock_slew $delay
    if {[llength $::partition_model::pin_slews] > 0 && $edge <= [lindex $::partition_model::pin_slews end]} {
      error "partition_model: $driver gives the clock pin no slower edge from $clock_slew ps ($edge ps)"
    }
    lappend ::partition_model::pin_slews $edge
  }
  set_driving_cell -lib_cell $driver -pin Y -input_transition_rise $driver_slew \
    -input_transition_fall $driver_slew $clock_ports

  # Constraints, derated, with the outputs unconstrained. The first reading
  # after new port delays gave a slack of 0 on ports that reach nothing, so
  # it is taken once and dropped. A probe session needs only the delays.
  set_input_delay 0 -clock $clock $inputs
  set_input_transition [lindex $data_slews 0] $inputs
  slacks $inputs
  set checks {}
  if {![probing]} {
    foreach clock_slew $clock_slews {
      set_driving_cell -lib_cell $driver -pin Y -input_transition_rise $clock_slew \
        -input_transition_fall $clock_slew $clock_ports
      foreach data_slew $data_slews {
        set_input_transition $data_slew $inputs
        dict set checks $clock_slew $data_slew [slacks $inputs]
      }
    }
    set_driving_cell -lib_cell $driver -pin Y -input_transition_rise $driver_slew \
      -input_transition_fall $driver_slew $clock_ports
  }
  set_input_transition [lindex $data_slews 0] $inputs

  # Through delays, without derates
  unset_timing_derate
  set_output_delay 0 -clock $clock $outputs
  set through {}
  dict for {name pin} [dict get $structure pins] {
    foreach group [dict get $pin groups] {
      if {[dict get $group type] ne "combinational"} {
        continue
      }
      # An asynchronous input's paths are bounded or false in the SDC, so
      # its delay is read from the unconstrained paths.
      set input [dict get $group related]
      if {$input in $asynchronous} {
        set_input_delay 0 -clock $clock [get_ports $input]
      }
      # At each of the constraints' data slews, since the input's edge moves
      # the delay of the cells behind it: measured at 10 ps alone, the arc
      # from u_bucket1's run pin to ing_ready was 1.9 ps short for the
      # 26.6 ps edge that the top gives that pin (boundary-3).
      foreach data_slew $data_slews {
        set_input_transition $data_slew [get_ports $input]
        foreach side {min max} {
          foreach edge {rise fall} {
            set ends [find_timing_paths -from [get_ports $input] -${edge}_to [get_ports $name] \
              -path_delay $side -group_path_count 1 -endpoint_path_count 1 -unconstrained]
            if {[llength $ends] == 0 && $side eq "min" && $input in $asynchronous} {
              set ends [find_timing_paths -from [get_ports $input] -${edge}_to [get_ports $name] \
                -path_delay max -group_path_count 1 -endpoint_path_count 1 -unconstrained]
            }
            if {[llength $ends] == 0} {
              error "partition_model: no $side $edge path from $input to $name"
            }
            set last [lindex [get_property [lindex $ends 0] points] end]
            dict set through $name $input $data_slew $side $edge [list [get_property $last arrival] \
              [get_property [get_ports $name] slew_${side}_$edge]]
          }
        }
      }
      set_input_transition [lindex $data_slews 0] [get_ports $input]
    }
  }

  # Clock-to-output delays at each clock edge, without derates, with the
  # inputs unconstrained
  unset_input_delay -clock $clock $inputs
  set delays {}
  foreach clock_slew $clock_slews {
    set_driving_cell -lib_cell $driver -pin Y -input_transition_rise $clock_slew \
      -input_transition_fall $clock_slew $clock_ports
    dict set delays $clock_slew [slacks $outputs]
  }
  set_driving_cell -lib_cell $driver -pin Y -input_transition_rise $driver_slew \
    -input_transition_fall $driver_slew $clock_ports

  if {[probing]} {
    variable probe_load
    set channel [open $::env(PARTITION_PROBE_OUT).new w]
    puts $channel [list load $probe_load delays $delays through $through]
    close $channel
    file rename -force $::env(PARTITION_PROBE_OUT).new $::env(PARTITION_PROBE_OUT)
    file delete $liberty.structure
    return [dict create checks 0 delays [dict size [dict get $delays [lindex $clock_slews 0]]] through [dict size $through]]
  }
  variable probed
  if {$probed eq ""} {
    error "partition_model: no probe session ran ahead of the view (partition_model::probe)"
  }

  set counts [write_liberty $liberty $structure $clock_pin $period $checks $delays $through]
  file delete $liberty.structure
  return $counts
}

# ============================================================================
# Liberty
# ============================================================================

# A row of data slews at each clock edge
proc partition_model::check_groups {indent name checks period} {
  variable data_slews
  variable clock_slews
  variable offsets
  if {![dict exists [dict get $checks [lindex $clock_slews 0] [lindex $data_slews 0]] $name]} {
    return {}
  }
  set groups {}
  set expected [expr {2 * [llength $data_slews] * [llength $clock_slews]}]
  foreach {type side} {setup_rising max hold_rising min} {
    set tables {}
    set found 0
    foreach {kind edge} {rise_constraint rise fall_constraint fall} {
      set rows {}
      foreach clock_slew $clock_slews {
        set offset [dict get $offsets $clock_slew]
        set row {}
        foreach data_slew $data_slews {
          set slack [dict get $checks $clock_slew $data_slew $name slack_${side}_$edge]
          if {$slack eq ""} {
            lappend row 0.0
            continue
          }
          incr found
          lappend row [expr {$side eq "max" ? $period - $slack + $offset : -$slack - $offset}]
        }
        lappend rows $row
      }
      lappend tables [table_rows "$indent    " $kind model_check $rows]
    }
    if {$found == 0} {
      continue
    }
    if {$found != $expected} {
      error "partition_model: $type of $name found at $found of $expected slews and edges"
    }
    lappend groups [join [list "${indent}timing() \{" \
      "$indent  related_pin : \"$::partition_model::clock_pin\";" \
      "$indent  timing_type : $type;" {*}$tables "$indent\}"] \n]
  }
  return $groups
}

# A delay and slew measured at no load and at the probe load, carried along
# the timer's tables: the step from the timer's value grows linearly with
# the load, as a wire's resistance times the load at its end does.
proc partition_model::shifted {loads capacitance group edge delay slew probe_delay probe_slew} {
  variable probed
  set load       [dict get $probed load]
  set cell       [dict get $group tables cell_$edge]
  set transition [dict get $group tables ${edge}_transition]
  set delay_step [expr {$delay - [interpolate $loads $cell $capacitance]}]
  set slew_step  [expr {$slew - [interpolate $loads $transition $capacitance]}]
  set delay_rate [expr {($probe_delay - [interpolate $loads $cell [expr {$capacitance + $load}]] - $delay_step) / $load}]
  set slew_rate  [expr {($probe_slew - [interpolate $loads $transition [expr {$capacitance + $load}]] - $slew_step) / $load}]
  set cells {}
  set transitions {}
  foreach index $loads value $cell edge_value $transition {
    lappend cells [expr {$value + $delay_step + $delay_rate * ($index - $capacitance)}]
    lappend transitions [expr {max(1.0, $edge_value + $slew_step + $slew_rate * ($index - $capacitance))}]
  }
  return [list $cells $transitions]
}

proc partition_model::delay_groups {indent name pin delays through period loads} {
  set groups {}
  set capacitance [dict get $pin capacitance]
  foreach group [dict get $pin groups] {
    set type [dict get $group type]
    if {$type ni {rising_edge combinational}} {
      continue
    }
    foreach {side condition} {min "!" max ""} {
      set tables {}
      foreach edge {rise fall} {
        if {$type eq "rising_edge"} {
          # A row of the load table at each clock edge
          set cells {}
          set transitions {}
          foreach clock_slew $::partition_model::clock_slews {
            set offset [dict get $::partition_model::offsets $clock_slew]
            if {![dict exists $delays $clock_slew $name]} {
              error "partition_model: no clock-to-output delay of $name"
            }
            set slack [dict get $delays $clock_slew $name slack_${side}_$edge]
            set slew  [dict get $delays $clock_slew $name slew_${side}_$edge]
            if {$slack eq ""} {
              error "partition_model: $name has a clock-to-output arc in the timer's model and no $side $edge path"
            }
            set delay [expr {($side eq "max" ? $period - $slack : $slack) - $offset}]
            if {![dict exists $::partition_model::probed delays $clock_slew $name]} {
              error "partition_model: the probe session measured no delay of $name"
            }
            set probe_slack [dict get $::partition_model::probed delays $clock_slew $name slack_${side}_$edge]
            set probe_slew  [dict get $::partition_model::probed delays $clock_slew $name slew_${side}_$edge]
            if {$probe_slack eq "" || $probe_slew eq ""} {
              error "partition_model: the probe session found no $side $edge path to $name"
            }
            set probe_delay [expr {($side eq "max" ? $period - $probe_slack : $probe_slack) - $offset}]
            lassign [shifted $loads $capacitance $group $edge $delay $slew $probe_delay $probe_slew] cell transition
            lappend cells $cell
            lappend transitions $transition
          }
          lappend tables [table_rows "$indent    " cell_$edge model_clock $cells]
          lappend tables [table_rows "$indent    " ${edge}_transition model_clock $transitions]
        } else {
          # A row of the load table at each data slew
          set cells {}
          set transitions {}
          foreach data_slew $::partition_model::data_slews {
            lassign [dict get $through $name [dict get $group related] $data_slew $side $edge] delay slew
            lassign [dict get $::partition_model::probed through $name [dict get $group related] $data_slew $side $edge] probe_delay probe_slew
            lassign [shifted $loads $capacitance $group $edge $delay $slew $probe_delay $probe_slew] cell transition
            lappend cells $cell
            lappend transitions $transition
          }
          lappend tables [table_rows "$indent    " cell_$edge model_through $cells]
          lappend tables [table_rows "$indent    " ${edge}_transition model_through $transitions]
        }
      }
      set lines [list "${indent}timing() \{" "$indent  related_pin : \"[dict get $group related]\";"]
      if {$type eq "combinational"} {
        lappend lines "$indent  timing_sense : [dict get $group sense];"
      }
      lappend lines "$indent  timing_type : $type;" "$indent  when : \"$condition$::partition_model::clock_pin\";"
      lappend groups [join [concat $lines $tables [list "$indent\}"]] \n]
    }
  }
  return $groups
}

# The timer's file with its timing groups replaced, except the clock pin's
proc partition_model::write_liberty {liberty structure clock_pin period checks delays through} {
  variable data_slews
  set ::partition_model::clock_pin $clock_pin
  set loads [dict get $structure loads]
  set pins  [dict get $structure pins]

  set channel [open $liberty.structure]
  set lines [split [read $channel] \n]
  close $channel

  set templates [join [list \
    "  lu_table_template(model_check) \{" \
    "    variable_1 : related_pin_transition;" \
    "    variable_2 : constrained_pin_transition;" \
    "    index_1(\"[values $::partition_model::pin_slews]\");" \
    "    index_2(\"[values $data_slews]\");" \
    "  \}" \
    "  lu_table_template(model_clock) \{" \
    "    variable_1 : input_net_transition;" \
    "    variable_2 : total_output_net_capacitance;" \
    "    index_1(\"[values $::partition_model::pin_slews]\");" \
    "    index_2(\"[values $loads]\");" \
    "  \}" \
    "  lu_table_template(model_through) \{" \
    "    variable_1 : input_net_transition;" \
    "    variable_2 : total_output_net_capacitance;" \
    "    index_1(\"[values $data_slews]\");" \
    "    index_2(\"[values $loads]\");" \
    "  \}"] \n]

  set output   {}
  set pin      ""
  set skipping 0
  set depth    0
  set placed   0
  set counts   [dict create checks 0 delays 0 through 0]
  foreach line $lines {
    if {$skipping} {
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth <= 0} {
        set skipping 0
      }
      continue
    }
    if {!$placed && [regexp {^\s*lu_table_template\(} $line]} {
      lappend output $templates
      set placed 1
    }
    if {[regexp {^(\s*)pin\("([^"]+)"\)\s*\{} $line -> indent name]} {
      set pin $name
      set pin_indent "$indent  "
      lappend output $line
      continue
    }
    # An input's capacitance is its whole net inside, lumped at the pin,
    # where flat timing sees the inner wire behind its resistance: the top's
    # driver then read slower in the model, which made hold 1.6 ps
    # optimistic at SS from u_bist_ctrl into u_switch in release-10. Early
    # analysis takes the load pins alone, late the whole net.
    if {$pin ne "" && $pin ne $clock_pin && [dict exists $::partition_model::pin_loads $pin]
        && [regexp {^(\s*)capacitance\s*:\s*([0-9.]+);} $line -> indent total] && $total > 0.0} {
      set early [expr {min($total, [dict get $::partition_model::pin_loads $pin])}]
      lappend output $line
      lappend output [format "%srise_capacitance_range (%.4f, %.4f);" $indent $early $total]
      lappend output [format "%sfall_capacitance_range (%.4f, %.4f);" $indent $early $total]
      continue
    }
    if {$pin ne "" && $pin ne $clock_pin && [regexp {^\s*timing\(\)\s*\{} $line]} {
      set skipping 1
      set depth 1
      continue
    }
    if {$pin ne "" && [regexp {^(\s*)\}\s*$} $line -> indent] && [string length $indent] < [string length $pin_indent]} {
      if {$pin ne $clock_pin} {
        # An input that loads nothing reads nothing, and the timer gave
        # such a port a finite slack once.
        set pin_checks {}
        if {[dict get $pins $pin capacitance] ne "" && [dict get $pins $pin capacitance] > 0.0} {
          set pin_checks [check_groups $pin_indent $pin $checks $period]
        }
        set groups [concat $pin_checks \
                           [delay_groups $pin_indent $pin [dict get $pins $pin] $delays $through $period $loads]]
        foreach group $groups {
          lappend output $group
          if {[regexp {timing_type : (setup|hold)_rising} $group]} {
            dict incr counts checks
          } elseif {[string match "*rising_edge*" $group]} {
            dict incr counts delays
          } else {
            dict incr counts through
          }
        }
      }
      set pin ""
      lappend output $line
      continue
    }
    lappend output $line
  }
  if {!$placed} {
    error "partition_model: no table template in $liberty.structure"
  }

  set channel [open $liberty w]
  puts -nonewline $channel [join $output \n]
  close $channel
  return $counts
}
