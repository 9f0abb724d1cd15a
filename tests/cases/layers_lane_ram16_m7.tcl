# ============================================================================
# layers_lane_ram16_m7.tcl
# Derivative partition floorplan that routes on M7
# ============================================================================

# Stands in for flow/floorplan_tdr_lane_ram16.tcl in a copy of the flow
global_route -max_routing_layer M7
