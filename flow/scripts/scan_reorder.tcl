# =============================================================================
# scan_reorder.tcl : chain order by clock leaf, once the tree stands
# =============================================================================

# Neighbours in a chain that hang on different leaves of the tree meet
# their shift hold only with the skew and the derates of the branches
# between them, which costs a hold buffer at most scan inputs. Each chain
# keeps its flops and its ends, and its flops are taken leaf by leaf, the
# leaves in the order that the stitch by location gave them.

set block [ord::get_db_block]

# The scan input or chain output that a net feeds, through the buffers and
# inverter pairs that repair put on the link, one of which may be an
# inverter of the logic; with the cells passed
proc scan_load {net out_buffer} {
  set front [list $net]
  set passed {}
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
          return [list $iterm $passed]
        }
        if {$inst eq $out_buffer && $pin eq "A"} {
          return [list $iterm $passed]
        }
        if {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
          lappend passed $inst
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set front $next
  }
  return {}
}

# Buffers left without loads once the links move
proc remove_idle {buffers} {
  foreach buffer [lreverse $buffers] {
    set net [[$buffer findITerm Y] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
  }
}

set reordered 0
set chains    0
set passing   0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue

  # The buffers at the chain's ports, which stay
  set in_buffer  "NULL"
  set out_buffer "NULL"
  foreach iterm [[$bterm getNet] getITerms] {
    set in_buffer [$iterm getInst]
  }
  foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_buffer [$iterm getInst]
    }
  }
  if {$in_buffer eq "NULL" || $out_buffer eq "NULL"} {
    error "scan_reorder: chain $chain has no cell at one of its ports"
  }

  # The chain as stitched
  set flops   {}
  set buffers {}
  set net     [[$in_buffer findITerm Y] getNet]
  while 1 {
    set found [scan_load $net $out_buffer]
    if {![llength $found] && ![llength $flops]} break
    if {![llength $found]} {
      error "scan_reorder: chain $chain breaks after [llength $flops] flops"
    }
    lassign $found iterm passed
    lappend buffers {*}$passed
    if {[$iterm getInst] eq $out_buffer} break
    lappend flops [$iterm getInst]
    set net [[[$iterm getInst] findITerm QN] getNet]
  }

  # A chain that only passes through to a hardened block has nothing to
  # order here.
  if {![llength $flops]} {
    incr passing
    continue
  }

  # Repair may have turned a port buffer into an inverter pair. The other
  # inverter goes with the old links, so the one at the port becomes a
  # buffer again, or the chain would invert once more.
  foreach buffer [list $in_buffer $out_buffer] {
    set master [[$buffer getMaster] getName]
    if {[string match INV* $master]} {
      $buffer swapMaster [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      error "scan_reorder: chain $chain has no buffer at one of its ports"
    }
  }

  # Leaves ranked by the mean place of their flops in the chain
  set places {}
  foreach flop $flops index [lsearch -all $flops *] {
    dict lappend places [[[$flop findITerm CLK] getNet] getName] $index
  }
  set keyed {}
  foreach flop $flops index [lsearch -all $flops *] {
    set members [dict get $places [[[$flop findITerm CLK] getNet] getName]]
    lappend keyed [list [expr {double([tcl::mathop::+ {*}$members]) / [llength $members]}] $index $flop]
  }
  set order [lmap entry [lsort -real -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]

  # Links again in the new order
  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }
  set previous [[$in_buffer findITerm Y] getNet]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect $previous
  remove_idle $buffers

  incr chains
  foreach old $flops new $order {
    if {$old ne $new} {
      incr reordered
    }
  }
}
puts "scan_reorder: $chains chains taken leaf by leaf, $reordered flops moved in their chain,\
$passing chains passing through blocks"
