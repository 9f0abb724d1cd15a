# ============================================================================
# cts_tdr_lane.tcl
# Partition clock trees and repair behind them
# ============================================================================

set timing_corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl
keep_spare_flops 0

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# core_clk grows from its pin at the middle of the north edge and rx_clk from
# the middle of the south edge. The platform's clock wire value is that of the
# thin layers, while trunks run on M5 at about a third of it.
set_wire_rc -clock -layer M5

# The skew bound leaves most of the 100 ps hierarchy budget of core_clk to
# the top, and keeps port registers within 30 ps of the mean arrival. Leaf
# clusters of 48 keep the subtree behind each clock gate one level shallower,
# which brings the gate of the read register, whose enable is the late pop of
# the deskew loop, about 30 ps nearer to its registers' edge.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set max_skew 30
clock_tree_synthesis \
  -buf_list    $clock_buffers \
  -root_buf    BUFx16f_ASAP7_75t_L \
  {*}[hook_options clock_tree_synthesis] \
  -sink_clustering_size 48 \
  -apply_ndr   root_only

global_connect

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scan_leaves.tcl
global_connect
keep_spare_flops

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival at the port registers, which the
# constraints find only once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
keep_spare_flops 0
repair_design {*}[hook_options repair_design]
keep_spare_flops
repair_timing -setup -setup_margin 10

# The lane inputs' 40 ps hold minimum counts from the rx_clk pin, so each
# input needs about 80 ps at FF ahead of its register. Hold repair strung
# eight buffers on each, so delay cells go in first, kept from the repairs,
# and hold repair adds what is left. Up to release 1.4 each input took
# ceil((10 ps - slack) / 44 ps) HB4 cells, so a few picoseconds of estimate
# moved a whole cell: lane_err[1] got one in release 1.3 against two in 1.2,
# and its hold at the top's pin fell from +33.8 to +22.4 ps. Each input now
# takes HB4 cells for the whole multiples of 44 ps below the target and one
# HB1, HB2, HB3 or HB4 cell, about 16, 24, 32 or 44 ps at FF with their
# load, for the rest, so that its estimated slack lands within about 8 ps
# above the target (specification, Lane interface timing).
set delay_target 12.0
set delay_cells {
  16.0 HB1xp67_ASAP7_75t_R
  24.0 HB2xp67_ASAP7_75t_R
  32.0 HB3xp67_ASAP7_75t_R
  44.0 HB4xp67_ASAP7_75t_R
}
set delay_count 0
set delay_report [open reports/lane_input_delay.rpt w]
puts $delay_report [format "%-16s %10s %10s  %s" port "slack ps" "added ps" cells]
foreach port [get_ports {lane_dec* lane_err* lane_flit lane_valid}] {
  set path [find_timing_paths -from $port -path_delay min -corner fast]
  set slack [get_property $path slack]
  set needed [expr {$delay_target - $slack}]
  set masters {}
  set added 0.0
  while {$needed - $added > 44.0} {
    lappend masters HB4xp67_ASAP7_75t_R
    set added [expr {$added + 44.0}]
  }
  if {$needed - $added > 0.0} {
    foreach {delay master} $delay_cells {
      if {$delay >= $needed - $added} {
        lappend masters $master
        set added [expr {$added + $delay}]
        break
      }
    }
  }
  puts $delay_report [format "%-16s %10.1f %10.1f  %s" [get_full_name $port] $slack $added \
    [join [lmap master $masters {regsub {xp67_ASAP7_75t_R} $master {}}] " "]]
  if {![llength $masters]} {
    continue
  }
  set end [get_property [get_property $path endpoint] full_name]
  set load [$block findITerm $end]
  set net [$load getNet]
  lassign [$load getAvgXY] found x y
  $load disconnect
  foreach master $masters {
    set name "input_delay_[incr delay_count]"
    set cell [odb::dbInst_create $block [$db findMaster $master] $name]
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_net"]
    [$cell findITerm Y] connect $net
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    $cell setDoNotTouch 1
  }
  $load connect $net
}
close $delay_report
puts "lane inputs: $delay_count delay cells"
global_connect
detailed_placement

estimate_parasitics -placement
repair_timing -hold -hold_margin 10 {*}[hook_options hold_repair]
global_connect

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set out [open reports/cts_clocks.rpt w]
foreach clock {core_clk rx_clk} {
  puts $out [report_clock_arrivals $clock]
}
close $out
report_checks -path_delay max -group_path_count 5   > reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5   > reports/cts_hold.rpt
foreach corner $timing_corners {
  puts [format "cts %-5s setup %8.1f ps  hold %8.1f ps  tns %10.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] [total_negative_slack -max -corner $corner]]
}
report_design_area

save_stage cts 1
