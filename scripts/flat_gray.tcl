# ============================================================================
# flat_gray.tcl
# Gray pointer bit delays and spread across the hierarchy
# ============================================================================

source [file join [file dirname [info script]] flat_design.tcl]

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# Delay from launch and bit-to-bit spread, in ps
set delay_limit  700.0
set spread_limit 200.0

# ----------------------------------------------------------------------------
# Bits
# ----------------------------------------------------------------------------

# In each partition K, the launch flops u_buffer.write_gray[b] on rx_clkK and
# the first stages of their synchronizers u_buffer.g_sync[b].u_sync.meta on
# core_clk, paired by bit
set rows {}
set bus_rows {}
set delays {}
set spreads {}
set missed 0
foreach lane $lanes {
  regexp {(\d+)$} $lane -> number
  set clock rx_clk$number
  foreach name [list $clock core_clk] {
    if {![llength [get_clocks -quiet $name]]} {
      error "flat gray report: no clock $name"
    }
  }

  set launches {}
  foreach cell [get_cells -quiet $lane/u_buffer.write_gray*] {
    if {![regexp {write_gray\[(\d+)\]} [get_full_name $cell] -> bit]} {
      error "flat gray report: no bit in [get_full_name $cell]"
    }
    dict set launches $bit $cell
  }
  set captures {}
  foreach cell [get_cells -quiet $lane/u_buffer.g_sync*.u_sync.meta*] {
    if {![regexp {g_sync\[(\d+)\]} [get_full_name $cell] -> bit]} {
      error "flat gray report: no bit in [get_full_name $cell]"
    }
    dict set captures $bit $cell
  }
  if {[dict size $launches] == 0 || [lsort -integer [dict keys $launches]] ne [lsort -integer [dict keys $captures]]} {
    error "flat gray report: $lane launch bits {[dict keys $launches]} and synchronizer bits {[dict keys $captures]} differ"
  }

  set earliest 1e30
  set latest   -1e30
  set bus_delays {}
  foreach bit [lsort -integer [dict keys $launches]] {
    set launch    [dict get $launches $bit]
    set capture   [dict get $captures $bit]
    set clock_pin [get_pins -of_objects $launch -filter "lib_pin_name == CLK"]
    set data_pin  [get_pins -of_objects $capture -filter "lib_pin_name == D"]
    set clock_name [get_full_name $clock_pin]

    set clocks [lmap other [get_property $clock_pin clocks] { get_name $other }]
    if {$clocks ne [list $clock]} {
      error "flat gray report: $clock_name carries clocks {$clocks}, not $clock alone"
    }

    # An unreached pin reads empty or near infinity
    set latency [get_property $clock_pin arrival_max_rise]
    if {$latency eq "" || ![string is double -strict $latency] || abs($latency) > 1e6} {
      error "flat gray report: no arrival of $clock at $clock_name ('$latency')"
    }

    set ends [find_timing_paths -from $launch -to $data_pin -path_delay max]
    if {[llength $ends] != 1} {
      error "flat gray report: $lane bit $bit has [llength $ends] timed paths"
    }
    set end [lindex $ends 0]

    # Times from the path are in seconds, properties in ps
    set delay   [expr {([$end data_arrival_time] - [$end source_clk_latency]) * 1e12}]
    set arrival [expr {$latency + $delay}]
    lappend bus_delays $delay
    set earliest [expr {min($earliest, $arrival)}]
    set latest   [expr {max($latest, $arrival)}]
    set verdict pass
    if {$delay > $delay_limit} {
      set verdict miss
      incr missed
    }
    lappend rows [format "%-8s %3d  %-50s %8.1f %8.1f %9.1f  %s" $lane $bit [get_full_name $data_pin] \
      $latency $delay $arrival $verdict]
  }

  set spread [expr {$latest - $earliest}]
  set verdict pass
  if {$spread > $spread_limit} {
    set verdict miss
    incr missed
  }
  lappend delays {*}$bus_delays
  lappend spreads $spread
  lappend bus_rows [format "%-8s %-8s %5d %9.1f %10.1f %9.1f %9.1f  %s" $lane $clock [llength $bus_delays] \
    [tcl::mathfunc::max {*}$bus_delays] $earliest $latest $spread $verdict]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set result [expr {$missed ? "$missed misses" : "pass"}]
set text [list \
  "flat gray report: $top_level with u_lane0 to u_lane3 at $corner, $result" \
  "netlists: $::env(TOP_NETLIST), $::env(LANE_NETLIST)" \
  "parasitics: $::env(TOP_SPEF), $::env(LANE_SPEF) on each partition" \
  "late times in ps: launch clock latency from the rx_clkK port, delay from the launch clock pin to the first synchronizer stage, and arrival from the port" \
  "" \
  [format "%-8s %3s  %-50s %8s %8s %9s  %s" lane bit endpoint clock_ps delay_ps arrive_ps verdict] \
  {*}$rows \
  "" \
  "buses, with the worst delay of each and the spread of its arrivals, the latest less the earliest" \
  "" \
  [format "%-8s %-8s %5s %9s %10s %9s %9s  %s" lane clock bits delay_ps earliest_ps latest_ps spread_ps verdict] \
  {*}$bus_rows \
  "" \
  [format "worst delay %.1f ps, limit %.1f ps" [tcl::mathfunc::max {*}$delays] $delay_limit] \
  [format "worst spread %.1f ps, limit %.1f ps" [tcl::mathfunc::max {*}$spreads] $spread_limit]]
file mkdir [file dirname $::env(OUT)]
set out [open $::env(OUT) w]
puts $out [join $text "\n"]
close $out
puts [join $text "\n"]

if {$missed} {
  puts "flat gray report: $missed misses of the Gray limits at $corner"
  exit 1
}
