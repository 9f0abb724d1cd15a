# ============================================================================
# macros_sigtuna_tdr_ram16.tcl
# Derivative partitions on the south edge, SRAM pairs along the north
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set west_strip    6.48
set grid          0.432
set track         0.048
set sram_halo     2.16

# The two halves of a memory face each other across a pin channel, so that
# the wires of a pair stay between its halves. The channel holds the halo
# of each half and two rows of cells between them.
set pin_channel   6.48

# Where each lane's pairs stand in its column: at the end away from the
# centre, where the cuts carry only that lane's buses (west for lanes 0
# and 1, east for lanes 2 and 3)
set pair_end      {0 west 1 west 2 east 3 east}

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
# SRAM pairs
# ----------------------------------------------------------------------------

# Memory u_ram_KINDn has halves u_lo and u_hi
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MACRO)} {
    continue
  }
  set name [$inst getName]
  if {![regexp {(self|aggr)(\d)\D+u_(lo|hi)$} $name -> kind lane half]} {
    error "macros: cannot tell the memory and half of $name"
  }
  if {[dict exists $srams $lane $kind $half]} {
    error "macros: two $half halves of the $kind memory of lane $lane"
  }
  dict set srams $lane $kind $half $inst
}

set sram_master [$db findMaster $::env(SRAM_MACRO)]
set sram_width  [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]
set pair_width  [expr {2 * $sram_width + $pin_channel}]
set sram_y      [expr {$track * floor(($core_top - $sram_height) / $track + 1e-6)}]
set halo        [expr {round($sram_halo * $dbu)}]

# The low half is mirrored so that its pins face east, the high half keeps
# its pins west. The self pair stands at the lane's end, the aggressor pair
# beside it. Each position is the nearest grid point that keeps the
# channel and the spacing.
proc grid_up {value} {
  expr {$::grid * ceil($value / $::grid - 1e-6)}
}
proc grid_down {value} {
  expr {$::grid * floor($value / $::grid + 1e-6)}
}

foreach lane {0 1 2 3} {
  set west [dict get $lane_x $lane]
  set lows {}
  if {[dict get $pair_end $lane] eq "west"} {
    set x [grid_up $west]
    foreach kind {self aggr} {
      set high [grid_up [expr {$x + $sram_width + $pin_channel}]]
      dict set lows $kind [list $x $high]
      set x [grid_up [expr {$high + $sram_width}]]
    }
  } else {
    set east [expr {$west + $lane_width}]
    if {$lane == 3} {
      set east [expr {$core_right - ([dict get $lane_x 0] - $core_left)}]
    }
    foreach kind {self aggr} {
      set high [grid_down [expr {$east - $sram_width}]]
      set low  [grid_down [expr {$high - $pin_channel - $sram_width}]]
      dict set lows $kind [list $low $high]
      set east $low
    }
  }
  foreach kind {self aggr} {
    lassign [dict get $lows $kind] x_low x_high
    set low  [dict get $srams $lane $kind lo]
    set high [dict get $srams $lane $kind hi]
    place_macro -macro_name [$low getName] -location [list $x_low $sram_y] -orientation MY -exact
    place_macro -macro_name [$high getName] -location [list $x_high $sram_y] -orientation R0 -exact
    foreach inst [list $low $high] {
      odb::dbBox_create $inst $halo $halo $halo $halo
    }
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
