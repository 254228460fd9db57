# =============================================================================
# parasitics.tcl : laypnr wire estimates that follow the extraction rules
# =============================================================================

# Estimates then price each net on the layers that it will be routed on, as
# extraction will, where the platform's single signal figure prices the long
# strip wires of the top at the average of all layers.
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
source $::env(PLATFORM_DIR)/setRC.tcl
