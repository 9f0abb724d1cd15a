# ============================================================================
# eco_sigtuna_tdr.tcl
# Scan enable slew repair on the routed top
# ============================================================================

set ::clock_tree_built 1
set timing_corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl

# ----------------------------------------------------------------------------
# Scan enable seen as a signal
# ----------------------------------------------------------------------------

# Case analysis holds scan_en, so the repairs before routing saw no slew on
# it, while sign-off reads one: a BUFx2 left by setup repair drove 43 scan
# enable pins in lane 3's accumulator at 374 ps against 320 ps (run r05).
# This stage times scan_en as a signal on extracted wires and repairs only
# what then breaks a limit.
set rules $platform/rcx_patterns.rules
unset_case_analysis [get_ports scan_en]
extract_parasitics {*}[hook_options extract_parasitics] -ext_model_file $rules

set before [llength [get_cells -hierarchical *]]

# ----------------------------------------------------------------------------
# Input hold across the hierarchy
# ----------------------------------------------------------------------------

# The top's input budgets count from the mean arrival of its own registers,
# while flat timing counts them from the mean over both levels, which comes
# about 11 ps earlier at FF (247.5 against 236.7 ps, run r11). The spares'
# restitch put chain 0's first register on a late leaf, and its scan input
# from the port read +0.5 ps at FF in flat timing, the seed ready inputs
# +2.2 ps. As on the derivative's top, each register input (D or SI) fed from
# a top input within 25 ps of its hold at FF here, and with 40 ps of setup,
# gets one buffer.
set padded 0
foreach path [find_timing_paths -path_delay min -corner fast -from [all_inputs] -slack_max 25.0 \
    -group_path_count 1000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] ni {D SI}} {
    continue
  }
  set setup [get_property $pin slack_max]
  if {$setup < 40.0} {
    puts [format "eco: %s keeps its hold, setup %.1f ps" [get_full_name $pin] $setup]
    continue
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
    -buffer_name eco_hold_$padded -net_name eco_hold_net_$padded
  puts [format "eco: %s hold %.1f ps, setup %.1f ps, padded" [get_full_name $pin] [get_property $path slack] $setup]
  incr padded
}
puts "eco: $padded input ends padded"

# Later rounds repair what the previous one's rerouting broke: in run r11 a
# moved AO332 of the deconvolution stage got a 70 um wire from an INVx1 and
# read 727 ps against 320.
for {set round 1} {$round <= 3} {incr round} {
  global_route -start_incremental
  keep_spare_flops 0
  repair_design -slew_margin 10 -cap_margin 10
  keep_spare_flops
  # The reroutes took the top's worst hold at FF from the detailed route's
  # 10 ps margin to +8.8 ps in run r11 (register into SRAM write data,
  # against +11.4 ps in run r10), so each round pads the ends that its
  # extracted wires put under 14 ps. With 12 ps here, sign-off read +10.2.
  repair_timing -hold -hold_margin 14 {*}[hook_options hold_repair]
  detailed_placement
  global_route -end_incremental

  detailed_route \
    -output_drc reports/eco_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -droute_end_iter 64
  global_connect

  extract_parasitics {*}[hook_options extract_parasitics] -ext_model_file $rules
  set violations [sta::max_slew_violation_count]
  puts "eco: round $round, [expr {[llength [get_cells -hierarchical *]] - $before}] cells added, $violations slew violations"
  if {$violations == 0} {
    break
  }
}

# ----------------------------------------------------------------------------
# Check on extracted wires
# ----------------------------------------------------------------------------

report_check_types -max_slew -max_capacitance -violators > reports/eco_limits.rpt
report_checks -path_delay max -group_path_count 5 > reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 5 > reports/eco_hold.rpt

save_stage eco
