# ============================================================================
# report_place.tcl
# Timing, area and route estimate at placement
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

set reports reports

# ----------------------------------------------------------------------------
# Setup timing on placement wires
# ----------------------------------------------------------------------------

estimate_parasitics -placement

report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {slew capacitance fanout} \
  -digits 1 > $reports/place_paths.rpt
report_checks -path_delay max -format end -group_path_count 200 > $reports/place_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt
check_setup -verbose > $reports/place_setup_check.rpt

set wns [worst_slack -max]
set tns [total_negative_slack -max]

# ----------------------------------------------------------------------------
# Cells, thresholds and utilization
# ----------------------------------------------------------------------------

# Utilization counts cells and taps over the core; at the top the SRAMs count
# too, over the core less the partitions.
set cells      0
set slvt       0
set cell_area  0.0
set tap_area   0.0
set sram_area  0.0
set lane_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq "tdr_lane"} {
    set lane_area [expr {$lane_area + $area}]
  } elseif {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set own_area [expr {[um [$core dx]] * [um [$core dy]] - $lane_area}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $sram_area) / $own_area}]

# ----------------------------------------------------------------------------
# Global route estimate
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt
estimate_parasitics -global_routing
set wns_routed [worst_slack -max]

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set text [join [list \
  [format "design             %s"   $design] \
  [format "wns_ps             %.1f" $wns] \
  [format "tns_ps             %.1f" $tns] \
  [format "wns_routed_ps      %.1f" $wns_routed] \
  [format "cells              %d"   $cells] \
  [format "cell_area_um2      %.1f" $cell_area] \
  [format "slvt_pct           %.1f" [expr {100.0 * $slvt / $cells}]] \
  [format "utilization_pct    %.1f" $utilization]] "\n"]
puts $text
set out [open $reports/place_timing.rpt w]
puts $out $text
close $out
