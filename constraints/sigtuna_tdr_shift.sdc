# ============================================================================
# sigtuna_tdr_shift.sdc
# Top level, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Scan shift runs every clock pin at 100 MHz under its functional name
create_clock -name core_clk -period 10000.0 [get_ports core_clk]
create_clock -name rx_clk0  -period 10000.0 [get_ports rx_clk0]
create_clock -name rx_clk1  -period 10000.0 [get_ports rx_clk1]
create_clock -name rx_clk2  -period 10000.0 [get_ports rx_clk2]
create_clock -name rx_clk3  -period 10000.0 [get_ports rx_clk3]
create_clock -name ring_clk -period 10000.0 [get_ports ring_clk]

set fast_clocks [get_clocks {core_clk rx_clk*}]
set_clock_uncertainty -setup  30.0 $fast_clocks
set_clock_uncertainty -setup 300.0 [get_clocks ring_clk]
set_clock_uncertainty -hold    8.0 [all_clocks]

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

# The SRAM has a typical view only, so its delays are derated by 10% either
# way in place of slow and fast views.
set sram_cells [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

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

set seed_outputs [get_ports {seed*_valid seed*_lag* seed*_coef*}]
set seed_inputs  [get_ports seed*_ready]
set core_chains  {0 2 3 4 5}

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]
foreach lane {0 1 2 3} {
  set rx_outside($lane) [at_mean_arrival rx_clk$lane]
}

# ----------------------------------------------------------------------------
# Lane receivers, rx_clk0 to rx_clk3
# ----------------------------------------------------------------------------

# Each word may change 40 ps after rx_clkK's edge at its pin, and both delays
# count from the pin. The maximum adds the mean arrival at the lane input
# registers, which are the partition's in flat timing and none at this level
# alone, so that it stays 450 ps after that arrival.
foreach lane {0 1 2 3} {
  set inputs [get_ports "lane${lane}_*"]
  set_input_delay -clock rx_clk$lane -max [expr {450.0 + [mean_clock_arrival rx_clk$lane]}] $inputs
  set_input_delay -clock rx_clk$lane -min  40.0 $inputs
}

# ----------------------------------------------------------------------------
# Tap seeds, core_clk
# ----------------------------------------------------------------------------

set_output_delay {*}$core_outside -max 480.0 $seed_outputs
set_output_delay {*}$core_outside -min   0.0 $seed_outputs
set_input_delay  {*}$core_outside -max 480.0 $seed_inputs
set_input_delay  {*}$core_outside -min   0.0 $seed_inputs

# ----------------------------------------------------------------------------
# Configuration ring, ring_clk
# ----------------------------------------------------------------------------

set_input_delay  {*}$ring_outside -max 4500.0 [get_ports ring_in*]
set_input_delay  {*}$ring_outside -min    0.0 [get_ports ring_in*]
set_output_delay {*}$ring_outside -max 4500.0 [get_ports ring_out*]
set_output_delay {*}$ring_outside -min    0.0 [get_ports ring_out*]

# ----------------------------------------------------------------------------
# Scan, one chain per clock
# ----------------------------------------------------------------------------

# Chains 0 and 2 to 5 shift on core_clk, 1 on ring_clk and 6 to 9 on the
# lane clocks. A tenth of each clock's functional period lies outside,
# because the lane chains cross the die to their west-edge pins.
foreach chain $core_chains {
  set_input_delay  {*}$core_outside -max  94.0 [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}$core_outside -min   0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$core_outside -max  94.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$core_outside -min   0.0 [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$ring_outside -max 1000.0 [get_ports {scan_in[1]}]
set_input_delay  {*}$ring_outside -min    0.0 [get_ports {scan_in[1]}]
set_output_delay {*}$ring_outside -max 1000.0 [get_ports {scan_out[1]}]
set_output_delay {*}$ring_outside -min    0.0 [get_ports {scan_out[1]}]

foreach lane {0 1 2 3} {
  set chain [expr {6 + $lane}]
  set_input_delay  {*}$rx_outside($lane) -max 100.0 [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}$rx_outside($lane) -min   0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$rx_outside($lane) -max 100.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$rx_outside($lane) -min   0.0 [get_ports "scan_out\[$chain\]"]
}

# scan_en stays high through the shift, but reaches the clock gates' test
# pins in every domain, so it starts like a core-side scan input.
set_input_delay  {*}$core_outside -max  94.0 [get_ports scan_en]
set_input_delay  {*}$core_outside -min   0.0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The core and ring resets are asynchronous and reach only reset
# synchronizers, one in each clock domain that they clear. The bound brings
# each release to them within one core cycle.
set reset_ports [get_ports {core_rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency 700.0 -from $reset_ports
set_false_path -hold                      -from $reset_ports

# Each lane reset goes from its south-edge pin straight to the partition
# behind it, which synchronizes it in both of its clocks. The top keeps
# 100 ps of the reset's 700 ps, and the partition the rest. The partition
# pin is timed only from a clocked start, so each reset port gets a zero
# input delay on its lane clock, and the bound counts from the port.
set lane_resets [get_pins u_lane*/rx_rst_n]
foreach lane {0 1 2 3} {
  set_input_delay -clock rx_clk$lane 0.0 [get_ports rx_rst_n$lane]
}
set_max_delay -ignore_clock_latency 100.0 -to $lane_resets
set_false_path -hold                      -to $lane_resets

# Each partition also feeds its core_rst pin to an rx_clk reset
# synchronizer, which its timing view shows as a check against the lane
# clock. That crossing gets the partition's own 700 ps bound.
set lane_core_resets [get_cells core_rst_lane*]
set lane_clocks      [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3}]
set_max_delay -ignore_clock_latency 700.0 -from $lane_core_resets -to $lane_clocks
set_false_path -hold                      -from $lane_core_resets -to $lane_clocks

# ----------------------------------------------------------------------------
# Crossings between ring_clk and core_clk
# ----------------------------------------------------------------------------

set ring_toggles  [get_cells {u_ring.cmd_toggle* u_ring.prof_toggle*}]
set core_toggles  [get_cells {u_ring_core.status_toggle* u_ring_core.prof_resp_toggle*}]
set core_syncs    [get_cells u_ring_core.u_*_rx.u_sync.meta*]
set ring_syncs    [get_cells u_ring.u_*_rx.u_sync.meta*]
# The run abort's held bit (release 1.4) goes with cmd_start.
set ring_held     [get_cells {u_ring.cmd_config* u_ring.cmd_start* u_ring.cmd_abort* u_ring.cmd_clear* u_ring.cfg_* u_ring.prof_request*}]
set core_held     [get_cells {u_ring_core.status_data* u_ring_core.prof_resp_data*}]

# Toggles into their two-flop synchronizers, bounded like a Gray bit
set_max_delay -ignore_clock_latency 700.0 -from $ring_toggles -to $core_syncs
set_false_path -hold                      -from $ring_toggles -to $core_syncs
set_max_delay -ignore_clock_latency 700.0 -from $core_toggles -to $ring_syncs
set_false_path -hold                      -from $core_toggles -to $ring_syncs

# Held data launches with its toggle and is taken only after the toggle has
# passed both synchronizer stages. Bounding it like the toggle settles it
# no later than the toggle reaches the first stage.
set_max_delay -ignore_clock_latency 700.0 -from $ring_held -to [get_clocks core_clk]
set_false_path -hold                      -from $ring_held -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 700.0 -from $core_held -to [get_clocks ring_clk]
set_false_path -hold                      -from $core_held -to [get_clocks ring_clk]
