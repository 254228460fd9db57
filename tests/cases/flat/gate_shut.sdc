# =============================================================================
# gate_shut.sdc : the clock gate held shut by the mode's constants, so that
#                 no edge of the clock reaches the block behind it
# =============================================================================

create_clock -name clk_core -period 5000 [get_ports clk_core]
set_input_delay  -clock clk_core 200 [get_ports {d scan_en}]
set_output_delay -clock clk_core 0 [get_ports q]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_pins gate/ENA]
