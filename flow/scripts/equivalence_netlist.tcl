# =============================================================================
# equivalence_netlist.tcl : a routed netlist as the equivalence check reads it
# =============================================================================

# The reference has no scan outputs, and free spares serve no function: a
# spare is free when no output of it drives a load. Cells without signal
# pins (fillers, decaps, taps) are left out as well.
read_db $::env(DATABASE)
set block [ord::get_db_block]

set free    0
set physical 0
foreach inst [$block getInsts] {
  set master  [$inst getMaster]
  set signals 0
  set driving 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    incr signals
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && \
        ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      incr driving
    }
  }
  if {[$master isBlock]} continue
  if {!$signals} {
    incr physical
  } elseif {!$driving && [string match spare_* [$inst getName]]} {
    incr free
  } else {
    continue
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}

foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
# A spare that a change made a register of takes that register's RTL name,
# so that the check pairs it by name.
set named 0
foreach inst [$block getInsts] {
  set register [odb::dbStringProperty_find $inst register]
  if {$register ne "NULL"} {
    $inst rename [$register getValue]
    incr named
  }
}

puts "equivalence_netlist: $free free spares and $physical physical cells left out, $named spares named as registers"
write_verilog $::env(NETLIST)
