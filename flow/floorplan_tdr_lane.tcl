# ============================================================================
# floorplan_tdr_lane.tcl
# Partition die and core from its utilization
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set utilization   0.58

# The outline is sized for the routed partition, which grew from 4,256 um2
# of cells with scan twins at the floorplan to 4,457 um2 after routing
# (+4.7%: clock trees, lane input delay cells and repair).
set routed_growth 1.047
set core_margin   0.54
set site_width    0.054
set row_height    0.270

# The partition's shape sets the top's outline: across, four partitions, a
# west strip of 6.48 um, three channels of 6.48 um and a margin of 0.54 um
# (26.46 um); up, a partition, the port rows, the margins and the band of
# the upright SRAMs and the logic strip (52.38 um). The partition is made as
# wide as the top's die-area goal allows, less 200 um2 for the snapping to
# rows and sites.
set top_area      54000.0
set top_strips    26.46
set top_band      52.38

# ----------------------------------------------------------------------------
# Cell area with scan flip-flops
# ----------------------------------------------------------------------------

# Flops are swapped to their scan twins after the floorplan, so the core is
# sized for the larger cells.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    set master [$::db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Width w of the partition die is the wider root of
# (4 w + strips) (area / w + band) = top area; taps are added once the rows
# are known.
set tap_area   [expr {0.108 * $row_height}]
set sized_area [expr {$cell_area * $routed_growth}]
set core_area  [expr {$sized_area / $utilization}]
for {set pass 0} {$pass < 2} {incr pass} {
  set die_area [expr {$core_area + 2 * $core_margin * sqrt($core_area) * 2}]
  set b [expr {$top_area - 4.0 * $die_area - $top_strips * $top_band}]
  set width [expr {($b + sqrt($b * $b - 16.0 * $top_band * $top_strips * $die_area)) / (8.0 * $top_band)}]
  set core_width  [expr {$site_width * round(($width - 2 * $core_margin) / $site_width)}]
  set rows        [expr {2 * round($core_area / $core_width / $row_height / 2.0)}]
  set core_height [expr {$rows * $row_height}]
  set taps        [expr {$rows * (2 + int($core_width / 25.0))}]
  set core_area   [expr {($sized_area + $taps * $tap_area) / $utilization}]
}

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan \
  -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, die %.3f x %.3f um (%.0f um2), core %.3f x %.3f um, %d rows, utilization %.1f%% now, %.1f%% expected after routing" \
  $cell_area $die_width $die_height [expr {$die_width * $die_height}] $core_width $core_height $rows \
  [expr {100.0 * ($cell_area + $taps * $tap_area) / ($core_width * $core_height)}] \
  [expr {100.0 * ($sized_area + $taps * $tap_area) / ($core_width * $core_height)}]]

save_stage floorplan
