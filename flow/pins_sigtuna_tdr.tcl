# ============================================================================
# pins_sigtuna_tdr.tcl
# Top pins: lanes under their partitions, seeds in the channels
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

set die        [$block getDieArea]
set die_bottom [um [$die yMin]]

# ----------------------------------------------------------------------------
# Lane pins under their partition pins
# ----------------------------------------------------------------------------

# Each top port that drives a south pin of a partition gets that pin's x on
# the same layer, so the connection is one straight wire.
set lanes {}
set aligned {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tdr_lane"} {
    continue
  }
  regexp {(\d+)\D*$} [$inst getName] -> lane
  dict set lanes $lane $inst
  set inst_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(rx_clk|rx_rst_n|lane_)} $pin]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
      error "pins: $pin of [$inst getName] is not joined to one port"
    }
    set port [[lindex [$net getBTerms] 0] getName]
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    set x [expr {[um [$inst_box xMin]] + [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]}]
    place_pin -pin_name $port -layer $layer -location [list $x $die_bottom] -force_to_die_boundary
    lappend aligned $port
  }
}

# ----------------------------------------------------------------------------
# Core clock and reset at the southwest corner
# ----------------------------------------------------------------------------

place_pin -pin_name core_clk   -layer M5 -location [list 1.2 $die_bottom] -force_to_die_boundary
place_pin -pin_name core_rst_n -layer M5 -location [list 1.8 $die_bottom] -force_to_die_boundary

# ----------------------------------------------------------------------------
# Seed streams in the channel west of their partition
# ----------------------------------------------------------------------------

# Channel 0 is the west strip, east of the corner pins
foreach lane {0 1 2 3} {
  if {$lane == 0} {
    set from 3.0
  } else {
    set previous [[dict get $lanes [expr {$lane - 1}]] getBBox]
    set from [expr {[um [$previous xMax]] + 0.5}]
  }
  set to [expr {[um [[[dict get $lanes $lane] getBBox] xMin]] - 0.5}]
  set names [lmap bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match "seed${lane}_*" $name]} continue
    set name
  }]
  set_io_pin_constraint -pin_names $names -region [format "bottom:%.3f-%.3f" $from $to]
}

# ----------------------------------------------------------------------------
# Ring and scan on the west edge
# ----------------------------------------------------------------------------

set west [lmap bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(ring_|scan_)} $name]} continue
  set name
}]
set_io_pin_constraint -pin_names $west -region left:*

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 3.0 -min_distance 2 -min_distance_in_tracks

puts "pins: [llength $aligned] under the partitions, [llength $west] west"

save_stage pins
