# ============================================================================
# tdr_lane_shift.sdc
# Lane partition, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Scan shift runs every clock pin at 100 MHz under its functional name
create_clock -name core_clk -period 10000.0 [get_ports core_clk]
create_clock -name rx_clk   -period 10000.0 [get_ports rx_clk]

set_clock_uncertainty -setup 30.0 [get_clocks {core_clk rx_clk}]
set_clock_uncertainty -hold   8.0 [get_clocks {core_clk rx_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode holds the enable of every scan flop high, so each takes its scan
# input. The value goes on the flops' pins rather than on scan_en, because a
# constant high on the test pin of the kit's clock gate lets the timer pass
# only the falling clock edge to the gated registers. The gates' test pins
# stay free, where their default arc passes both edges. Before scan
# insertion there is no scan flop to hold.
set scan_flops   [get_cells -quiet -filter "ref_name =~ SDFH*" *]
set scan_enables [get_pins -quiet -of_objects $scan_flops -filter "lib_pin_name == SE"]
if {[llength $scan_enables]} {
  set_case_analysis 1 $scan_enables
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

# Budgets stay at their functional values, which the shift clocks meet with
# room to spare.

set lane_inputs     [get_ports {lane_dec* lane_err* lane_flit lane_valid}]
set core_inputs     [get_ports {dsk_flush ref_dec_in* ctl_*}]
set core_outputs    [get_ports {dsk_ovf dsk_down ref_dec_out* win_*}]
set reset_input     [get_ports core_rst]
set status_outputs  [get_ports {dsk_avail dsk_flit}]
set pop_input       [get_ports dsk_pop]

source /opt/signoff/sdc.tcl
set rx_outside      [at_mean_arrival rx_clk]
set core_outside    [at_mean_arrival core_clk]

# ----------------------------------------------------------------------------
# Lane receiver, rx_clk
# ----------------------------------------------------------------------------

# The receiver launches each word on rx_clk as that clock reaches the
# partition's south edge, so a word may change 40 ps after the edge at the
# rx_clk pin, and both delays count from the pin. The maximum adds the mean
# arrival at the registers, so that it stays 450 ps after that arrival
# (specification, Lane interface timing). A session with both flow corners
# takes the slow one's mean, the later.
proc rx_mean_arrival {} {
  if {[catch {mean_clock_arrival rx_clk} mean]} {
    set mean [mean_clock_arrival rx_clk slow]
  }
  return $mean
}
set_input_delay  -clock rx_clk    -max [expr {450.0 + [rx_mean_arrival]}] $lane_inputs
set_input_delay  -clock rx_clk    -min  40.0 $lane_inputs

# ----------------------------------------------------------------------------
# Core side, core_clk
# ----------------------------------------------------------------------------

# Registered ports: one third of the period inside, two thirds at the top.
# The port registers here sit at the north edge, while the top may have to
# cross the band to its centre.
set_input_delay  {*}$core_outside -max 627.0 $core_inputs
set_input_delay  {*}$core_outside -min   0.0 $core_inputs
set_output_delay {*}$core_outside -max 627.0 $core_outputs
set_output_delay {*}$core_outside -min   0.0 $core_outputs

# Core reset: one third at the top, whose last reset register sits above
# the partition, and two thirds inside for the fanout to every core
# register and the path to the rx_clk reset synchronizer.
set_input_delay  {*}$core_outside -max 314.0 $reset_input
set_input_delay  {*}$core_outside -min   0.0 $reset_input

# Deskew loop, one core cycle across the die: head status leaves by 30% of
# the period, the top combines the four lanes in the next 40%, and the pop
# arrives at 70% to enable the read pointer and the read register.
set_output_delay {*}$core_outside -max 659.0 $status_outputs
set_output_delay {*}$core_outside -min   0.0 $status_outputs
set_input_delay  {*}$core_outside -max 659.0 $pop_input
set_input_delay  {*}$core_outside -min   0.0 $pop_input

# ----------------------------------------------------------------------------
# Scan, one chain per clock
# ----------------------------------------------------------------------------

# Same split as the registered ports, on each chain's own clock
set_input_delay  {*}$core_outside -max 627.0 [get_ports {scan_in[0]}]
set_input_delay  {*}$core_outside -min   0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$core_outside -max 627.0 [get_ports {scan_out[0]}]
set_output_delay {*}$core_outside -min   0.0 [get_ports {scan_out[0]}]
set_input_delay  {*}$rx_outside   -max 666.0 [get_ports {scan_in[1]}]
set_input_delay  {*}$rx_outside   -min   0.0 [get_ports {scan_in[1]}]
set_output_delay {*}$rx_outside   -max 666.0 [get_ports {scan_out[1]}]
set_output_delay {*}$rx_outside   -min   0.0 [get_ports {scan_out[1]}]

# scan_en stays high through the shift, but reaches the clock gates' test
# pins in both domains, so it starts like the core-side scan input.
set_input_delay  {*}$core_outside -max 627.0 [get_ports scan_en]
set_input_delay  {*}$core_outside -min   0.0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Elastic buffer, rx_clk to core_clk
# ----------------------------------------------------------------------------

set write_gray      [get_cells u_buffer.write_gray*]
set gray_sync       [get_cells u_buffer.g_sync*.u_sync.meta*]
set entries         [get_cells u_buffer.g_entry*.entry_data*]

# Gray write pointer into its synchronizers. Each bit must arrive within
# 700 ps of launch, whatever the insertion delays of the two trees, and no
# hold check applies between unrelated clocks.
set_max_delay -ignore_clock_latency 700.0 -from $write_gray -to $gray_sync
set_false_path -hold                      -from $write_gray -to $gray_sync

# Entries read through the head select. The core side uses an entry only
# once the synchronized pointer shows it, at least one core cycle after the
# write, so a bound of 700 ps settles the entry before then.
set_max_delay -ignore_clock_latency 700.0 -from $entries -to [get_clocks core_clk]
set_false_path -hold                      -from $entries -to [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set lane_reset      [get_cells u_lane_reset.sync_n*]
set lane_reset_sync [get_cells u_lane_reset_core.*]
set core_reset_sync [get_cells u_core_reset_rx.*]

# The lane reset is asynchronous and reaches only reset synchronizers. Its
# release gets 700 ps from the top's pin, 100 ps of them at the top, where
# the two pins face each other, and 600 ps inside.
set_max_delay -ignore_clock_latency 600.0 -from [get_ports rx_rst_n]
set_false_path -hold                      -from [get_ports rx_rst_n]

# The core reset enters the rx_clk reset synchronizer asynchronously. Its
# 314 ps input delay counts into the bound.
set_max_delay -ignore_clock_latency 700.0 -from $reset_input -to $core_reset_sync
set_false_path -hold                      -from $reset_input -to $core_reset_sync

# The lane reset, once synchronized in rx_clk, enters the core_clk reset
# synchronizer asynchronously.
set_max_delay -ignore_clock_latency 700.0 -from $lane_reset -to $lane_reset_sync
set_false_path -hold                      -from $lane_reset -to $lane_reset_sync
