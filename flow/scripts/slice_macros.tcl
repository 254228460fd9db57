# =============================================================================
# slice_macros.tcl : register file placement of the slice
# =============================================================================

# Macro pins are all on the west edge, on M4, so a pair faces across a
# channel with its left macro mirrored (MY) and its right macro in R0.

source [file join [file dirname [info script]] place_on_grid.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set middle   [expr {($core_llx + $core_urx) / 2.0}]

set halo     $::env(SLICE_MACRO_HALO)
set channel  $::env(SLICE_CHANNEL)
set row_y    [expr {$core_lly + $::env(SLICE_LINK_BAND) + $halo}]

# Macros of one kind, in the order of their generate index
proc macros_like {pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  if {[dict size $found] != $count} {
    error "slice_macros: [dict size $found] register files match $pattern, not $count"
  }
  return [lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }]
}

proc size_of {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Column edges of two facing pairs side by side, from x0: A faces B across
# one channel, C faces D across the other, and B and C stand back to back.
proc pair_columns {x0 width channel halo} {
  set b [expr {$x0 + $width + $channel}]
  set c [expr {$b + $width + 2 * $halo}]
  list $x0 $b $c [expr {$c + $width + $channel}]
}

# -----------------------------------------------------------------------------
# Load table: north edge, west end of the west half
# -----------------------------------------------------------------------------

set table [macros_like $::env(SLICE_TABLE_MACROS) 4]
lassign [size_of [lindex $table 0]] width height
set columns [pair_columns [expr {$core_llx + $halo}] $width $channel $halo]
foreach inst $table column $columns orient {MY R0 MY R0} {
  place_on_grid [$inst getName] $column [expr {$core_ury - $halo - $height}] $orient
}
set table_east [expr {[lindex $columns 3] + $width + $halo}]

# -----------------------------------------------------------------------------
# Transmit and receive buffers: two rows of two facing pairs each
# -----------------------------------------------------------------------------

# Even macros face across the first channel and odd macros across the
# second, so the rotator stages by 4 and 2 stay inside a channel and only
# the stage by 1 crosses between them. Over the macros only M6 runs across,
# so the two rows stand apart by a channel that gives that crossing M2 and
# M4 as well.
proc place_buffer {macros x0 y0 channel halo} {
  lassign [size_of [lindex $macros 0]] width height
  set columns [pair_columns $x0 $width $channel $halo]
  foreach word {0 1 2 3 4 5 6 7} {
    set column [expr {2 * ($word % 2) + $word / 4}]
    set row    [expr {($word / 2) % 2}]
    set orient [expr {$column % 2 ? "R0" : "MY"}]
    place_on_grid [[lindex $macros $word] getName] [lindex $columns $column] \
      [expr {$y0 + $row * ($height + 2 * $halo + $::env(SLICE_ROW_CHANNEL))}] $orient
  }
}

set transmit [macros_like $::env(SLICE_TX_MACROS) 8]
set receive  [macros_like $::env(SLICE_RX_MACROS) 8]
lassign [size_of [lindex $transmit 0]] width height
set block_width [expr {4 * $width + 2 * $channel + 2 * $halo}]

# The load table stays clear of the transmit buffer's middle, where the
# stage by 1 crosses between the channels on M4 and M6.
set transmit_x [expr {max($middle / 2.0 - $block_width / 2.0, \
                          $table_east + 2 * $halo - $block_width / 2.0)}]
if {$transmit_x + $block_width + $halo > $middle} {
  error "slice_macros: the transmit buffer does not fit east of the load table"
}
set receive_x [expr {$middle + $middle / 2.0 - $block_width / 2.0}]

place_buffer $transmit $transmit_x $row_y $channel $halo
place_buffer $receive $receive_x $row_y $channel $halo
puts [format "slice_macros: buffers at x %.2f and %.2f, %.2f um wide" \
  $transmit_x $receive_x $block_width]
