# ============================================================================
# global_place.tcl
# Timing-driven global placement
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every switching port gets a buffer of its own, so that a partition's pins
# have a known drive and load at the top; the router's hook keeps them
# through its repairs.
stage_hook port_buffers
buffer_ports

# The lane receiver ports go through their port buffer straight to the
# partition pin above. Their budgets are the partition's own, while the top's
# hold check on them counts from the clock port rather than from the
# partition's registers, so no top repair may add to them.
if {$is_top} {
  set held 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^(lane\d_|rx_rst_n\d)} [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      set buffer [$iterm getInst]
      if {[string match BUF* [[$buffer getMaster] getName]]} {
        [[$buffer findITerm Y] getNet] setDoNotTouch 1
        $buffer setDoNotTouch 1
      }
    }
    incr held
  }
  puts "lane ports kept from repair: $held"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set density [expr {$is_top ? 0.62 : 0.68}]

global_placement -timing_driven -density $density

# Buffers from the placer's repairs join the supplies
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage global_place 1
