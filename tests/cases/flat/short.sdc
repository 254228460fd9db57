# =============================================================================
# short.sdc : one clock that the inverter chain meets only without wire load
# =============================================================================

create_clock -name clk_core -period 300 [get_ports clk_core]
set_input_delay  -clock clk_core 50 [get_ports d]
set_output_delay -clock clk_core 0 [get_ports q]
