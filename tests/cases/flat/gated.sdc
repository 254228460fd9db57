# =============================================================================
# gated.sdc : the clock gate's test enable held at 1, as in scan shift
# =============================================================================

create_clock -name clk_core -period 5000 [get_ports clk_core]
set_input_delay  -clock clk_core 200 [get_ports {d scan_en}]
set_output_delay -clock clk_core 0 [get_ports q]
set_case_analysis 1 [get_ports scan_en]
