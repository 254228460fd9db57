# =============================================================================
# eco_repair.tcl : last timing repair on the routed database
# =============================================================================

# The routed wires are extracted, the misses that are left (hold, slew and
# a few setup ends) are repaired, and only the nets that changed are
# routed again, before the fillers go in.
source [file join [file dirname [info script]] modes.tcl]

report_worst_slack -max
report_worst_slack -min
source $::env(ROUTED_REPAIR)

report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
write_db $::env(RESULTS_DIR)/5_2_eco.odb
