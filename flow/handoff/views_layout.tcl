# ============================================================================
# views_layout.tcl : DEF, netlists and LEF abstract of one level
# ============================================================================

set checks_dir [file normalize [file dirname [info script]]/../checks]
source $checks_dir/common.tcl

set design [setting HANDOFF_DESIGN]
set out    [setting HANDOFF_OUT]
puts "views_layout: $design"

read_db [input_file [setting HANDOFF_DATABASE]]
set block [ord::get_db_block]
verdict design [expr {[$block getName] eq $design}] "the database holds [$block getName]"
file mkdir $out

# ============================================================================
# Physical cells
# ============================================================================

# Fill, tap and decap cells have supply pins alone.
set used {}
foreach inst [$block getInsts] {
  dict incr used [[$inst getMaster] getName]
}
set physical {}
set physical_count 0
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![dict exists $used $name]} {
      continue
    }
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical $name
      incr physical_count [dict get $used $name]
    }
  }
}
puts "views_layout: $physical_count physical cells of [llength $physical] masters among [llength [$block getInsts]] instances"

# ============================================================================
# Views
# ============================================================================

write_def $out/$design.def
write_verilog -remove_cells $physical $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_physical.v

if {[setting HANDOFF_LEF] eq "yes"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}

# ============================================================================
# Contents
# ============================================================================

# Instance lines of the two netlists: the logical one lacks exactly the
# physical cells, and the physical one has every instance of the database.
proc instances {file} {
  set channel [open $file]
  set count 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^ \S+ (\\\S+ |\S+) \(} $line]} {
      incr count
    }
  }
  close $channel
  return $count
}
set total    [llength [$block getInsts]]
set logical  [instances $out/$design.v]
set complete [instances $out/${design}_physical.v]
verdict "netlist" [expr {$logical == $total - $physical_count}] \
  "$logical instances, [expr {$total - $physical_count}] expected"
verdict "physical netlist" [expr {$complete == $total}] "$complete instances, $total expected"

if {[setting HANDOFF_LEF] eq "yes"} {
  set channel [open $out/$design.lef]
  set text [read $channel]
  close $channel
  set pins [regexp -all -line {^\s*PIN\s} $text]
  set ports [llength [$block getBTerms]]
  verdict "lef" [expr {[regexp "MACRO $design\\M" $text] && $pins == $ports}] "$pins pins, $ports block terminals"
}

finish views_layout
