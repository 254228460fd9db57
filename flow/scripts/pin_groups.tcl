# =============================================================================
# pin_groups.tcl : port lists and edge groups for pin placement
# =============================================================================

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return [lsort -dictionary -unique $names]
}

proc bus_bits {name low count} {
  set bits {}
  for {set bit $low} {$bit < $low + $count} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Ports kept together and in order on one stretch of an edge, in um
proc edge_group {names edge from to} {
  set_io_pin_constraint -pin_names $names -region $edge:[format %.2f $from]-[format %.2f $to]
  set_io_pin_constraint -pin_names $names -group -order
}
