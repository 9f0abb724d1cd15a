# ============================================================================
# layers_partition_m7.tcl
# Flow settings that route partition signals on M7
# ============================================================================

set design $::env(DESIGN)

# M7 belongs to the top, which crosses the partitions on it
if {$design eq "sigtuna_tdr"} {
  set_routing_layers -signal M2-M7 -clock M4-M7
} else {
  set_routing_layers -signal M2-M7 -clock M4-M6
}
