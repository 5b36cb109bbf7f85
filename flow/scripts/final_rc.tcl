# ============================================================================
# final_rc.tcl : resistance of the M8 and M9 power mesh for the final report
# ============================================================================

# The platform leaves M8 and M9 without resistance, and the final report's
# drop analysis stops on the top's mesh there (PSM-0021). The figures are the
# extraction rules' (ohm per square).
set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03
