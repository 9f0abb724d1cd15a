# ============================================================================
# port_buffers.tcl
# Sourced by flow/global_place.tcl before buffer_ports
# ============================================================================

# Every port keeps a buffer of its own through the repairs that follow, so
# that a partition's pins have a known drive and load at the top.
set_opt_config -keep_port_buffers 1
