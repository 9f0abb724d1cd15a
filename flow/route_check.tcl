# ============================================================================
# route_check.tcl
# Trial route of a placed level for pin access
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

# The placed design is routed once, with ideal clocks, to show that every
# macro pin and supply is reached. Nothing is saved but the router's report.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion
detailed_route -output_drc reports/route_check_drc.rpt

set markers 0
set channel [open reports/route_check_drc.rpt]
while {[gets $channel line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $channel

set out [open reports/route_check.rpt w]
puts $out "router_violations $markers"
close $out
puts "route check: $markers router violations"
