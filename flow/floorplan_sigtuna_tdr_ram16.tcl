# ============================================================================
# floorplan_sigtuna_tdr_ram16.tcl
# Derivative top outline from the partition and the band
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set core_margin   0.54
set west_strip    6.48
set channel       6.48
set site_width    0.054
set row_height    0.270

# Port buffers and the lane inputs' sideways wires, as in the released top
set port_rows     14

# The band holds the 21.6 um SRAM row along the north edge and the logic
# strip under it. Its height comes from the nets that cross each upright
# cut through the band, at 0.8 of the horizontal tracks that the cut
# offers, where a cut through an SRAM offers only its M6 tracks
# (specification, Outline of the ram16 derivative).
set band          33.48

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set lane_master [$::db findMaster tdr_lane]
set lane_width  [um [$lane_master getWidth]]
set lane_height [um [$lane_master getHeight]]

set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {$name eq "tdr_lane"} {
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    set master [$::db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set core_width [expr {$west_strip - $core_margin + 4 * $lane_width + 3 * $channel}]
set core_width [expr {$site_width * ceil($core_width / $site_width - 1e-6)}]
set port_strip [expr {$port_rows * $row_height}]
set rows       [expr {2 * int(ceil(($port_strip + $lane_height + $band) / $row_height / 2.0))}]
set core_height [expr {$rows * $row_height}]

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan \
  -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

source $platform/openRoad/make_tracks.tcl

odb::dbIntProperty_create $block port_rows $port_rows

set own [expr {$core_width * $core_height - 4 * $lane_width * $lane_height}]
puts [format "floorplan: partition %.3f x %.3f um, die %.3f x %.3f um (%.0f um2, %.2f:1), band %.2f um, cells %.1f um2, SRAMs %.1f um2, utilization %.1f%%" \
  $lane_width $lane_height $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}] \
  [expr {$core_height - $port_strip - $lane_height}] $cell_area $sram_area [expr {100.0 * ($cell_area + $sram_area) / $own}]]

save_stage floorplan
