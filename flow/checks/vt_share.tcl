# ============================================================================
# vt_share.tcl : SLVT share of the cells at each level and overall
# ============================================================================

set checks_dir [file dirname [file normalize [info script]]]
source $checks_dir/common.tcl

# Limit of the specification, in percent
set share_limit 35.0

# Levels and their copies in the block
set levels [list \
  dobelet_a2a 1 [input_file [setting CHECK_TOP_DB]] \
  a2a_bucket  4 [input_file [setting CHECK_BUCKET_DB]] \
  a2a_switch  1 [input_file [setting CHECK_SWITCH_DB]]]

# ============================================================================
# Cells by threshold voltage
# ============================================================================

# Fill, decap and taps have no logic and are left out, as are the macros
# and partitions, which are counted at their own level.
set physical {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
set block_counts {SLVT 0 LVT 0 RVT 0}
foreach {level copies path} $levels {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $level} {
    error "$path holds [$block getName], not $level"
  }

  set counts  {SLVT 0 LVT 0 RVT 0}
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in $physical} {
      continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
      lappend unknown [$master getName]
      continue
    }
    dict incr counts [dict get {SL SLVT L LVT R RVT} $flavour]
  }
  if {[llength $unknown]} {
    error "$level: [llength $unknown] cells of no known threshold voltage, first [lsort -unique $unknown]"
  }

  set total [tcl::mathop::+ {*}[dict values $counts]]
  if {$total == 0} {
    error "$level: no cells in $path"
  }
  set share [expr {100.0 * [dict get $counts SLVT] / $total}]
  verdict $level [expr {$share <= $share_limit}] \
    [format "SLVT %.1f%% of %d cells (LVT %d, RVT %d, SLVT %d; limit %.0f%%), %s" \
      $share $total [dict get $counts LVT] [dict get $counts RVT] [dict get $counts SLVT] $share_limit $path]
  dict for {flavour count} $counts {
    dict incr block_counts $flavour [expr {$copies * $count}]
  }
  odb::dbDatabase_destroy $db
}

# ============================================================================
# Whole block
# ============================================================================

# Each bucket partition copy counts, so the bucket's cells count four times.
set total [tcl::mathop::+ {*}[dict values $block_counts]]
set share [expr {100.0 * [dict get $block_counts SLVT] / $total}]
verdict block [expr {$share <= $share_limit}] \
  [format "SLVT %.1f%% of %d cells (LVT %d, RVT %d, SLVT %d; limit %.0f%%), four bucket copies" \
    $share $total [dict get $block_counts LVT] [dict get $block_counts RVT] [dict get $block_counts SLVT] $share_limit]

finish vt_share
