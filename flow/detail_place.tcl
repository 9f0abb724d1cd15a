# ============================================================================
# detail_place.tcl
# Repair, legalization and detailed placement
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# scan_en is held by case analysis in both modes, and repair would otherwise
# leave it one net to every scan flop instead of a buffer tree. The spare
# flops are let go for it, or their enables stay on the root net.
estimate_parasitics -placement
keep_spare_flops 0
repair_design {*}[hook_options repair_design]
keep_spare_flops

# Setup repair on placement wires, with the margin that the clock tree and
# routing will take later
repair_timing -setup -setup_margin 10
global_connect

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring

# Spares stay where legalization put them
foreach inst [spare_cells] {
  $inst setPlacementStatus FIRM
}
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

save_stage detail_place 1
