# ============================================================================
# views_tdr_lane.tcl
# Partition abstract and one timing view per session
# ============================================================================

# Each corner's view is written in a session of its own, because with several
# corners loaded every view takes the slow clock-to-output. The constraints
# have no driving cell, which the model would count into every arc.
set ::clock_tree_built 1
set timing_corners $::env(VIEW_CORNER)
source $::env(FLOW_DIR)/setup.tcl

read_spef final.spef

set view [dict get $corner_views $timing_corners]
file mkdir views
write_timing_model -library_name tdr_lane_$view -cell_name tdr_lane views/tdr_lane_$view.lib

if {$timing_corners eq "slow"} {
  write_abstract_lef -bloat_occupied_layers views/tdr_lane.lef
}
