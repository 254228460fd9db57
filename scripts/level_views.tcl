# =============================================================================
# level_views.tcl : netlist and estimated parasitics of a placed level
# =============================================================================

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
write_verilog $::env(NETLIST)

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(SPEF)
}
