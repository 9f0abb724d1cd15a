# ============================================================================
# gray_report.tcl
# Gray pointer bit delays and spread of the partition at one corner
# ============================================================================

source [file join [file dirname [info script]] level_setup.tcl]

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# Delay from launch and bit-to-bit spread, in ps
set delay_limit  700.0
set spread_limit 200.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Before the clock tree the clocks stay ideal, so the spread holds the data
# paths alone.
if {[llength $untreed]} {
  set clocking "ideal, no clock tree"
} else {
  set_propagated_clock [all_clocks]
  set clocking "propagated"
}

# ----------------------------------------------------------------------------
# Bits
# ----------------------------------------------------------------------------

# Launch flops u_buffer.write_gray[b] and the first stages of their
# synchronizers u_buffer.g_sync[b].u_sync.meta, paired by bit
set launches {}
foreach cell [get_cells -quiet u_buffer.write_gray*] {
  if {![regexp {write_gray\[(\d+)\]} [get_full_name $cell] -> bit]} {
    error "gray report: no bit in [get_full_name $cell]"
  }
  dict set launches $bit $cell
}
set captures {}
foreach cell [get_cells -quiet u_buffer.g_sync*.u_sync.meta*] {
  if {![regexp {g_sync\[(\d+)\]} [get_full_name $cell] -> bit]} {
    error "gray report: no bit in [get_full_name $cell]"
  }
  dict set captures $bit $cell
}
if {[dict size $launches] == 0 || [lsort -integer [dict keys $launches]] ne [lsort -integer [dict keys $captures]]} {
  error "gray report: launch bits {[dict keys $launches]} and synchronizer bits {[dict keys $captures]} differ"
}

set rows {}
set delays {}
set missed 0
set earliest 1e30
set latest   -1e30
foreach bit [lsort -integer [dict keys $launches]] {
  set launch  [dict get $launches $bit]
  set capture [dict get $captures $bit]
  set clock_pin [get_pins -of_objects $launch -filter "lib_pin_name == CLK"]
  set data_pin  [get_pins -of_objects $capture -filter "lib_pin_name == D"]
  set ends [find_timing_paths -from $launch -to $data_pin -path_delay max]
  if {[llength $ends] != 1} {
    error "gray report: bit $bit has [llength $ends] timed paths"
  }
  set end [lindex $ends 0]

  # Times from the path are in seconds, properties in ps
  set delay   [expr {([$end data_arrival_time] - [$end source_clk_latency]) * 1e12}]
  set latency 0.0
  if {$clocking eq "propagated"} {
    set latency [get_property $clock_pin arrival_max_rise]
  }
  set arrival [expr {$latency + $delay}]
  lappend delays $delay
  set earliest [expr {min($earliest, $arrival)}]
  set latest   [expr {max($latest, $arrival)}]
  set verdict pass
  if {$delay > $delay_limit} {
    set verdict miss
    incr missed
  }
  lappend rows [format "%3d  %-42s %8.1f %8.1f %8.1f  %s" $bit [get_full_name $data_pin] $latency $delay $arrival $verdict]
}

set spread [expr {$latest - $earliest}]
set verdict pass
if {$spread > $spread_limit} {
  set verdict miss
  incr missed
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set text [list \
  "gray report: $level at $corner from $in_db" \
  "wires: $wires; clocks: $clocking" \
  "late times in ps: launch clock latency, delay from the launch clock pin to the first synchronizer stage, and arrival from the rx_clk port" \
  "the four partitions share this layout" \
  "" \
  [format "%3s  %-42s %8s %8s %8s  %s" bit endpoint clock_ps delay_ps arrive_ps verdict] \
  {*}$rows \
  "" \
  [format "worst delay %.1f ps, limit %.1f ps" [tcl::mathfunc::max {*}$delays] $delay_limit] \
  [format "spread %.1f ps, limit %.1f ps  %s" $spread $spread_limit $verdict]]
file mkdir [file dirname $::env(OUT)]
set out [open $::env(OUT) w]
puts $out [join $text "\n"]
close $out
puts [join $text "\n"]

if {$missed} {
  puts "gray report: $missed misses"
  exit 1
}
