# =============================================================================
# load_stage.tcl : a saved stage with its libraries and constraints
# =============================================================================

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(DATABASE)
source $::env(PARASITICS)

# Wires come before the constraints, since behind a built tree the port
# budgets count from the mean clock arrival, which the wires move.
if {[info exists ::env(WIRES)]} {
  source [file join [file dirname [info script]] stage_wires.tcl]
}
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)}]

# What reading the constraints reported is kept for the checks.
utl::redirectStringBegin
read_sdc $::env(SDC)
set ::sdc_messages [utl::redirectStringEnd]
puts $::sdc_messages
