# =============================================================================
# top_pins.tcl : pin placement of the top
# =============================================================================

# Link pins stand straight under the slice pins that they serve. Device
# pins go north: the ingress ports bit-interleaved over the ingress block
# in the middle, each egress port over its buffer. Clocks, resets, ring
# input and scan inputs go west within the strip, ring output and scan
# outputs east.

source [file join [file dirname [info script]] pin_groups.tcl]

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set width  [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set pitch  $::env(TOP_SLICE_PITCH)
set band   $::env(TOP_LINK_BAND)

# -----------------------------------------------------------------------------
# South edge: under the slices' link pins
# -----------------------------------------------------------------------------

set slice [[ord::get_db] findMaster ars_slice]
set slice_height [expr {[$slice getHeight] / double($dbu)}]
foreach mterm [$slice getMTerms] {
  if {![regexp {^(lnk_\w+)\[(\d+)\]$} [$mterm getName] -> bus bit]} continue
  set box [$mterm getBBox]
  set x   [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set per_slice [expr {[string match *_data $bus] ? 512 : 8}]
  for {set index 0} {$index < 4} {incr index} {
    place_pin -pin_name "$bus\[[expr {$index * $per_slice + $bit}]\]" -layer $::env(PIN_LAYER_V) \
      -location [list [expr {$index * $pitch + $x}] 0] -force_to_die_boundary
  }
}

# -----------------------------------------------------------------------------
# North edge: device ports
# -----------------------------------------------------------------------------

set middle [expr {$width / 2.0}]
set half   [expr {$::env(TOP_INGRESS_WIDTH) / 2.0}]

set ingress {}
for {set port 0} {$port < 4} {incr port} {
  lappend ingress dev_in${port}_valid dev_in${port}_ready
}
for {set bit 0} {$bit < 512} {incr bit} {
  for {set port 0} {$port < 4} {incr port} {
    lappend ingress "dev_in${port}_data\[$bit\]"
  }
}
edge_group $ingress top [expr {$middle - $half}] [expr {$middle + $half}]

# Each egress buffer stands over the east half of its slice, but that of
# slice 1 stands just west of the ingress block, which covers that half,
# and that of slice 3 just west of the east group-load copies, since pins
# over the copies would have to cross them on M5 among their straps.
set egress_width [expr {$pitch / 2.0 - 2.0}]
for {set port 0} {$port < 4} {incr port} {
  set east [expr {$port * $pitch + $pitch - 3.0}]
  if {$port == 1} {
    set east [expr {$middle - $half - 1.0}]
  }
  if {$port == 3} {
    set east [expr {$::env(TOP_TABLE_EAST) - 2.0}]
  }
  edge_group [port_names [list dev_out${port}_*]] top [expr {$east - $egress_width}] $east
}

# -----------------------------------------------------------------------------
# West and east edges
# -----------------------------------------------------------------------------

# The pins stay within the strip and below the group-load macros at its
# ends, since a pin beside a macro has only the halo to leave by.
set strip   [expr {$band + $slice_height + 1.0}]
set table   [[ord::get_db] findMaster fakeregfile_128x64]
set ceiling [expr {$height - 2 * $::env(TOP_MACRO_HALO) - [$table getHeight] / double($dbu)}]
edge_group [port_names {clk_* rst_* ring_in_* scan_en scan_mode scan_in*}] left $strip $ceiling
edge_group [port_names {ring_out_* scan_out*}] right $strip $ceiling

place_pins -hor_layers $::env(PIN_LAYER_H) -ver_layers $::env(PIN_LAYER_V)
