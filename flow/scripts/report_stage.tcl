# =============================================================================
# report_stage.tcl : timing, size and Vt mix of a saved stage
# =============================================================================

source [file join [file dirname [info script]] load_stage.tcl]

# -----------------------------------------------------------------------------
# Timing: setup at the slow corner, hold at the fast one
# -----------------------------------------------------------------------------

report_checks -path_delay max -scenes slow -group_path_count 20 -format end
report_checks -path_delay max -scenes slow -group_path_count 10 \
  -fields {input_pins fanout capacitance slew} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -group_path_count 3 \
  -fields {input_pins fanout capacitance slew} -digits 1

set setup [sta::worst_slack -max]
set tns   [sta::total_negative_slack -max]
set hold  [sta::worst_slack -min]
if {$::env(CLOCK_TREE)} {
  report_clock_skew -setup
  report_clock_skew -hold
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# -----------------------------------------------------------------------------
# Size and Vt mix
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells 0
set slvt  0
set area  0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
  } elseif {[$master getType] eq "CORE"} {
    incr cells
    set area [expr {$area + $size}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $size}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]

puts [format "summary: setup_ps=%.1f wns_ps=%.1f tns_ps=%.1f hold_ps=%.1f cells=%d cell_area_um2=%.1f\
macro_area_um2=%.1f utilization_pct=%.1f slvt_pct=%.1f" \
  $setup [expr {min($setup, 0.0)}] $tns $hold $cells $area $macro_area \
  [expr {100.0 * ($area + $tap_area + $macro_area) / $core_area}] [expr {100.0 * $slvt / max($cells, 1)}]]
