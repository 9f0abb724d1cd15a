# ============================================================================
# floorplan_sigtuna_tdr.tcl
# Top outline from the partition size and utilization
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set utilization   0.52
set core_margin   0.54
set west_strip    6.48
set channel       6.48
set site_width    0.054
set row_height    0.270

# The logic strip between the partitions and the SRAM row carries the band's
# east-west wires beside the SRAMs, since the partitions let only M7 (north
# to south) pass and the SRAMs only M5 to M7. With each SRAM pair at its
# partition's outer end, at most 716 nets cross beside a pair (lane 2's),
# where the SRAM row's M6 and a 5.4 um strip offer 910 tracks; the same
# placement routed with a 14 um strip and with 8.1 and 5.4 um ones, while
# 2.7 um missed setup by 50 ps at global route.
set least_strip   5.4

# Sign-off wants a buffer at every top port, the lane inputs included, and
# these sit between the south pins and the partitions. The strip's rows and
# margin also carry the lane inputs sideways from their pins to their
# buffers: 2.16 um of them overflowed at global route (up to 41 wires on 25
# tracks beside the channels), and 4.32 um routed.
set port_rows     14

# The router cannot reach turned SRAMs. Their M4 obstruction covers the whole
# macro, pins included, and the M4 track through the pin row runs along the
# pin edge, so the router's M4 landing on each pin shorts the obstruction and
# comes within 0.024 um of the supply stripes (2,383 to 2,407 M4 violations,
# R90 and MXR90). With that row off the track, no pin has an access point.
# The SRAMs therefore stand upright, 42 um tall, and the band grows.
set sram_upright  1

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

set lane_master [$::db findMaster tdr_lane]
set lane_width  [um [$lane_master getWidth]]
set lane_height [um [$lane_master getHeight]]

set sram_master [$::db findMaster fakeram_256x64]
if {$sram_upright} {
  set sram_depth [um [$sram_master getHeight]]
} else {
  set sram_depth [um [$sram_master getWidth]]
}

# Flops are swapped to their scan twins after the floorplan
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

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Partitions abreast on the south edge, flush with the east edge of the core.
# The north band takes the rest of the top's own area at its utilization, but
# never less than the SRAM row and the logic strip.
set core_width [expr {$west_strip - $core_margin + 4 * $lane_width + 3 * $channel}]
set core_width [expr {$site_width * ceil($core_width / $site_width - 1e-6)}]
set own_area   [expr {($cell_area + $sram_area) / $utilization}]
set side_area  [expr {($core_width - 4 * $lane_width) * $lane_height}]
set band       [expr {max(($own_area - $side_area) / $core_width, $sram_depth + $least_strip)}]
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

# The macro stage reads the choices from the database
odb::dbIntProperty_create $block sram_upright $sram_upright
odb::dbIntProperty_create $block port_rows $port_rows

set own [expr {$core_width * $core_height - 4 * $lane_width * $lane_height}]
puts [format "floorplan: partition %.3f x %.3f um, die %.3f x %.3f um, band %.2f um, cells %.1f um2, SRAMs %.1f um2, utilization %.1f%%" \
  $lane_width $lane_height $die_width $die_height [expr {$core_height - $port_strip - $lane_height}] \
  $cell_area $sram_area [expr {100.0 * ($cell_area + $sram_area) / $own}]]

save_stage floorplan
