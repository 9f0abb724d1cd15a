# ============================================================================
# lane_shift.sdc
# Scan shift clock and constants of the small partition netlist
# ============================================================================

create_clock -name core_clk -period 10000.0 [get_ports core_clk]

# Scan flop enables held high, found by filters as in the partition's own
# shift constraints; this netlist has none
set scan_flops   [get_cells -quiet -filter "ref_name =~ SDFH*" *]
set scan_enables [get_pins -quiet -of_objects $scan_flops -filter "lib_pin_name == SE"]
if {[llength $scan_enables]} {
  set_case_analysis 1 $scan_enables
}

set_max_delay 500.0 -from [get_ports d] -to [get_cells capture]
