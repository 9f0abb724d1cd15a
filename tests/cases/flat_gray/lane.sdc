# ============================================================================
# lane.sdc
# Clocks and Gray bound of the slow-bit partition netlist
# ============================================================================

create_clock -name core_clk -period 941.0 [get_ports core_clk]
create_clock -name rx_clk   -period 999.7 [get_ports rx_clk]

set write_gray [get_cells u_buffer.write_gray*]
set gray_sync  [get_cells u_buffer.g_sync*.u_sync.meta*]
set_max_delay -ignore_clock_latency 700.0 -from $write_gray -to $gray_sync
set_false_path -hold                      -from $write_gray -to $gray_sync
