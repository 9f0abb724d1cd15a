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

# Each SRAM's clock gate (specification, Memory clock gates) is held beside
# its macro's clock pin, outside the macro's halo, through global placement,
# so that the chip enable's net ends where the macro's own pin ended for the
# placer up to release 1.4. Left free, the gates and the enable logic drew
# the second lane's accumulator east of its SRAM pair, and 848 nets crossed
# the cut east of that pair against 781 tracks (768 in release 1.3's top),
# so that global route failed. The clock-tree stage moves each gate beside
# its leaf.
set held_gates {}
if {$is_top} {
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set core_y [[$block getCoreArea] yMin]
  foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm clk]
    set gate ""
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq ""} {
      error "global_place: [$inst getName] has no clock gate on its clock pin"
    }
    set box [$pin getBBox]
    set macro [$inst getBBox]
    set halo [expr {round(2.16 * $dbu) + $site_width}]
    set width [[$gate getMaster] getWidth]
    if {[$box xMin] - [$macro xMin] < [$macro xMax] - [$box xMax]} {
      set x [expr {[$macro xMin] - $halo - $width}]
    } else {
      set x [expr {[$macro xMax] + $halo}]
    }
    set x [expr {($x / $site_width) * $site_width}]
    set y [expr {$core_y + (([$box yMin] - $core_y) / $row_height) * $row_height}]
    $gate setLocation $x $y
    $gate setPlacementStatus FIRM
    lappend held_gates $gate
  }
  puts "sram clock gates held beside their macros: [llength $held_gates]"
}

set density [expr {$is_top ? 0.62 : 0.68}]

global_placement -timing_driven -density $density

foreach gate $held_gates {
  $gate setPlacementStatus PLACED
}

# Buffers from the placer's repairs join the supplies
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage global_place 1
