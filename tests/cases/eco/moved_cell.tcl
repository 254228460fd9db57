# =============================================================================
# moved_cell.tcl : a routed slice with one register moved by a site
# =============================================================================

source [file join [file dirname [info script]] ../../../flow/scripts/frozen_cells.tcl]
read_db $::env(DATABASE)
set block  [ord::get_db_block]
set before [frozen_cells_take $block]

set inst [$block findInst $::env(MOVED_CELL)]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 54}] $y
frozen_cells_check $block $before
