# ============================================================================
# views_boundary.tcl : boundary paths by partition models or flat
# ============================================================================

set checks_dir [file normalize [file dirname [info script]]/../checks]
source $checks_dir/common.tcl

set analysis [setting BOUNDARY_ANALYSIS]
set corner   [setting BOUNDARY_CORNER]
set mode     [setting BOUNDARY_MODE]
puts "boundary: dobelet_a2a, $analysis analysis, mode $mode, corner $corner"

# ============================================================================
# Design
# ============================================================================

# Both analyses read the top's netlist and SPEF, and the constraints that
# the top's sign-off wrote out for this mode and corner, so that each port
# counts from the same reference register in both. Flat timing counts the
# mean clock arrival over every register of the block, the top's sign-off
# over its own, and the two differ by 4 ps at SS and 8 ps at FF. The model
# analysis links the partitions to their Liberty views, the flat one to
# their netlists and SPEF, and adds the partitions' settings on inner pins.
set reports [setting CHECK_REPORT_DIR]
file mkdir $reports
# The written constraints are in ns and fF, the session's in ps and fF.
set constraints $reports/${analysis}_${mode}_$corner.sdc
set channel [open [input_file [setting BOUNDARY_SDC]]]
set text [read $channel]
close $channel
set channel [open $constraints w]
puts $channel "set_cmd_units -time ns -capacitance fF"
puts $channel $text
puts $channel "set_cmd_units -time ps -capacitance fF"
close $channel

if {$analysis eq "model"} {
  read_corner_libraries $corner
  foreach library [setting BOUNDARY_LIBERTY] {
    read_liberty [input_file $library]
  }
  read_verilog [input_file [setting CHECK_TOP_NETLIST]]
  link_design dobelet_a2a
  check_linked

  set spef [spef_file CHECK_TOP_SPEF $corner]
  if {$spef eq ""} {
    error "the boundary models are compared on extracted parasitics only"
  }
  read_parasitics $spef
  source $constraints
  read_parasitics $spef
  check_annotation
} elseif {$analysis eq "flat"} {
  set ::env(CHECK_MODE)    $mode
  set ::env(CHECK_CORNER)  $corner
  set ::env(CHECK_TOP_SDC) $constraints
  source $checks_dir/flat_load.tcl
  if {[llength $::estimates]} {
    error "flat timing without parasitics: [join $::estimates {, }]"
  }
} else {
  error "unknown analysis $analysis"
}
check_constrained

# ============================================================================
# Boundary pins
# ============================================================================

set partitions [concat [get_cells -quiet -filter "ref_name == a2a_bucket" *] \
                       [get_cells -quiet -filter "ref_name == a2a_switch" *]]
set prefixes {}
foreach cell $partitions {
  lappend prefixes "[get_full_name $cell]/"
}
puts "boundary: partitions [join [lmap cell $partitions {get_full_name $cell}] {, }]"
if {[llength $partitions] == 0} {
  error "no a2a_bucket or a2a_switch instance in the top"
}

proc in_partition {name} {
  foreach prefix $::prefixes {
    if {[string first $prefix $name] == 0} {
      return 1
    }
  }
  return 0
}

# Where a path starts or ends: a port, a partition or the top's own logic
proc place {pin} {
  set name [get_full_name $pin]
  if {[in_partition $name]} {
    return partition
  }
  if {[string first / $name] < 0 && [llength [get_ports -quiet $name]]} {
    return port
  }
  return top
}

# Partition pins: the clock, data inputs and outputs
set partition_clock  {}
set partition_inputs {}
set partition_outputs {}
foreach cell $partitions {
  foreach pin [get_pins -of_objects $cell] {
    set name [lindex [split [get_full_name $pin] /] end]
    if {$name eq "clk"} {
      lappend partition_clock $pin
    } elseif {[get_property $pin direction] eq "input"} {
      lappend partition_inputs $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend partition_outputs $pin
    }
  }
}

# Registers of the top, and inside the partitions for the flat analysis
set top_launch   {}
set inner_launch {}
foreach pin [all_registers -clock_pins] {
  if {[in_partition [get_full_name $pin]]} {
    lappend inner_launch $pin
  } else {
    lappend top_launch $pin
  }
}

