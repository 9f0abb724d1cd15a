# ============================================================================
# clock_report.tcl
# Clock insertion delay and skew of one level at one corner
# ============================================================================

source [file join [file dirname [info script]] level_setup.tcl]

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# Insertion delay and skew in ps, by clock name
set limits {
  core_clk {600 100}
  rx_clk*  {350  80}
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

if {[llength $untreed]} {
  puts "clock report: no clock tree is built in $in_db"
  foreach line $untreed {
    puts "  $line"
  }
  exit 1
}

set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Partition latency
# ----------------------------------------------------------------------------

# At the top, a partition's clock pin stands for the partition's own sinks:
# their latencies from its own report at this corner are added to the
# arrival at the pin.
set inside {}
if {$is_top} {
  set table [open $::env(LANE_CLOCKS)]
  while {[gets $table line] >= 0} {
    if {[regexp {^(\S+)\s+(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\S+\s+(pass|miss)$} $line -> clock count earliest latest]} {
      dict set inside $clock [list $earliest $latest]
    }
  }
  close $table
  foreach clock {core_clk rx_clk} {
    if {![dict exists $inside $clock]} {
      error "clock report: no $clock line in $::env(LANE_CLOCKS)"
    }
  }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

file mkdir [file dirname $::env(OUT)]
set sink_file [open $::env(OUT_SINKS) w]
set rows {}
set missed 0
foreach clock $clocks {
  set earliest {"" 1e30}
  set latest   {"" -1e30}
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {$clock ni [lmap other [get_property $pin clocks] { get_name $other }]} {
      continue
    }
    set name    [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
      error "clock report: no arrival of $clock at $name"
    }
    set low  $arrival
    set high $arrival
    set cell [get_property [$pin instance] ref_name]
    if {$cell eq "tdr_lane"} {
      lassign [dict get $inside [get_property $pin lib_pin_name]] first last
      set low  [expr {$arrival + $first}]
      set high [expr {$arrival + $last}]
      puts $sink_file [format "%-10s %-60s %9.1f  partition %.1f to %.1f" $clock $name $arrival $low $high]
    } else {
      puts $sink_file [format "%-10s %-60s %9.1f" $clock $name $arrival]
    }
    if {$low < [lindex $earliest 1]} {
      set earliest [list $name $low]
    }
    if {$high > [lindex $latest 1]} {
      set latest [list $name $high]
    }
    incr count
  }
  if {$count == 0} {
    error "clock report: $clock has no sinks"
  }

  set low  [lindex $earliest 1]
  set high [lindex $latest 1]
  set skew [expr {$high - $low}]
  set limit "-"
  set verdict pass
  dict for {pattern pair} $limits {
    if {[string match $pattern $clock]} {
      lassign $pair insertion_limit skew_limit
      set limit "$insertion_limit/$skew_limit"
      if {$high > $insertion_limit || $skew > $skew_limit} {
        set verdict miss
        incr missed
      }
    }
  }
  lappend rows [format "%-10s %7d %9.1f %9.1f %9.1f %10s  %s" $clock $count $low $high $skew $limit $verdict]
  lappend rows [format "  earliest %s" [lindex $earliest 0]]
  lappend rows [format "  latest   %s" [lindex $latest 0]]
}
close $sink_file

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set text [list \
  "clock report: $level at $corner from $in_db" \
  "wires: $wires" \
  "late arrivals at every sink's clock pin from the clock's port, in ps; skew is the latest less the earliest" \
  "" \
  [format "%-10s %7s %9s %9s %9s %10s  %s" clock sinks min_ps max_ps skew_ps limit_ps verdict] \
  {*}$rows]
set out [open $::env(OUT) w]
puts $out [join $text "\n"]
close $out
puts [join $text "\n"]

if {$missed} {
  puts "clock report: $missed clocks miss their limits"
  exit 1
}
