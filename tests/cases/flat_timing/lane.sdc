# ============================================================================
# lane.sdc
# Clock and one port bound of the small partition netlist
# ============================================================================

create_clock -name core_clk -period 941.0 [get_ports core_clk]

set_max_delay 500.0 -from [get_ports d] -to [get_cells capture]
