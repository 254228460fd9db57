# =============================================================================
# clock_tree_after.tcl : register files on the tree, then repair
# =============================================================================

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Register files onto the register tree
# -----------------------------------------------------------------------------

# Each register file gets a leaf buffer of its own beside its clock pins,
# fed from the net that feeds the nearest leaf of flops. Its two clock pins
# load a leaf about five times as much as a cluster of flops, so they must
# not hang on an existing leaf.

# The port behind a net through buffers and inverters only, with the count
# of inversions; gated branches give no port.
proc ungated_source {net} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inversions]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} break
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } else {
      break
    }
  }
  return {}
}

# Leaf buffers of flops, by the port of their clock
set leaves {}
foreach net [$block getNets] {
  set driver "NULL"
  set flops  0
  set others 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$master isSequential] && \
              ![string match ICG* [$master getName]]} {
      incr flops
    } else {
      incr others
    }
  }
  if {$driver eq "NULL" || !$flops || $others} continue
  if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set source [ungated_source $net]
  if {![llength $source] || [lindex $source 1] % 2} continue
  lassign [[$driver getInst] getLocation] x y
  dict lappend leaves [lindex $source 0] [list [$driver getInst] $x $y]
}

# Clock pins by macro
set macros {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend macros $inst_name [list $pin_name $net_name]
}

set db     [ord::get_db]
set leaf_master [$db findMaster $::env(MACRO_CLOCK_BUFFER)]

# The latest clock arrival over some pins, the slow corner's
proc latest_arrival {pins} {
  tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }]
}

# The nearest leaf of each register file, and the net that feeds it
set feeds {}
dict for {inst_name pins} $macros {
  set inst [$block findInst $inst_name]
  lassign [lindex $pins 0] pin_name net_name
  set source [ungated_source [$block findNet $net_name]]
  if {![llength $source] || ![dict exists $leaves [lindex $source 0]]} {
    error "clock_tree_after: no leaf of the tree on $net_name for $inst_name"
  }
  lassign [[$inst findITerm $pin_name] getAvgXY] found px py

  set nearest 1e18
  foreach leaf [dict get $leaves [lindex $source 0]] {
    lassign $leaf candidate x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $nearest} {
      set nearest  $distance
      set sibling  $candidate
    }
  }
  dict set feeds $inst_name [list [[$sibling findITerm A] getNet] $px $py]
}

# The tree builder sized each feeding net's driver for its own loads alone.
# Their latest arrival now is what the new leaves must not delay.
estimate_parasitics -placement
set parents {}
foreach feed [dict values $feeds] {
  set net [lindex $feed 0]
  if {[dict exists $parents [$net getName]]} continue
  set loads {}
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads [get_pins [$iterm getName]]
    }
  }
  dict set parents [$net getName] [list $driver $loads [latest_arrival $loads]]
}

set added 0
dict for {inst_name feed} $feeds {
  lassign $feed feed_net px py
  set inst   [$block findInst $inst_name]
  set buffer [odb::dbInst_create $block $leaf_master clkbuf_macro_$added]
  set net    [odb::dbNet_create $block clknet_macro_$added]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm Y] connect $net
  foreach pin [dict get $macros $inst_name] {
    [$inst findITerm [lindex $pin 0]] connect $net
  }
  $buffer setLocation [expr {$px - [$leaf_master getWidth] / 2}] $py
  $buffer setPlacementStatus PLACED
  incr added
}
puts "clock_tree_after: $added register files on leaf buffers of their own"
global_connect
detailed_placement

# A register file's leaf buffer loads its feeding net with about as much
# as the builder's own leaves on it together, so that branch, and the flops
# under it, came 20 to 50 ps after the rest of the tree at SS. Each feeding
# net's driver takes the smallest of the given buffers that brings its own
# leaves back to their arrival before (2 ps allowed), or else the one that
# comes nearest.
estimate_parasitics -placement
set strengths [lmap name $::env(CLOCK_FEED_BUFFERS) { $db findMaster $name }]
dict for {net_name parent} $parents {
  lassign $parent driver loads before
  set master  [$driver getMaster]
  if {![string match BUF* [$master getName]]} {
    puts "clock_tree_after: $net_name is driven by [$master getName], left as it is"
    continue
  }
  set best    $master
  set best_at [latest_arrival $loads]
  set first   $best_at
  foreach candidate $strengths {
    if {$best_at <= $before + 2.0} break
    if {[$candidate getWidth] <= [$master getWidth]} continue
    $driver swapMaster $candidate
    estimate_parasitics -placement
    set at [latest_arrival $loads]
    if {$at < $best_at} {
      set best    $candidate
      set best_at $at
    }
  }
  $driver swapMaster $best
  puts [format "clock_tree_after: %s %s to %s, its leaves at %.1f ps before the register files, %.1f with them, %.1f resized" \
    [$driver getName] [$master getName] [$best getName] $before $first $best_at]
}
detailed_placement

source [file join [file dirname [info script]] scan_reorder.tcl]

# -----------------------------------------------------------------------------
# Constraints again, now against the built tree
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] modes.tcl]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Hardened blocks' clock pins onto the top's mean arrival
# -----------------------------------------------------------------------------

if {[info exists ::env(BLOCK_INSERTION)]} {
  source [file join [file dirname [info script]] block_clock_balance.tcl]
  detailed_placement
  estimate_parasitics -placement
}

report_clock_skew -setup
report_clock_skew -hold

# -----------------------------------------------------------------------------
# Slower input buffers where the port's registers miss hold
# -----------------------------------------------------------------------------

# An input port may change right at the mean clock arrival, so its
# registers miss hold by the derates on the tree. A port buffer that feeds
# only registers becomes a delay cell, which mends all of them at once, in
# place of a hold buffer in front of each register.
set delay_cells [lmap name $::env(HOLD_DELAY_CELLS) { [ord::get_db] findMaster $name }]
set margin  $::env(HOLD_SLACK_MARGIN)
set slowed  0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} continue
  set pins {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![[[$iterm getInst] getMaster] isSequential]} {
      set pins {}
      break
    }
    lappend pins [get_pins [$iterm getName]]
  }
  if {![llength $pins]} continue
  set hold [tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin slack_min }]]
  if {$hold >= $margin} continue
  foreach cell $delay_cells {
    set previous [$buffer getMaster]
    $buffer swapMaster $cell
    set hold  [tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin slack_min }]]
    set setup [tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin slack_max }]]
    if {$setup < 0} {
      $buffer swapMaster $previous
      break
    }
    if {$hold >= $margin} break
  }
  incr slowed
}
puts "clock_tree_after: $slowed input ports given a delay cell for hold"

# -----------------------------------------------------------------------------
# Setup and hold repair, hold at the fast corner
# -----------------------------------------------------------------------------

# Delay cells are weak drivers, so the platform bars them, but a hold
# buffer needs no drive.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
