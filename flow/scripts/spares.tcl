# =============================================================================
# spares.tcl : spare cell clusters for metal-only changes
# =============================================================================

# Clusters of one fixed mix stand on a lattice whose pitches add up to
# 50 um or less, plus extra clusters next to the logic that the planned
# changes touch. Inputs are tied low through the cluster's own tie cell.
# Spare flops are clocked from the port and left free of dont_touch, since
# the tree builder stops at a dont_touch sink.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {int($::env(SPARE_REACH) * $dbu)}]

set mix {
  SDFHx1_ASAP7_75t_R  2
  NAND2x1_ASAP7_75t_R 4
  NOR2x1_ASAP7_75t_R  4
  AOI22x1_ASAP7_75t_R 2
  OAI22x1_ASAP7_75t_R 2
  AO22x1_ASAP7_75t_R  2
  XNOR2x1_ASAP7_75t_R 2
  AND3x1_ASAP7_75t_R  2
  INVx2_ASAP7_75t_R   4
  BUFx4_ASAP7_75t_R   2
}

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  expr {[$master getWidth] * [$master getHeight]}
}

# -----------------------------------------------------------------------------
# Places
# -----------------------------------------------------------------------------

set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocked [$inst getBBox]
  }
}

# The nearest point outside every macro, one micron clear of its edge
proc free_point {x y blocked dbu} {
  foreach box $blocked {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      set moves [list \
        [list [expr {[$box xMin] - $dbu}] $y [expr {$x - [$box xMin]}]] \
        [list [expr {[$box xMax] + $dbu}] $y [expr {[$box xMax] - $x}]] \
        [list $x [expr {[$box yMin] - $dbu}] [expr {$y - [$box yMin]}]] \
        [list $x [expr {[$box yMax] + $dbu}] [expr {[$box yMax] - $y}]]]
      lassign [lindex [lsort -integer -index 2 $moves] 0] x y
    }
  }
  list $x $y
}

# Centre of the cells whose names match any of the patterns
proc centre_of {patterns} {
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
        break
      }
    }
  }
  if {![llength $xs]} {
    error "spares: no cell matches $patterns"
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Lattice: columns and rows over an area in um
set places {}
lassign $::env(SPARE_LATTICE) columns rows x0 y0 x1 y1
set step_x [expr {($x1 - $x0) / $columns}]
set step_y [expr {($y1 - $y0) / $rows}]
if {$step_x + $step_y > 2 * $::env(SPARE_REACH)} {
  error "spares: lattice pitches of $step_x and $step_y um leave sites out of reach"
}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend places [list [expr {int(($x0 + ($column + 0.5) * $step_x) * $dbu)}] \
                         [expr {int(($y0 + ($row + 0.5) * $step_y) * $dbu)}]]
  }
}

# Rows of clusters along bands: count, y, x from and to, in um
foreach {count y from to} $::env(SPARE_BANDS) {
  set step [expr {($to - $from) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    lappend places [list [expr {int(($from + ($index + 0.5) * $step) * $dbu)}] [expr {int($y * $dbu)}]]
  }
}

# Clusters next to the logic of the planned changes, two rows of them
# around the centre of that logic
set spacing [expr {int($::env(SPARE_DENSE_SPACING) * $dbu)}]
foreach {patterns count} $::env(SPARE_DENSE) {
  lassign [centre_of $patterns] cx cy
  set half [expr {($count + 1) / 2}]
  for {set index 0} {$index < $count} {incr index} {
    lappend places [list \
      [expr {$cx + int(($index % $half - ($half - 1) / 2.0) * $spacing)}] \
      [expr {$cy + int(($index / $half - 0.5) * $spacing)}]]
  }
}

# The group of the fenced region that holds a point, so that a cluster
# placed there may stay
proc fence_at {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [lindex [$region getGroups] 0]
      }
    }
  }
  return "NULL"
}

# -----------------------------------------------------------------------------
# Clusters
# -----------------------------------------------------------------------------

set clock   [$block findNet $::env(SPARE_CLOCK)]
set centres {}
set spare_area 0
foreach place $places cluster [lsearch -all $places *] {
  lassign [free_point {*}$place $blocked $dbu] x y
  lappend centres [list $x $y]
  set fence [fence_at $x $y]

  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_${cluster}_tie]
  set low [odb::dbNet_create $block spare_${cluster}_low]
  [$tie findITerm L] connect $low
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1
  if {$fence ne "NULL"} {
    $fence addInst $tie
  }
  set spare_area [expr {$spare_area + [master_area TIELOx1_ASAP7_75t_R]}]

  set index 0
  dict for {cell count} $mix {
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block [$db findMaster $cell] spare_${cluster}_$index]
      incr index
      foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial] || ![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock
        } else {
          $iterm connect $low
        }
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {$fence ne "NULL"} {
        $fence addInst $inst
      }
      if {![string match SDFH* $cell]} {
        $inst setDoNotTouch 1
      }
      set spare_area [expr {$spare_area + [master_area $cell]}]
    }
  }
}

# -----------------------------------------------------------------------------
# Reach: every site of every row within reach of a cluster centre
# -----------------------------------------------------------------------------

set farthest 0
foreach row [$block getRows] {
  set box  [$row getBBox]
  set y    [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $dbu} {
    set nearest 1e12
    foreach centre $centres {
      lassign $centre cx cy
      set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
    }
    set farthest [expr {max($farthest, $nearest)}]
  }
}

set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![string match spare_* [$inst getName]]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
puts [format "spares: %d clusters, %.1f um2, %.2f%% of %.1f um2 of cells, every site within %.1f um" \
  [llength $centres] [expr {$spare_area / double($dbu * $dbu)}] \
  [expr {100.0 * $spare_area / $cell_area}] [expr {$cell_area / double($dbu * $dbu)}] \
  [expr {$farthest / double($dbu)}]]
if {$farthest > $reach} {
  error "spares: a site lies [expr {$farthest / double($dbu)}] um from the nearest cluster"
}
