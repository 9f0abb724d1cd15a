# ============================================================================
# routed_repair.tcl
# Sourced by flow/detail_route.tcl after the first extraction
# ============================================================================

# Repair on extracted wires in rounds: repair, route the changes and extract
# again, taking back a round that made things worse. The stage gives the
# margins, the extraction rules and the top routing layer.
repair_routed_timing \
  -setup_margin $::setup_margin \
  -hold_margin  $::hold_margin \
  -extract_args [list -ext_model_file $::rules] \
  -design_args  [hook_options repair_design] \
  -hold_args    [hook_options hold_repair] \
  -route_args   [list -bottom_routing_layer M2 -top_routing_layer $::top_layer]
