# ============================================================================
# selftest_database.tcl : database copies with faults for the own checks
# ============================================================================

set checks_dir [file dirname [file normalize [info script]]]
source $checks_dir/common.tcl

set output [setting SELFTEST_DIR]
file mkdir $output

proc open_database {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db [input_file $path]
  return $db
}

# ============================================================================
# Top with u_bucket1 moved east
# ============================================================================

# 5 um more than the floorplan's channel between the north pair
set db    [open_database [setting CHECK_TOP_DB]]
set block [[$db getChip] getBlock]
set inst  [$block findInst u_bucket1]
if {$inst eq "NULL"} {
  error "no u_bucket1 in the top database"
}
lassign [$inst getLocation] x y
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 5 * [$block getDbUnitsPerMicron]}] $y
$inst setPlacementStatus $status
odb::write_db $db $output/top_moved.odb
puts "selftest_database: u_bucket1 moved 5 um east in $output/top_moved.odb"
odb::dbDatabase_destroy $db

# ============================================================================
# Switch with every cell on SLVT
# ============================================================================

set db      [open_database [setting CHECK_SWITCH_DB]]
set block   [[$db getChip] getBlock]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} twin]} {
    continue
  }
  set master [$db findMaster $twin]
  if {$master ne "NULL" && [[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} {
    $inst swapMaster $master
    incr swapped
  }
}
odb::write_db $db $output/switch_slvt.odb
puts "selftest_database: $swapped switch cells swapped to SLVT in $output/switch_slvt.odb"
odb::dbDatabase_destroy $db

# ============================================================================
# Bucket with one hold buffer left undriven
# ============================================================================

set db    [open_database [setting CHECK_BUCKET_DB]]
set block [[$db getChip] getBlock]
set names {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend names [$inst getName]
  }
}
set names [lsort $names]
if {[llength $names] == 0} {
  error "no hold buffer in the bucket database"
}
set inst [$block findInst [lindex $names 0]]
[$inst findITerm A] disconnect
odb::write_db $db $output/bucket_floating.odb
puts "selftest_database: [$inst getName] disconnected from its driver in $output/bucket_floating.odb"
odb::dbDatabase_destroy $db
