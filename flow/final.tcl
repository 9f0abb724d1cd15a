# ============================================================================
# final.tcl
# Fillers, final database, parasitics and timing
# ============================================================================

set ::clock_tree_built 1
set timing_corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------

set fillers {}
foreach vt $::env(VTS) {
  set tag [string map {VT {}} $vt]
  lappend fillers FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

# Written ahead of the extraction, which drops the router's patches
write_db final.odb
write_def final.def
write_verilog final.v
write_verilog -include_pwr_gnd final_pg.v

# ----------------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------------

set rules $platform/rcx_patterns.rules
stage_hook extraction_rules
extract_parasitics
write_spef final.spef
read_spef final.spef

# The mean clock arrival of the port budgets, on extracted wires
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > reports/final_setup.rpt
report_checks -path_delay min -group_path_count 10 > reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > reports/final_limits.rpt

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

# Cells leave out taps and fillers. Utilization counts cells and taps over
# the core, and at the top the SRAMs too, over the core less the partitions.
set cells     0
set slvt      0
set cell_area 0.0
set own_area  0.0
set lane_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq "tdr_lane"} {
    set lane_area [expr {$lane_area + $area}]
  } elseif {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    set own_area [expr {$own_area + $area}]
  } elseif {![$master isFiller]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set utilization [expr {100.0 * ($cell_area + $own_area) / ([um [$core dx]] * [um [$core dy]] - $lane_area)}]

set lines {}
foreach corner $timing_corners {
  lappend lines [format "%-5s setup %7.1f ps  tns %9.1f ps  hold %7.1f ps  hold tns %9.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
foreach clock [lmap item [all_clocks] {get_name $item}] {
  lappend lines [report_clock_arrivals $clock]
}
lappend lines [format "cells %d  cell area %.1f um2  utilization %.1f%%  slvt %.1f%%" \
  $cells $cell_area $utilization [expr {100.0 * $slvt / $cells}]]
set text [join $lines "\n"]
puts $text
set out [open reports/final_summary.rpt w]
puts $out $text
close $out
