# =============================================================================
# abstract.tcl : LEF and one corner's Liberty view of a block
# =============================================================================

source [file join [file dirname [info script]] load_stage.tcl]

set block [ord::get_db_block]
set name  [$block getName]
write_timing_model -library_name ${name}_$::env(CORNER) $::env(VIEWS)/${name}_$::env(CORNER).lib
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$name.lef
}
