# =============================================================================
# tree_keep.tcl : keep or free the buffer tree behind a net
# =============================================================================

# Sets dont_touch to KEEP on NET and on every buffer and inverter that it
# reaches through their A pins, with their output nets; returns the count
# of cells.
proc tree_keep {net keep} {
  set cells 0
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      $net setDoNotTouch $keep
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "A" || \
            ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        $inst setDoNotTouch $keep
        lappend next [[$inst findITerm Y] getNet]
        incr cells
      }
    }
    set front $next
  }
  return $cells
}
