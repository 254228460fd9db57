# =============================================================================
# eco_repair.tcl : last timing repair on the routed database
# =============================================================================

# The routed wires are extracted, the misses that are left (hold, slew and
# a few setup ends) are repaired, and only the nets that changed are
# routed again, before the fillers go in.
source [file join [file dirname [info script]] modes.tcl]

# Ports in ECO_FREE_PORTS are held constant in both modes, so no repair
# sees the slews of their trees. For this repair they are free in the
# functional mode, with a false path from them, and the modes are read
# again afterwards.
if {[info exists ::env(ECO_FREE_PORTS)]} {
  foreach port $::env(ECO_FREE_PORTS) {
    unset_case_analysis [get_ports $port]
    set_false_path -from [get_ports $port]
  }
}

report_worst_slack -max
report_worst_slack -min
source $::env(ROUTED_REPAIR)

if {[info exists ::env(ECO_FREE_PORTS)]} {
  source [file join [file dirname [info script]] modes.tcl]
}

report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
write_db $::env(RESULTS_DIR)/5_2_eco.odb
