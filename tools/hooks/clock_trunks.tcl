# ============================================================================
# clock_trunks.tcl
# Sourced by flow/cts_sigtuna_tdr.tcl once the core clock trunk is built
# ============================================================================

# The trunk and its H keep to the layers of their non-default rule, M6 and
# M7, in routing and repair. The stage gives the nets in trunk_nets.
set_net_routing -layers M6-M7 [get_nets [lmap net $::trunk_nets {$net getName}]]
