# ============================================================================
# top.sdc
# Clock and ports of the small top netlist
# ============================================================================

create_clock -name core_clk -period 941.0 [get_ports core_clk]
set_clock_uncertainty -hold 8.0 [all_clocks]

set_input_delay  0.0 -clock core_clk [get_ports d]
set_output_delay 0.0 -clock core_clk [get_ports q*]
