# ============================================================================
# views_boundary_table.tcl : boundary models against flat timing
# ============================================================================

lassign $argv reports modes corners margin pessimism level
if {[llength $argv] != 6 || ![string is double -strict $margin] || ![string is double -strict $pessimism] ||
    $level ni {partitions block}} {
  puts "views_boundary_table: usage REPORT_DIR MODES CORNERS MARGIN PESSIMISM partitions|block"
  exit 2
}

# Classes of the partitions' views inside the top, and of the block's own
# view at its ports
set partition_rows {
  setup top_to_partition
  setup partition_to_top
  setup partition_to_partition
  setup port_to_partition
  setup partition_to_port
  setup through_partition
  hold  top_to_partition
  hold  partition_to_top
  hold  partition_to_partition
  hold  port_to_partition
  hold  partition_to_port
  hold  through_partition
  slew  max_slew
}
set block_rows {
  setup input_to_register
  setup register_to_output
  setup input_to_output
  hold  input_to_register
  hold  register_to_output
  hold  input_to_output
}
set rows [expr {$level eq "block" ? $block_rows : $partition_rows}]
set header "analysis\tmode\tcorner\tclass\tcheck\tslack\tviolations\tstartpoint\tendpoint"

proc read_table {file} {
  if {![file isfile $file]} {
    error "$file is missing"
  }
  set channel [open $file]
  gets $channel first
  if {$first ne $::header} {
    error "$file has no header"
  }
  set found {}
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 9} {
      error "$file: unparsed line: $line"
    }
    lassign $fields analysis mode corner class check slack violations start end
    if {($slack ne "none" && ![string is double -strict $slack]) || ![string is integer -strict $violations]} {
      error "$file: unparsed line: $line"
    }
    dict set found $class $check [list $slack $violations $start $end]
  }
  close $channel
  return $found
}

proc figure {slack} {
  return [expr {$slack eq "none" ? "none" : [format %+.1f $slack]}]
}

set output [open $reports/boundary.rpt.new w]
proc show {line} {
  puts $line
  puts $::output $line
}

set failures 0
show [format "%-6s  %-6s  %-5s  %-22s  %9s  %9s  %10s  %6s  %6s  %s" \
  mode corner check class model flat model-flat model flat "worst flat path or pin"]
foreach mode $modes {
  foreach corner $corners {
    set model [read_table $reports/model_${mode}_$corner.tsv]
    set flat  [read_table $reports/flat_${mode}_$corner.tsv]
    foreach {check class} $rows {
      foreach analysis {model flat} {
        if {![dict exists [set $analysis] $class $check]} {
          error "$class $check is missing from $analysis\_${mode}_$corner.tsv"
        }
      }
      lassign [dict get $model $class $check] model_slack model_count
      lassign [dict get $flat $class $check] flat_slack flat_count flat_start flat_end
      set path [expr {$flat_start eq "-" ? $flat_end : "$flat_start -> $flat_end"}]
      if {$model_slack eq "none" && $flat_slack eq "none"} {
        show [format "%-6s  %-6s  %-5s  %-22s  %9s  %9s  %10s  %6d  %6d  %s" $mode $corner $check $class none none - 0 0 -]
        continue
      }
      if {$model_slack eq "none" || $flat_slack eq "none"} {
        show [format "%-6s  %-6s  %-5s  %-22s  %9s  %9s  %10s  %6d  %6d  %s  FAIL, in one analysis alone" \
          $mode $corner $check $class [figure $model_slack] [figure $flat_slack] - $model_count $flat_count $path]
        incr failures
        continue
      }
      # A model is optimistic where its worst slack exceeds the flat one by
      # more than the margin, and too pessimistic where it falls short by
      # more than the bound. The slew row is shown alone, since flat timing
      # also reaches the pins inside the partitions, which each partition's
      # own sign-off holds to their limits.
      set difference [expr {$model_slack - $flat_slack}]
      set note ""
      if {$check eq "slew"} {
        set note "  (not judged)"
      } elseif {$difference > $margin} {
        set note "  OPTIMISTIC"
        incr failures
      } elseif {$difference < -$pessimism} {
        set note "  PESSIMISTIC"
        incr failures
      }
      show [format "%-6s  %-6s  %-5s  %-22s  %+9.1f  %+9.1f  %+10.1f  %6d  %6d  %s%s" \
        $mode $corner $check $class $model_slack $flat_slack $difference $model_count $flat_count $path $note]
    }
  }
}

if {$failures} {
  show "boundary_models: FAIL in $failures rows: more than $margin ps optimistic, more than $pessimism ps pessimistic, or in one analysis alone"
} else {
  show "boundary_models: PASS, no row is more than $margin ps optimistic or $pessimism ps pessimistic"
}
close $output
file rename -force $reports/boundary.rpt.new $reports/boundary.rpt
exit [expr {$failures > 0}]
