# =============================================================================
# frozen_cells.tcl : cells that a metal-only change leaves alone
# =============================================================================

proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}

# Master, place, orientation and status of every cell, by name
proc frozen_cells_take {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [cell_state $inst]
  }
  return $cells
}

proc frozen_cells_check {block before} {
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      puts "frozen_cells: cell $name was added"
      incr changed
    } elseif {[dict get $before $name] ne [cell_state $inst]} {
      puts "frozen_cells: cell $name moved or changed master: [dict get $before $name] to [cell_state $inst]"
      incr changed
    }
  }
  if {[llength [$block getInsts]] != [dict size $before]} {
    puts "frozen_cells: [dict size $before] cells before, [llength [$block getInsts]] after"
    incr changed
  }
  if {$changed} {
    error "frozen_cells: $changed cells differ from the frozen layout"
  }
  puts "frozen_cells: all [dict size $before] cells as they were"
}
