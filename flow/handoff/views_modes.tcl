# ============================================================================
# views_modes.tcl : Liberty models of each mode against func
# ============================================================================

lassign $argv design models out modes corners
if {[llength $argv] != 5} {
  puts "views_modes: usage DESIGN MODEL_DIR OUT_DIR MODES CORNERS"
  exit 2
}

# The func model of every corner is handed off. Another mode's model is
# handed off where one of its arcs differs from func's, or one of its values
# by 0.01 ps or more. Smaller steps are rounding between two timer runs.
set resolution 0.01

# Arcs and table values of a model, in file order. A table's rows may run
# over several lines.
proc tables {file} {
  if {![file isfile $file] || [file size $file] == 0} {
    error "$file is missing or empty"
  }
  set channel [open $file]
  set pin    ""
  set arc    ""
  set kind   ""
  set values ""
  set open   0
  set found  {}
  while {[gets $channel line] >= 0} {
    regexp {pin\("([^"]+)"\)} $line -> pin
    regexp {timing_type\s*:\s*(\w+)} $line -> arc
    regexp {^\s*(\w+)\(\w+\)\s*\{} $line -> kind
    if {[regexp {values\((.*)$} $line -> rest]} {
      set open 1
      set values ""
      set line $rest
    }
    if {$open} {
      append values $line
      if {[string first ");" $line] >= 0} {
        set open 0
        set numbers [regexp -all -inline {[-+0-9.eE]+} [string map {"\\" ""} [lindex [split $values ")"] 0]]]
        lappend found [list $pin $arc $kind] $numbers
      }
    }
  }
  close $channel
  if {[llength $found] == 0} {
    error "$file holds no timing table"
  }
  return $found
}

file mkdir $out
set report [open $out/${design}_modes.rpt.new w]
proc row {mode corner view content} {
  puts $::report [format "%-6s  %-6s  %-10s  %s" $mode $corner $view $content]
}
row mode corner view content

foreach corner $corners {
  set reference [tables $models/${design}_func_$corner.lib]
  set count [expr {[llength $reference] / 2}]
  file copy -force $models/${design}_func_$corner.lib $out/${design}_func_$corner.lib
  row func $corner "handed off" "$count tables"

  foreach mode $modes {
    if {$mode eq "func"} {
      continue
    }
    set target $out/${design}_${mode}_$corner.lib
    file delete $target
    set other [tables $models/${design}_${mode}_$corner.lib]

    set arcs_func  {}
    set arcs_other {}
    foreach {key values} $reference {
      lappend arcs_func $key
    }
    foreach {key values} $other {
      lappend arcs_other $key
    }
    if {$arcs_func ne $arcs_other} {
      file copy $models/${design}_${mode}_$corner.lib $target
      row $mode $corner "handed off" "arcs differ from func"
      continue
    }

    set differ  0
    set largest 0.0
    set where   ""
    foreach {key values} $reference {key_other values_other} $other {
      set step 0.0
      foreach value $values value_other $values_other {
        set step [expr {max($step, abs($value - $value_other))}]
      }
      if {$step >= $resolution} {
        incr differ
        if {$step > $largest} {
          set largest $step
          set where   [join $key " "]
        }
      }
    }
    if {$differ == 0} {
      row $mode $corner "as func" "same arcs, values within $resolution ps, not handed off"
      continue
    }
    file copy $models/${design}_${mode}_$corner.lib $target
    row $mode $corner "handed off" [format "%d of %d tables differ from func, at most %.2f ps (%s)" $differ $count $largest $where]
  }
}
close $report
file rename -force $out/${design}_modes.rpt.new $out/${design}_modes.rpt