set inputs  [get_ports -filter "direction == input && name != clk" *]
set outputs [get_ports -filter "direction == output" *]

puts [format "boundary: %d partition inputs, %d outputs, %d top registers, %d partition registers" \
  [llength $partition_inputs] [llength $partition_outputs] [llength $top_launch] [llength $inner_launch]]
if {$analysis eq "flat" && [llength $inner_launch] == 0} {
  error "no register inside the partitions"
}

# ============================================================================
# Path classes
# ============================================================================

# A model launches at its clock pin and captures at its input pin. Flat,
# the same paths run from the registers inside the partitions and end at
# any check inside them: registers, clock gates and the SRAM macros. Each
# class keeps the paths whose start and end lie where it says.
if {$analysis eq "model"} {
  set launch [list -from $partition_clock]
  set enter  [list -to $partition_inputs]
} else {
  set launch [list -from $inner_launch]
  set enter  [list -through $partition_inputs]
}
set leave [list -through $partition_outputs]

set classes [list \
  top_to_partition       top       partition [concat [list -from $top_launch] $enter] \
  partition_to_top       partition top       [concat $launch $leave] \
  partition_to_partition partition partition [concat $launch $leave $enter] \
  port_to_partition      port      partition [concat [list -from $inputs] $enter] \
  partition_to_port      partition port      [concat $launch $leave [list -to $outputs]] \
  through_partition      any       any       [list -through $partition_inputs -through $partition_outputs]]

set table [open $reports/${analysis}_${mode}_$corner.tsv.new w]
puts $table "analysis\tmode\tcorner\tclass\tcheck\tslack\tviolations\tstartpoint\tendpoint"

foreach {class from to options} $classes {
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths {*}$options -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]
    set worst ""
    set violations 0
    foreach end $ends {
      set start_pin [get_property $end startpoint]
      set end_pin   [get_property $end endpoint]
      if {($from ne "any" && [place $start_pin] ne $from) || ($to ne "any" && [place $end_pin] ne $to)} {
        continue
      }
      set slack [get_property $end slack]
      if {$slack <= 0.0} {
        incr violations
      }
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name $start_pin] [get_full_name $end_pin]]
      }
    }
    if {$worst eq ""} {
      puts [format "boundary: %-24s %-5s no path" $class $check]
      puts $table "$analysis\t$mode\t$corner\t$class\t$check\tnone\t0\t-\t-"
      continue
    }
    lassign $worst slack start end
    puts [format "boundary: %-24s %-5s %+8.1f ps, %4d endpoints at or below zero, %s -> %s" \
      $class $check $slack $violations $start $end]
    puts $table [format "%s\t%s\t%s\t%s\t%s\t%.2f\t%d\t%s\t%s" $analysis $mode $corner $class $check $slack $violations $start $end]
  }
}

# ============================================================================
# Slew limits
# ============================================================================

# A model's pins carry no slew limit, so the top timed by models does not
# see a slow edge at the first cell inside a partition.
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 2
set text [sta::redirect_string_end]
set over {}
foreach line [split $text \n] {
  if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
    lappend over $pin
  }
}
if {[llength $over] != [sta::max_slew_violation_count]} {
  error "report_check_types listed [llength $over] slew violations, the timer counts [sta::max_slew_violation_count]"
}
set inside 0
foreach pin $over {
  incr inside [in_partition $pin]
}
set slack [sta::max_slew_check_slack]
if {abs($slack) > 1e9} {
  error "no pin has a slew limit"
}
set worst [expr {[llength $over] ? [lindex $over 0] : "-"}]
puts [format "boundary: %-24s %-5s %+8.1f ps, %4d pins over the limit, %d of them inside the partitions, worst %s" \
  max_slew slew $slack [llength $over] $inside $worst]
puts $table [format "%s\t%s\t%s\t%s\t%s\t%.2f\t%d\t%s\t%s" $analysis $mode $corner max_slew slew $slack [llength $over] - $worst]

close $table
if {$::failures == 0} {
  file rename -force $reports/${analysis}_${mode}_$corner.tsv.new $reports/${analysis}_${mode}_$corner.tsv
}

finish boundary
