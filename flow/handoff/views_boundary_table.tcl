# ============================================================================
# views_boundary_table.tcl : boundary models against flat timing
# ============================================================================

lassign $argv reports corners margin
if {[llength $argv] != 3 || ![string is double -strict $margin]} {
  puts "views_boundary_table: usage REPORT_DIR CORNERS MARGIN"
  exit 2
}

set rows {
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
set header "analysis\tcorner\tclass\tcheck\tslack\tviolations\tstartpoint\tendpoint"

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
    if {[llength $fields] != 8} {
      error "$file: unparsed line: $line"
    }
    lassign $fields analysis corner class check slack violations start end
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
show [format "%-6s  %-5s  %-22s  %9s  %9s  %10s  %6s  %6s  %s" \
  corner check class model flat model-flat model flat "worst flat path or pin"]
foreach corner $corners {
  set model [read_table $reports/model_$corner.tsv]
  set flat  [read_table $reports/flat_$corner.tsv]
  foreach {check class} $rows {
    foreach analysis {model flat} {
      if {![dict exists [set $analysis] $class $check]} {
        error "$class $check is missing from $analysis\_$corner.tsv"
      }
    }
    lassign [dict get $model $class $check] model_slack model_count
    lassign [dict get $flat $class $check] flat_slack flat_count flat_start flat_end
    set path [expr {$flat_start eq "-" ? $flat_end : "$flat_start -> $flat_end"}]
    if {$model_slack eq "none" && $flat_slack eq "none"} {
      show [format "%-6s  %-5s  %-22s  %9s  %9s  %10s  %6d  %6d  %s" $corner $check $class none none - 0 0 -]
      continue
    }
    if {$model_slack eq "none" || $flat_slack eq "none"} {
      show [format "%-6s  %-5s  %-22s  %9s  %9s  %10s  %6d  %6d  %s  FAIL, in one analysis alone" \
        $corner $check $class [figure $model_slack] [figure $flat_slack] - $model_count $flat_count $path]
      incr failures
      continue
    }
    # The models are optimistic where their worst slack exceeds the flat one
    # by more than the margin.
    set difference [expr {$model_slack - $flat_slack}]
    set note ""
    if {$difference > $margin} {
      set note "  OPTIMISTIC"
      incr failures
    }
    show [format "%-6s  %-5s  %-22s  %+9.1f  %+9.1f  %+10.1f  %6d  %6d  %s%s" \
      $corner $check $class $model_slack $flat_slack $difference $model_count $flat_count $path $note]
  }
}

if {$failures} {
  show "boundary_models: FAIL, the models are more than $margin ps optimistic, or miss paths, in $failures rows"
} else {
  show "boundary_models: PASS, no row is more than $margin ps optimistic"
}
close $output
file rename -force $reports/boundary.rpt.new $reports/boundary.rpt
exit [expr {$failures > 0}]
