# =============================================================================
# hanley_ars.func.sdc : top constraints, functional mode
# =============================================================================

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk_core -period 1250  [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Scan shift and reset bypass are off in this mode.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The register files have a typical view only, so they carry twice the
# derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# -----------------------------------------------------------------------------
# Drive and load
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 5  [get_ports lnk_*]

# -----------------------------------------------------------------------------
# clk_core: device ports
# -----------------------------------------------------------------------------

set core [at_mean_arrival clk_core]

# The flow can ask for hold at the core inputs against data that changes
# port_hold_margin ps ahead of the mean arrival. In flat timing the whole
# block's mean stands up to 25 ps ahead of the top's own at FF, and the
# top's own sign-off counts from the top's mean.
set input_hold [expr {[info exists ::port_hold_margin] ? -$::port_hold_margin : 0}]

set device_inputs  [get_ports {dev_in*_valid dev_in*_data[*] dev_out*_ready}]
set device_outputs [get_ports {dev_in*_ready dev_out*_valid dev_out*_data[*]}]

set_input_delay  {*}$core -max 680 $device_inputs
set_input_delay  {*}$core -min $input_hold $device_inputs
set_output_delay {*}$core -max 680 $device_outputs
set_output_delay {*}$core -min 0   $device_outputs

# -----------------------------------------------------------------------------
# clk_core: links
# -----------------------------------------------------------------------------

set link_inputs  [get_ports {lnk_rx_data[*] lnk_rx_valid[*] lnk_rx_first[*] lnk_tx_credit[*]}]
set link_outputs [get_ports {lnk_tx_data[*] lnk_tx_valid[*] lnk_tx_first[*] lnk_rx_credit[*]}]

set_input_delay  {*}$core -max 450 $link_inputs
set_input_delay  {*}$core -min $input_hold $link_inputs
set_output_delay {*}$core -max 450 $link_outputs
set_output_delay {*}$core -min 0   $link_outputs

# -----------------------------------------------------------------------------
# clk_core: scan
# -----------------------------------------------------------------------------

# Chain 95 is the top's ring-clock chain and chain 47 of each slice
# follows at 143, 191, 239 and 287.
set ring_chains   {95 143 191 239 287}
set ring_scan_in  [get_ports [lmap chain $ring_chains { string cat scan_in\[ $chain \] }]]
set ring_scan_out [get_ports [lmap chain $ring_chains { string cat scan_out\[ $chain \] }]]
set core_scan_in  [delete_from_list [get_ports {scan_in[*] scan_en scan_mode}] $ring_scan_in]
set core_scan_out [delete_from_list [get_ports {scan_out[*]}] $ring_scan_out]

set_input_delay  {*}$core -max 4000 $core_scan_in
set_input_delay  {*}$core -min $input_hold $core_scan_in
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0    $core_scan_out

# Shift is off in this mode, so no register captures a chain input and no
# chain output is sampled. The chain ports keep their 4 ns budgets and get
# the shift period of 10 ns (eight cycles), whose timing the shift mode
# checks.
set_multicycle_path -setup 8 -from [get_ports {scan_in[*]}]
# Hold stays at the launch edge.
set_multicycle_path -hold 7 -from [get_ports {scan_in[*]}]
# The chain outputs alike
set_multicycle_path -setup 8 -to [get_ports {scan_out[*]}]
# Hold stays at the launch edge.
set_multicycle_path -hold 7 -to [get_ports {scan_out[*]}]

# -----------------------------------------------------------------------------
# clk_ring: register ring and its scan chains
# -----------------------------------------------------------------------------

set ring [at_mean_arrival clk_ring]

set ring_inputs  [concat [get_ports {ring_in_*}] $ring_scan_in]
set ring_outputs [concat [get_ports {ring_out_*}] $ring_scan_out]

set_input_delay  {*}$ring -max 4000 $ring_inputs
set_input_delay  {*}$ring -min 0    $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0    $ring_outputs

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# The raw resets are asynchronous and reach only the clear pins of their
# synchronizers here. One core period bounds the release so that both
# stages see it within one edge.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
# Assertion is asynchronous and release is resynchronized, so no hold
# relation to either clock exists.
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# -----------------------------------------------------------------------------
# Crossings between clk_core and clk_ring
# -----------------------------------------------------------------------------

# The ring node crosses by a four-phase handshake through two-flop
# synchronizers, and its address and data are held until acknowledged.
# One core period bounds every crossing, inside the synchronizer's two
# cycles.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# The same bound from the core side, for the acknowledge and read data
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# The clocks are asynchronous, so a hold check between them has no edge
# to refer to.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Likewise from the core side
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
