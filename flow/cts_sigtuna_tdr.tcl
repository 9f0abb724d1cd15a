# ============================================================================
# cts_sigtuna_tdr.tcl
# Top core clock trunk, lane taps and leaf trees
# ============================================================================

set timing_corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl
keep_spare_flops 0

# Clock wires priced as the M5 and M6 they run on
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# SRAM clock gates off the tree
# ----------------------------------------------------------------------------

# Each SRAM's clock pin is driven by its own clock gate (specification,
# Memory clock gates). The tree builder would put the SRAMs on a macro tree
# of their own, clocked well ahead of the registers, so each gate leaves the
# tree here, still driving its macro, and joins the register tree
# afterwards.
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set gate ""
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "sram [$inst getName]: its clock pin is not driven by a clock gate"
  }
  [$gate findITerm CLK] disconnect
  lappend sram_gates [list $gate [$inst findITerm clk]]
}
puts [format "sram clock gates: %d" [llength $sram_gates]]

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tdr_lane"} {
    regexp {(\d+)\D*$} [$inst getName] -> lane
    dict set lanes $lane $inst
  }
}

# The trunk runs in the middle of the west strip and of the logic strip
# between the partitions and the SRAM row.
set core       [$block getCoreArea]
set lane_box   [[dict get $lanes 0] getBBox]
set west_x     [expr {([um [$core xMin]] + [um [$lane_box xMin]]) / 2}]
set sram_y     [um [$core yMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set sram_y [expr {min($sram_y, [um [[$inst getBBox] yMin]])}]
  }
}
set strip_y    [expr {([um [$lane_box yMax]] + $sram_y) / 2}]

# Each tap stands above its partition's clock pin
set tap_x {}
dict for {lane inst} $lanes {
  set pin [[$inst findITerm core_clk] getBBox]
  dict set tap_x $lane [expr {([um [$pin xMin]] + [um [$pin xMax]]) / 2}]
}
set centre_x [expr {([dict get $tap_x 1] + [dict get $tap_x 2]) / 2}]
set left_x   [expr {([dict get $tap_x 0] + [dict get $tap_x 1]) / 2}]
set right_x  [expr {([dict get $tap_x 2] + [dict get $tap_x 3]) / 2}]

# ----------------------------------------------------------------------------
# Trunk and taps
# ----------------------------------------------------------------------------

set trunk_master [$db findMaster BUFx16f_ASAP7_75t_L]
set tap_master   [$db findMaster BUFx12f_ASAP7_75t_L]

