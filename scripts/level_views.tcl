# =============================================================================
# level_views.tcl : netlist and estimated parasitics of a placed level
# =============================================================================

# The netlist leaves out cells without a signal pin (fillers, decaps and
# taps), which a simulation has no model for and which carry no logic.

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(SPEF)
}
