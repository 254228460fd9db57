# =============================================================================
# top_scan_enable.tcl : buffer tree of the scan enable, kept as built
# =============================================================================

# The scan enable is held constant in both modes, so timing repair takes
# its buffers for free to move, remove or rebuild, and the tree that
# placement built ended with buffers driving loads 600 um away. The tree is
# built here by halving its loads by place, and no later step may change it.

set block [ord::get_db_block]
set root  [$block findNet scan_en]

# -----------------------------------------------------------------------------
# Loads of the present tree
# -----------------------------------------------------------------------------

set sinks  {}
set old    {}
set front  [list [list $root 0]]
while {[llength $front]} {
  set next {}
  foreach entry $front {
    lassign $entry net inversions
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|HB|INV)} $master]} {
        lappend old $inst
        lappend next [list [[$inst findITerm Y] getNet] \
                           [expr {$inversions + [string match INV* $master]}]]
        continue
      }
      if {$inversions % 2} {
        error "top_scan_enable: [$inst getName] takes the scan enable inverted"
      }
      lappend sinks $iterm
    }
  }
  set front $next
}

foreach inst $old {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# -----------------------------------------------------------------------------
# New tree
# -----------------------------------------------------------------------------

proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list $x $y
}

proc new_buffer {name x y} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $name]
  set inst   [odb::dbInst_create $block $master scan_enable_buffer_$::scan_enable_added]
  set net    [odb::dbNet_create $block scan_enable_net_$::scan_enable_added]
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  incr ::scan_enable_added
  return $inst
}

# Halves the loads across their longer side until a leaf buffer can drive
# them and they lie close together; returns the buffer that drives the
# part, with its place.
proc build {loads} {
  set xs [lmap entry $loads { lindex $entry 1 }]
  set ys [lmap entry $loads { lindex $entry 2 }]
  set x  [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set y  [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]

  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $::env(SCAN_ENABLE_FANOUT) && \
      ($span <= $::env(SCAN_ENABLE_SPAN) * [[ord::get_db_block] getDbUnitsPerMicron] || [llength $loads] == 1)} {
    set buffer [new_buffer $::env(SCAN_ENABLE_LEAF) $x $y]
    set net    [[$buffer findITerm Y] getNet]
    foreach entry $loads {
      [lindex $entry 0] connect $net
    }
    return [list $buffer $x $y]
  }

  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $loads]
  set half   [expr {[llength $sorted] / 2}]
  set buffer [new_buffer $::env(SCAN_ENABLE_BRANCH) $x $y]
  set net    [[$buffer findITerm Y] getNet]
  foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    [[lindex [build $part] 0] findITerm A] connect $net
  }
  return [list $buffer $x $y]
}

set ::scan_enable_added 0
set loads {}
foreach iterm $sinks {
  $iterm disconnect
  lappend loads [list $iterm {*}[pin_place $iterm]]
}
[[lindex [build $loads] 0] findITerm A] connect $root
puts "top_scan_enable: [llength $old] buffers replaced by $::scan_enable_added for [llength $sinks] loads"

global_connect
detailed_placement

# Long branches get repeaters, then the tree is kept as it stands.
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

set kept 0
set front [list $root]
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "A" || \
          ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
      $inst setDoNotTouch 1
      set output [[$inst findITerm Y] getNet]
      $output setDoNotTouch 1
      lappend next $output
      incr kept
    }
  }
  set front $next
}
puts "top_scan_enable: $kept buffers of the tree kept"
