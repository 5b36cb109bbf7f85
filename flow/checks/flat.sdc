# ============================================================================
# flat.sdc : partition settings on inner pins, for flat timing
# ============================================================================

# Read after dobelet_a2a.sdc, in the same mode. Each line repeats what
# a2a_bucket.sdc sets inside the partition, which the top's SDC cannot see.
# a2a_switch.sdc sets nothing on its inner pins.

set flat_mode $::env(SIGNOFF_MODE)

# ============================================================================
# SRAM derate
# ============================================================================

# The SRAM has a typical view only, so it takes 10% at every corner, as in
# the bucket partition's own timing.
set flat_sram [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 $flat_sram
set_timing_derate -late  -cell_delay 1.10 $flat_sram

# ============================================================================
# Collar select
# ============================================================================

# The select changes only while every chip enable is low, so in func only
# the functional paths into the macros are real, and in bist only the BIST
# paths. The select register's QN is 1 in func.
set flat_collar_select [get_pins -quiet u_bucket*/bist_mode_q*/QN]
if {[llength $flat_collar_select] != 4} {
  error "flat.sdc: [llength $flat_collar_select] collar select registers, not one in each bucket partition"
}
if {$flat_mode eq "func"} {
  set_case_analysis 1 $flat_collar_select
}
if {$flat_mode eq "bist"} {
  set_case_analysis 0 $flat_collar_select
}
