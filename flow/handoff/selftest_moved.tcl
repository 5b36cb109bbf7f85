# ============================================================================
# selftest_moved.tcl : top database with one partition moved
# ============================================================================

read_db $::env(SELFTEST_DATABASE)
set block [ord::get_db_block]
set inst  [$block findInst $::env(SELFTEST_INSTANCE)]
if {$inst eq "NULL"} {
  error "selftest_moved: no instance $::env(SELFTEST_INSTANCE)"
}

set shift [expr {round($::env(SELFTEST_SHIFT) * [$block getDbUnitsPerMicron])}]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + $shift}] $y
$inst setPlacementStatus LOCKED
write_db $::env(SELFTEST_OUTPUT)
puts "selftest_moved: [$inst getName] moved from $x to [lindex [$inst getLocation] 0]"
