# ============================================================================
# top.sdc
# Clocks of the small slow-bit top netlist
# ============================================================================

create_clock -name core_clk -period 941.0 [get_ports core_clk]
create_clock -name rx_clk0  -period 999.7 [get_ports rx_clk0]
create_clock -name rx_clk1  -period 999.7 [get_ports rx_clk1]
create_clock -name rx_clk2  -period 999.7 [get_ports rx_clk2]
create_clock -name rx_clk3  -period 999.7 [get_ports rx_clk3]
