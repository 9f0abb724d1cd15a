# ============================================================================
# lane.sdc
# Clocks of the small partition netlist
# ============================================================================

create_clock -name core_clk -period 941.0 [get_ports core_clk]
create_clock -name rx_clk   -period 999.7 [get_ports rx_clk]
