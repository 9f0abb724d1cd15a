# ============================================================================
# macros_sigtuna_tdr.tcl
# Partitions abreast on the south edge, SRAM row along the north
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Partitions and SRAMs stand on a grid common to the sites (0.054 um) and the
# M4 and M5 tracks (0.048 um), so that their pins lie on the top's tracks.
set west_strip    6.48
set grid          0.432
set track         0.048

# The SRAM keep-out is eight rows, set as a halo on each SRAM. The tap
# stage cuts the rows by it there and by its own 1.08 um at the partitions.
set sram_halo     2.16

proc snap {value step} {
  expr {$step * round($value / $step)}
}

set core [$block getCoreArea]
set core_left   [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right  [um [$core xMax]]
set core_top    [um [$core yMax]]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Lane K is u_laneK; the number comes from the instance name
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tdr_lane"} {
    regexp {(\d+)\D*$} [$inst getName] -> lane
    dict set lanes $lane $inst
  }
}
if {[dict size $lanes] != 4} {
  error "macros: expected four partitions, found [dict size $lanes]"
}

set lane_master [$db findMaster tdr_lane]
set lane_width  [um [$lane_master getWidth]]
set lane_height [um [$lane_master getHeight]]

# Lane 3 is flush with the east edge of the core, lane 0 leaves the west
# strip, and the three channels share the rest. The partitions stand on the
# rows of the port buffers.
set lane_y  [expr {$core_bottom + [[odb::dbIntProperty_find $block port_rows] getValue] * 0.270}]
set first   [snap $west_strip $grid]
set channel [expr {($core_right - $first - 4 * $lane_width) / 3.0}]
set lane_x  {}
foreach lane {0 1 2 3} {
  set x [snap [expr {$first + $lane * ($lane_width + $channel)}] $grid]
  if {$lane == 3} {
    set x [expr {$grid * floor(($core_right - $lane_width) / $grid + 1e-6)}]
  }
  dict set lane_x $lane $x
  place_macro -macro_name [[dict get $lanes $lane] getName] -location [list $x $lane_y] \
    -orientation R0 -exact
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# Each lane's self and aggressor SRAMs stand side by side above it, flush with
# the north edge of the core. Upright, they stand back to back with their pins
# facing the logic on either side (R0 west, MY east). Turned, their pins face
# south into the logic strip; the M4 pins then sit half an M5 pitch off the M5
# tracks, and the router finds no access to any of them, so turned SRAMs stand
# half a pitch east of the common grid.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {(self|aggr)} $name -> kind] || ![regexp {(\d)} $name -> lane]} {
    error "macros: cannot tell the lane of $name"
  }
  if {[dict exists $srams $lane $kind]} {
    error "macros: two $kind SRAMs for lane $lane"
  }
  dict set srams $lane $kind $inst
}

set upright     [[odb::dbIntProperty_find $block sram_upright] getValue]
set sram_master [$db findMaster fakeram_256x64]
if {$upright} {
  set sram_width  [um [$sram_master getWidth]]
  set sram_height [um [$sram_master getHeight]]
  set orients     {self R0 aggr MY}
  set shift       0.0
} else {
  set sram_width  [um [$sram_master getHeight]]
  set sram_height [um [$sram_master getWidth]]
  set orients     {self R90 aggr R90}
  set shift       [expr {$track / 2}]
}
set sram_y [expr {$track * floor(($core_top - $sram_height) / $track + 1e-6)}]
set halo   [expr {round($sram_halo * $dbu)}]

# Each pair stands at the end of its partition's column away from the
# centre: lanes 0 and 1 at the west end, lanes 2 and 3 at the east end. Each
# partition's buses to the centre units (reference words, profile reads, seed
# and window control) then leave from its middle without passing its own
# SRAMs, and only an outer lane's buses pass an inner lane's pair (report
# band_crossings: 827 nets crossed lane 1's pair at its middle in run r06).
# Lane 3's aggressor SRAM faces the east edge, so that pair leaves a strip of
# logic beside it, as the west strip does for lane 0's self SRAM.
set end_strip [expr {[dict get $lane_x 0] - $core_left}]
foreach lane {0 1 2 3} {
  set west [dict get $lane_x $lane]
  if {$lane < 2} {
    set x [snap $west $grid]
  } elseif {$lane == 2} {
    set x [snap [expr {$west + $lane_width - 2 * $sram_width}] $grid]
  } else {
    set x [expr {$grid * floor(($core_right - $end_strip - 2 * $sram_width) / $grid)}]
  }
  set x [expr {$x + $shift}]
  foreach kind {self aggr} {
    set inst [dict get $srams $lane $kind]
    place_macro -macro_name [$inst getName] -location [list $x $sram_y] \
      -orientation [dict get $orients $kind] -exact
    odb::dbBox_create $inst $halo $halo $halo $halo
    set x [expr {$x + $sram_width}]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro %-40s %-6s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
foreach lane {1 2 3} {
  set previous [expr {$lane - 1}]
  puts [format "channel %d: %.3f um" $lane \
    [expr {[dict get $lane_x $lane] - [dict get $lane_x $previous] - $lane_width}]]
}
puts [format "west strip: %.3f um" [dict get $lane_x 0]]

save_stage macros
