# ============================================================================
# global_route.tcl
# Global route and repair on its wires
# ============================================================================

set ::clock_tree_built 1
set timing_corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# A route that ends with overflow stops the stage
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file reports/global_route_congestion.rpt

# ----------------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------------

# The mean clock arrival of the port budgets, on routed wires
estimate_parasitics -global_routing
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# scan_en is held by case analysis, so its tree is repaired only when asked
# for; sign-off still reads its slew.
# Under that case analysis the router's timer sees almost no slew on the
# tree, where sign-off's shift mode read 346 ps against 320 at SS on a
# branch of the partition's 31 scan enables, nine of them spare flops'. The
# partition's repair therefore sees scan_en switching.
global_route -start_incremental
if {!$is_top} {
  unset_case_analysis [get_ports scan_en]
}
keep_spare_flops 0
repair_design {*}[hook_options repair_design] -slew_margin 10
keep_spare_flops
if {!$is_top} {
  set_case_analysis 0 [get_ports scan_en]
}
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10 {*}[hook_options hold_repair]
detailed_placement
global_route -end_incremental
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 > reports/global_route_setup.rpt
report_checks -path_delay min -group_path_count 5 > reports/global_route_hold.rpt
foreach corner $timing_corners {
  puts [format "global route %-5s setup %8.1f ps  hold %8.1f ps  tns %10.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] [total_negative_slack -max -corner $corner]]
}
report_design_area

save_stage global_route