# A placed buffer driving a new net from the given one
proc clock_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block $master $name]
  set width  [$master getWidth]
  set height [$master getHeight]
  $inst setLocation [expr {round($x * $::dbu - $width / 2)}] [expr {round($y * $::dbu - $height / 2)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# From the corner pin north through the west strip, then east along the
# logic strip to the centre, with a buffer about every 90 um
set source_net [[$block findBTerm core_clk] getNet]
set sinks [lmap iterm [$source_net getITerms] {set iterm}]
foreach iterm $sinks {
  $iterm disconnect
}

set net $source_net
set step 0
set points [list [list $west_x 6.0] [list $west_x $strip_y]]
for {set x [expr {$west_x + 90.0}]} {$x < $centre_x - 45.0} {set x [expr {$x + 90.0}]} {
  lappend points [list $x $strip_y]
}
lappend points [list $centre_x $strip_y]
foreach point $points {
  set net [clock_buffer core_clk_trunk_$step $trunk_master {*}$point $net]
  incr step
}
set centre_net $net

# A balanced H from the centre: one branch each way, then a tap above each
# partition
set half_nets {}
foreach {side branch_x} [list left $left_x right $right_x] {
  dict set half_nets $side [clock_buffer core_clk_$side $trunk_master $branch_x $strip_y $centre_net]
}
set tap_nets {}
dict for {lane x} $tap_x {
  set side [expr {$lane < 2 ? "left" : "right"}]
  dict set tap_nets $lane [clock_buffer core_clk_tap_$lane $tap_master $x $strip_y [dict get $half_nets $side]]
}

# The trunk and the H run on M7 north to south and M6 east to west, at twice
# the width and spacing
set trunk_nets [list $source_net]
foreach inst [$block getInsts] {
  if {[string match core_clk_* [$inst getName]]} {
    lappend trunk_nets [[$inst findITerm Y] getNet]
  }
}
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
stage_hook clock_trunks

# Every sink hangs on the tap of its lane column, the flops beside the corner
# pin and the ring's core side included
foreach iterm $sinks {
  set box [$iterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set nearest 0
  dict for {lane tap} $tap_x {
    if {abs($x - $tap) < abs($x - [dict get $tap_x $nearest])} {
      set nearest $lane
    }
  }
  $iterm connect [dict get $tap_nets $nearest]
}

# ----------------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------------

# The trees behind the clock gates are built first. The trees below the taps
# then take their latency into account, and balance the top's registers
# against the partition's own latency from its timing view. Built together,
# the gated trees hung from the leaves and came some 150 ps late.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set max_skew 30
set sram_gate_insts [lmap entry $sram_gates {lindex $entry 0}]
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $sram_gate_insts} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis \
  -clk_nets   $gated_nets \
  -buf_list   $clock_buffers \
  {*}[hook_options clock_tree_synthesis] \
  -sink_clustering_size 48 \
  -apply_ndr  root_only

set tree_nets [lmap net [dict values $tap_nets] {$net getName}]
lappend tree_nets [[[$block findBTerm ring_clk] getNet] getName]
clock_tree_synthesis \
  -clk_nets   $tree_nets \
  -buf_list   $clock_buffers \
  {*}[hook_options clock_tree_synthesis] \
  -sink_clustering_size 48 \
  -apply_ndr  root_only

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

# Leaf drivers of the core clock outside the clock gates, from the taps down
# through the tree's buffers
set leaf_drivers {}
set nets [dict values $tap_nets]
while {[llength $nets]} {
  set net  [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    foreach load [$output getITerms] {
      if {[[$load getMTerm] getName] eq "CLK" && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
        lappend leaf_drivers $inst
        break
      }
    }
    lappend nets $output
  }
}

# Each SRAM's clock gate stands where its clock buffer stood up to release
# 1.4: fed from the parent of the nearest leaf, so that the macro lands with
# the registers of that leaf, and driving the wire to the macro. Hung on the
# leaf itself, the macro pin and its wire had pushed the leaf's slew to
# 226 ps. With the pairs at the partitions' outer ends the wire to the pin is
# long: a small cell beside the pin, at the end of that wire, brought the
# SRAM clock 102 ps after the earliest register at SS (run r07), so a strong
# gate beside the leaf drives the wire instead.
set sram_gate_master [$db findMaster ICGx5_ASAP7_75t_L]
foreach entry $sram_gates {
  lassign $entry gate clock_pin
  set box [$clock_pin getBBox]
  set best ""
  set best_distance 1e30
  foreach driver $leaf_drivers {
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]
  lassign [$best getLocation] x y
  $gate swapMaster $sram_gate_master
  $gate setLocation [expr {round($x - [$sram_gate_master getWidth] / 2)}] \
    [expr {round($y + 0.27 * $dbu - [$sram_gate_master getHeight] / 2)}]
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect $parent
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  puts [format "sram %s clock gate %s beside %s, from its parent" [[$clock_pin getInst] getName] \
    [$gate getName] [$best getName]]
}

detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scan_leaves.tcl
global_connect
keep_spare_flops

# ----------------------------------------------------------------------------
# Repair behind the tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# scan_en runs from the west edge to every lane column. Its branches are
# repaired with a wide slew margin here, because sign-off's extraction read
# 375 ps against the 320 ps limit at the east end, where the placement
# estimate had seen none (run r05).
estimate_parasitics -placement
keep_spare_flops 0
repair_design {*}[hook_options repair_design] -slew_margin 30
keep_spare_flops
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10 {*}[hook_options hold_repair]
global_connect

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set out [open reports/cts_clocks.rpt w]
foreach clock {core_clk ring_clk} {
  puts $out [report_clock_arrivals $clock]
}
foreach lane [dict keys $lanes] {
  set pin [get_pins u_lane$lane/core_clk]
  puts $out [format "partition pin u_lane%d/core_clk  slow %.1f ps" $lane \
    [get_property $pin arrival_max_rise]]
}

# The SRAM clock pins, behind their clock gates, and the registers together
# (specification, Memory clock gates), and hold into the SRAMs at FF
set sram_inputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
        lappend sram_inputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
}
dict for {corner pins} [::clock_arrival::sinks core_clk] {
  set times [dict values $pins]
  puts $out [format "core_clk %-5s registers and SRAM clock pins together  %6.1f to %6.1f ps  skew %5.1f ps" $corner \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
}
set path [find_timing_paths -path_delay min -corner fast -to $sram_inputs]
puts $out [format "SRAM inputs, %d pins: worst hold at fast %.1f ps at %s" [llength $sram_inputs] \
  [get_property $path slack] [get_full_name [get_property $path endpoint]]]
close $out
report_checks -path_delay max -group_path_count 5 > reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 > reports/cts_hold.rpt
foreach corner $timing_corners {
  puts [format "cts %-5s setup %8.1f ps  hold %8.1f ps  tns %10.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] [total_negative_slack -max -corner $corner]]
}
report_design_area

save_stage cts 1
