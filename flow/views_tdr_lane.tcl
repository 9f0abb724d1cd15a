# ============================================================================
# views_tdr_lane.tcl
# Partition abstract and slow-corner timing view
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

estimate_parasitics -placement

file mkdir views
write_abstract_lef -bloat_occupied_layers views/tdr_lane.lef
write_timing_model -library_name tdr_lane_ss -cell_name tdr_lane views/tdr_lane_ss.lib
