# =============================================================================
# scan_stitch.tcl : scan chains stitched by location, one clock per chain
# =============================================================================

# Chains follow a serpentine through bands of the core and are cut into
# equal parts, so that each chain stays in one stretch of the die. The
# scan flops have only QN, so every link of a chain inverts.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set band  [expr {int($::env(SCAN_BAND) * $dbu)}]
set limit $::env(SCAN_CHAIN_LIMIT)

# The port that clocks a net, through buffers, inverters and clock gates
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [$iterm getNet]
}

# A buffer beside a port, so that no port drives or loads a flop directly
proc port_buffer {name x y} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# -----------------------------------------------------------------------------
# Scan flops by clock and place
# -----------------------------------------------------------------------------

set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    error "scan_stitch: [$inst getName] has no clock from a port"
  }
  lassign [$inst getLocation] x y
  set row [expr {($y - [$core yMin]) / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  dict lappend domains $clock [list $row $key $inst]
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

set stitched 0
foreach {clock range} $::env(SCAN_CHAINS) {
  lassign [split $range -] low high
  set chains {}
  for {set chain $low} {$chain <= ($high eq "" ? $low : $high)} {incr chain} {
    lappend chains $chain
  }
  if {![dict exists $domains $clock]} {
    error "scan_stitch: no scan flop is clocked by $clock"
  }
  set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $domains $clock]]] {
    lindex $entry 2
  }]
  set count [llength $chains]
  set base  [expr {[llength $flops] / $count}]
  set extra [expr {[llength $flops] % $count}]
  set size  [expr {$base + ($extra > 0)}]
  if {$size > $limit} {
    error "scan_stitch: $clock needs chains of $size flops, over $limit"
  }

  set first 0
  foreach chain $chains index [lsearch -all $chains *] {
    set length  [expr {$base + ($index < $extra)}]
    set members [lrange $flops $first [expr {$first + $length - 1}]]
    incr first $length
    if {![llength $members]} {
      error "scan_stitch: chain $chain of $clock is empty"
    }

    set in_term  [$block findBTerm "scan_in\[$chain\]"]
    set out_term [$block findBTerm "scan_out\[$chain\]"]

    # Input buffer and the first link
    set in_box   [[lindex [$in_term getBPins] 0] getBBox]
    set buffer   [port_buffer scan_in_buffer_$chain [$in_box xMin] [$in_box yMin]]
    [$buffer findITerm A] connect [$in_term getNet]
    set previous [output_net $buffer Y scan_in_buffered_$chain]

    foreach flop $members {
      [$flop findITerm SI] connect $previous
      set previous [output_net $flop QN "[$flop getName]_scan"]
    }

    # Output buffer in place of the tie of the RTL
    set tie_net [$out_term getNet]
    $out_term disconnect
    set out_box [[lindex [$out_term getBPins] 0] getBBox]
    set buffer  [port_buffer scan_out_buffer_$chain [$out_box xMin] [$out_box yMin]]
    [$buffer findITerm A] connect $previous
    set out_net [odb::dbNet_create $block scan_out_net_$chain]
    [$buffer findITerm Y] connect $out_net
    $out_term connect $out_net
    if {$tie_net ne "NULL" && ![llength [$tie_net getBTerms]] && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
    incr stitched [llength $members]
  }
  puts "scan_stitch: $clock, [llength $flops] flops in [llength $chains] chains of at most $size"
}
puts "scan_stitch: $stitched flops stitched"
