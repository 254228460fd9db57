# =============================================================================
# top_macros.tcl : slice and group-load placement of the top
# =============================================================================

# The four slices stand in link order on the link band along the south
# edge, in R0. The group-load copies of ports 0 and 1 stand over the west
# half of slice 0 and those of ports 2 and 3 over the east half of slice 3,
# each four as two facing pairs along the north edge.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_urx [expr {[$die xMax] / double($dbu)}]
set die_ury [expr {[$die yMax] / double($dbu)}]

set halo    $::env(TOP_MACRO_HALO)
set channel $::env(TOP_TABLE_CHANNEL)

source [file join [file dirname [info script]] place_on_grid.tcl]

# -----------------------------------------------------------------------------
# Slices
# -----------------------------------------------------------------------------

for {set slice 0} {$slice < 4} {incr slice} {
  place_on_grid u_slice$slice [expr {$slice * $::env(TOP_SLICE_PITCH)}] $::env(TOP_LINK_BAND) R0
}

# -----------------------------------------------------------------------------
# Group-load copies
# -----------------------------------------------------------------------------

set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend names [$inst getName]
  }
}
set names [lsort -dictionary $names]
if {[llength $names] != 8} {
  error "top_macros: [llength $names] group-load macros, not 8"
}

set master [[$block findInst [lindex $names 0]] getMaster]
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set y      [expr {$die_ury - $halo - $height}]

# Macro m belongs to port m / 2: the west end takes ports 0 and 1.
foreach west [list $halo $::env(TOP_TABLE_EAST)] group {0 1} {
  set x $west
  foreach index {0 1 2 3} orient {MY R0 MY R0} {
    place_on_grid [lindex $names [expr {4 * $group + $index}]] $x $y $orient
    set x [expr {$x + $width + ($index % 2 ? 2 * $halo : $channel)}]
  }
}
