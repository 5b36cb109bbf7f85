# ============================================================================
# pdn.tcl : partition power grid, rails to M6 pins
# ============================================================================

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M6 straps are the partition's supply pins; the top joins them on M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0     -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0     -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.12  -pitch 5.4  -offset 0.300 -spacing 0.072
add_pdn_stripe  -grid core -layer M6 -width 0.288 -pitch 5.4  -offset 0.513 -spacing 0.096
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro grid
# The SRAM supply pins are M4 bars across the macro, which the core M5 straps
# cross above the macro's M1 to M4 obstruction.
if {[llength [find_macros]] > 0} {
  define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeram_256x64 -halo {1.0 1.0 1.0 1.0}
  add_pdn_connect -grid macros -layers {M4 M5}
}
