# =============================================================================
# clock_gate_split.tcl : one clock gate per local group of its registers
# =============================================================================

# A gate of 512 registers sits at the root of a deep branch, so its clock
# pin arrives well ahead of the registers (343 ps at SS, run r67), and an
# enable from a port loses that much of its budget, which counts from the
# registers' mean. Each gate with more than CLOCK_GATE_GROUP registers is
# copied, with the same clock, enable and test enable, until each copy
# drives one group of neighbouring registers. The tree then reaches each
# copy low in its branch.

set block  [ord::get_db_block]
set limit  $::env(CLOCK_GATE_GROUP)

# Halves a list of {iterm x y} across its wider side until each part is
# within the limit
proc split_group {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $wide $sinks]
  set half   [expr {[llength $sorted] / 2}]
  concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $limit] \
         [split_group [lrange $sorted $half end] $limit]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

# Leaves of the scan enable's tree, reached from the port through buffers
# and pairs of inverters, with the place of their driver. Each copy takes
# its test enable from the nearest, since the gate's own leaf was sized for
# the loads around it, and the sign-off read the copies' far ends at up to
# 345 ps (run r71).
set leaves {}
set front  [list [list [$block findNet scan_en] 0]]
while {[llength $front]} {
  set next {}
  foreach entry $front {
    lassign $entry net inversions
    set driver "NULL"
    set ends   0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|INV)} [$master getName]]} {
        set out [[[$iterm getInst] findITerm Y] getNet]
        lappend next [list $out [expr {$inversions + [string match INV* [$master getName]]}]]
      } else {
        set ends 1
      }
    }
    if {$ends && $driver ne "NULL" && $inversions % 2 == 0} {
      dict set leaves $net [$driver getLocation]
    }
  }
  set front $next
}

proc nearest_leaf {leaves x y} {
  set best     ""
  set distance 1e18
  dict for {net place} $leaves {
    lassign $place px py
    set d [expr {abs($px - $x) + abs($py - $y)}]
    if {$d < $distance} {
      set distance $d
      set best     $net
    }
  }
  return $best
}

set copies 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set groups [split_group $sinks $limit]
  if {[llength $groups] < 2} continue

  set index 0
  foreach group $groups {
    set xs [lmap sink $group { lindex $sink 1 }]
    set ys [lmap sink $group { lindex $sink 2 }]
    set x  [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y  [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    if {$index == 0} {
      $gate setLocation $x $y
      incr index
      continue
    }
    set name  [$gate getName]_copy$index
    set copy  [odb::dbInst_create $block [$gate getMaster] $name]
    set net   [odb::dbNet_create $block ${name}_gclk]
    $net setSigType CLOCK
    # The scan enable's tree is kept from repair, and takes the copies too.
    foreach pin {CLK ENA SE} {
      set source [[$gate findITerm $pin] getNet]
      if {$pin eq "SE" && [dict size $leaves]} {
        set source [nearest_leaf $leaves $x $y]
      }
      set kept [$source isDoNotTouch]
      $source setDoNotTouch 0
      [$copy findITerm $pin] connect $source
      $source setDoNotTouch $kept
    }
    [$copy findITerm GCLK] connect $net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
    incr copies
  }
}
puts "clock_gate_split: [llength $gates] clock gates, $copies copies added"
