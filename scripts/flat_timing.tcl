# ============================================================================
# flat_timing.tcl
# Setup and hold across the hierarchy at one corner and mode
# ============================================================================

source [file join [file dirname [info script]] flat_design.tcl]

set mode $::env(MODE)

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------

set reports [file rootname $::env(OUT)]

report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > ${reports}_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > ${reports}_hold.rpt

# The deskew loop leaves each partition and returns to all four
report_checks -path_delay max -through [get_pins u_lane*/dsk_avail] -group_path_count 4 -digits 1 > ${reports}_deskew.rpt

# SRAM read paths, from the SRAMs' clock pins. A bad case without SRAMs
# says so in its report.
set srams [get_cells -quiet -hierarchical -filter "ref_name == $sram_macro"]
if {[llength $srams]} {
  set sram_clocks [get_pins -of_objects $srams -filter "lib_pin_name == clk"]
  report_checks -path_delay max -from $sram_clocks -group_path_count 4 -fields {slew capacitance fanout} -digits 1 > ${reports}_sram_read.rpt
  set sram_paths [find_timing_paths -path_delay max -from $sram_clocks -group_path_count 1]
  if {![llength $sram_paths]} {
    error "flat timing: no timed path from the clock pins of [llength $srams] $sram_macro"
  }
  set sram_path [lindex $sram_paths 0]
  set sram_read [format "%-6s %10.1f %12s %10s  %s -> %s" sram [get_property $sram_path slack] - - \
    [get_full_name [get_property $sram_path startpoint]] [get_full_name [get_property $sram_path endpoint]]]
} else {
  set sram_read "sram   no $sram_macro in these netlists"
}

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]

set setup_failing [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
set hold_failing  [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]

proc worst_path {min_max} {
  set ends [find_timing_paths -path_delay $min_max -group_path_count 1]
  if {![llength $ends]} {
    return "none"
  }
  set end [lindex $ends 0]
  format "%s -> %s" [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

set text [list \
  "flat timing: $top_level with u_lane0 to u_lane3, $mode mode at $corner" \
  "netlists: $::env(TOP_NETLIST), $::env(LANE_NETLIST)" \
  "parasitics: $::env(TOP_SPEF), $::env(LANE_SPEF) on each partition" \
  "" \
  [format "%-6s %10s %12s %10s  %s" check wns_ps tns_ps failing worst] \
  [format "%-6s %10.1f %12.1f %10d  %s" setup $setup_wns $setup_tns $setup_failing [worst_path max]] \
  [format "%-6s %10.1f %12.1f %10d  %s" hold $hold_wns $hold_tns $hold_failing [worst_path min]] \
  $sram_read]
file mkdir [file dirname $::env(OUT)]
set out [open $::env(OUT) w]
puts $out [join $text "\n"]
close $out
puts [join $text "\n"]

if {$setup_wns < 0 || $hold_wns < 0} {
  puts "flat timing: $mode at $corner misses"
  exit 1
}
