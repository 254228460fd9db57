# =============================================================================
# flat_timing.tcl : setup and hold of the whole hierarchy, one mode and corner
# =============================================================================

proc fail {message} {
  puts "FAIL $::env(MODE) $::env(CORNER): $message"
  exit 1
}

set inputs [concat $::env(LIBS) $::env(NETLISTS) $::env(SDC) $::env(TOP_SPEF)]
foreach {path spef} $::env(BLOCK_SPEFS) {
  lappend inputs $spef
}
foreach file $inputs {
  if {![file isfile $file]} {
    fail "missing input $file"
  }
}

if {[catch {

  # ---------------------------------------------------------------------------
  # Netlists: the blocks' first, then the top linked over them
  # ---------------------------------------------------------------------------

  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
  }
  link_design $::env(TOP)

  # ---------------------------------------------------------------------------
  # Parasitics of each level, the blocks' under their instances
  # ---------------------------------------------------------------------------

  read_spef $::env(TOP_SPEF)
  foreach {path spef} $::env(BLOCK_SPEFS) {
    read_spef -path $path $spef
  }
  report_parasitic_annotation

  # ---------------------------------------------------------------------------
  # Constraints of the mode, with propagated clocks once the trees are built
  # ---------------------------------------------------------------------------

  set ::clock_tree_built $::env(CLOCK_TREE)
  read_sdc $::env(SDC)

  # ---------------------------------------------------------------------------
  # Reports
  # ---------------------------------------------------------------------------

  report_checks -path_delay max -group_path_count 10 -format end
  report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 3
  report_checks -path_delay min -group_path_count 10 -format end
  report_checks -path_delay min -group_path_count 3 -fields {fanout capacitance slew} -digits 3

  set setup [sta::worst_slack -max]
  set hold  [sta::worst_slack -min]

} message]} {
  fail "stopped: $message"
}

# Slack comes in the library's unit (ps here), and no path at all gives a
# huge value, which must not read as a pass.
puts [format "FLAT %s %s setup %.1f hold %.1f" $::env(MODE) $::env(CORNER) $setup $hold]
if {abs($setup) > 1e6 || abs($hold) > 1e6} {
  fail "no timed path"
}
if {$setup < 0 || $hold < 0} {
  fail [format "negative slack, setup %.1f and hold %.1f" $setup $hold]
}
puts "PASS $::env(MODE) $::env(CORNER)"
