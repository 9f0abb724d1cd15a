# ============================================================================
# pins_tdr_lane.tcl
# Partition pins: lane side south, core side north
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

set die        [$block getDieArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]

# ----------------------------------------------------------------------------
# Groups by query
# ----------------------------------------------------------------------------

set south  {}
set north  {}
set deskew {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {$name eq "rx_clk"} {
    continue
  } elseif {[regexp {^(rx_rst_n|lane_)} $name]} {
    lappend south $name
  } elseif {[string match dsk_* $name]} {
    lappend deskew $name
  } elseif {$name ne "core_clk"} {
    lappend north $name
  }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# core_clk sits at the middle of the north edge, where the top's tree has a
# tap above each lane column.
place_pin -pin_name core_clk -layer M5 -location [list [expr {$die_width / 2}] $die_height] \
  -force_to_die_boundary

# rx_clk sits at the middle of the south edge, so that its tree is local to
# the input registers and the buffer slots behind them.
place_pin -pin_name rx_clk -layer M5 -location [list [expr {$die_width / 2}] 0] \
  -force_to_die_boundary

# The status-to-pop loop crosses the die to the deskew controller and back
# in one cycle. Its pins sit beside core_clk, which bounds the distance from
# the farthest lane to the middle of the top.
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names $deskew -region [format "top:%.3f-%.3f" [expr {$middle - 4.0}] [expr {$middle + 4.0}]]
set_io_pin_constraint -pin_names $south -region bottom:*
set_io_pin_constraint -pin_names $north -region top:*

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0 -min_distance 2 -min_distance_in_tracks

puts "pins: [expr {[llength $south] + 1}] south, [expr {[llength $north] + [llength $deskew] + 1}] north"

save_stage pins
