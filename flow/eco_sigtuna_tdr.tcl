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

# Later rounds repair what the previous one's rerouting broke: in run r11 a
# moved AO332 of the deconvolution stage got a 70 um wire from an INVx1 and
# read 727 ps against 320.
for {set round 1} {$round <= 3} {incr round} {
  global_route -start_incremental
  keep_spare_flops 0
  repair_design -slew_margin 10 -cap_margin 10
  keep_spare_flops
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
