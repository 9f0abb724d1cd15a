# ============================================================================
# detail_route.tcl
# Detailed route
# ============================================================================

set ::clock_tree_built 1
set timing_corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl

# The partition routes on M2 to M6 and the top on M2 to M7. The cells' M1
# pins are reached from M2, because router wires on M1 widened the cells' M1
# around their V0 cuts (V0.M1.AUX.3 in the kit's deck).
set top_layer [expr {$is_top ? "M7" : "M6"}]

detailed_route \
  -output_drc reports/detail_route_drc.rpt \
  -bottom_routing_layer M2 \
  -top_routing_layer $top_layer \
  -droute_end_iter 64

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# The constraints are read again on extracted wires, so that the port
# budgets count from the register that sign-off takes for the mean arrival.
# Hold keeps 10 ps inside each level, because flat timing across the
# hierarchy reads a few picoseconds worse than the level alone.
set rules $platform/rcx_patterns.rules
extract_parasitics {*}[hook_options extract_parasitics] -ext_model_file $rules
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# The router's hook repairs in rounds to these margins, routing and
# extracting again after each.
set setup_margin 5
set hold_margin  10
stage_hook routed_repair
global_connect

# The ASAP7 technology has no antenna rules, so this only confirms it
check_antennas -report_file reports/antenna.rpt

save_stage detail_route
