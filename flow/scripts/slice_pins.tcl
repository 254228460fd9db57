# =============================================================================
# slice_pins.tcl : pin placement of the slice
# =============================================================================

# Transmit links go under the west half and receive links under the east
# half, each in link order from west to east. North, cin stands over the
# west half, cout and the group loads over the east half, and clocks,
# resets, ring and scan in the middle.

source [file join [file dirname [info script]] pin_groups.tcl]

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set width  [expr {[[$block getDieArea] xMax] / double($dbu)}]
set middle [expr {$width / 2.0}]

# -----------------------------------------------------------------------------
# South edge: one stretch per link and direction
# -----------------------------------------------------------------------------

set stretch [expr {$middle / 8.0}]
for {set link 0} {$link < 8} {incr link} {
  set west [expr {$link * $stretch}]
  edge_group [concat [bus_bits lnk_tx_data [expr {64 * $link}] 64] \
                [list lnk_tx_valid\[$link\] lnk_tx_first\[$link\] lnk_tx_credit\[$link\]]] \
    bottom [expr {$west + 0.5}] [expr {$west + $stretch - 0.5}]
  edge_group [concat [bus_bits lnk_rx_data [expr {64 * $link}] 64] \
                [list lnk_rx_valid\[$link\] lnk_rx_first\[$link\] lnk_rx_credit\[$link\]]] \
    bottom [expr {$middle + $west + 0.5}] [expr {$middle + $west + $stretch - 0.5}]
}

# -----------------------------------------------------------------------------
# North edge
# -----------------------------------------------------------------------------

set centre [expr {$::env(SLICE_PIN_CENTRE) / 2.0}]
edge_group [port_names {cin_valid cin_data* cin_credit cin_nolink}] top \
  1.0 [expr {$middle - $centre - 0.5}]
edge_group [port_names {clk_* rst_* scan_en scan_mode ring_* scan_in* scan_out*}] top \
  [expr {$middle - $centre}] [expr {$middle + $centre}]
edge_group [port_names {cout_* gload_*}] top \
  [expr {$middle + $centre + 0.5}] [expr {$width - 1.0}]

place_pins -hor_layers $::env(PIN_LAYER_H) -ver_layers $::env(PIN_LAYER_V)
