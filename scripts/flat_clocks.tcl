# ============================================================================
# flat_clocks.tcl
# Clock insertion delay and skew across the hierarchy
# ============================================================================

source [file join [file dirname [info script]] flat_design.tcl]

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# Insertion delay and skew in ps. ring_clk has no limit and is reported only.
set limits {
  core_clk {600 100}
  rx_clk0  {350  80}
  rx_clk1  {350  80}
  rx_clk2  {350  80}
  rx_clk3  {350  80}
  ring_clk {}
}

# ----------------------------------------------------------------------------
# Clocks and macros
# ----------------------------------------------------------------------------

# Each clock must be defined on the top port of its own name
dict for {clock limit} $limits {
  if {![llength [get_clocks -quiet $clock]]} {
    error "flat clock report: no clock $clock"
  }
  set sources [lmap source [get_property [get_clocks $clock] sources] { get_full_name $source }]
  if {$sources ne [list $clock]} {
    error "flat clock report: $clock is defined on {$sources}, not on its port"
  }
}

# Macros, the SRAMs among them, are the block masters of the LEF. Every
# SRAM of the level must be reached by core_clk.
set sram_count [expr {[info exists ::env(SRAM_COUNT)] ? $::env(SRAM_COUNT) : 8}]
set macro_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# The top's core_clk tree ends in a tap above each partition
# (core_clk_tap_K), which feeds partition K's clock pin and the top's leaf
# trees of that column. A top sink's tap is found by walking its clock net
# back through buffers and clock gates; a partition's registers take the
# tap of their partition. Sinks reached from no tap count as "none".
set tap_of_net {}
proc tap_of {pin} {
  set nets [get_nets -quiet -of_objects $pin]
  set walked {}
  for {set step 0} {$step < 64 && [llength $nets]} {incr step} {
    set net [lindex $nets 0]
    set name [get_full_name $net]
    if {[dict exists $::tap_of_net $name]} {
      set tap [dict get $::tap_of_net $name]
      break
    }
    lappend walked $name
    set tap none
    set driver ""
    foreach candidate [get_pins -quiet -of_objects $net] {
      if {[get_property $candidate direction] eq "output" && ![get_property $candidate is_hierarchical]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [get_full_name [get_cells -of_objects $driver]]
    if {[regexp {^core_clk_tap_(\d+)$} $inst -> number]} {
      set tap $number
      break
    }
    set input [get_pins -quiet "$inst/A $inst/CLK"]
    if {![llength $input]} {
      break
    }
    set nets [get_nets -quiet -of_objects [lindex $input 0]]
  }
  foreach name $walked {
    dict set ::tap_of_net $name $tap
  }
  return $tap
}
set tap_rows {}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

file mkdir [file dirname $::env(OUT)]
set sink_file [open $::env(OUT_SINKS) w]
set rows {}
set macro_rows {}
set sram_arrivals {}
set missed 0
dict for {clock limit} $limits {
  set earliest {"" 1e30}
  set latest   {"" -1e30}
  set count 0
  set levels {top 0 partitions 0}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name   [get_full_name $pin]
    set clocks [lmap other [get_property $pin clocks] { get_name $other }]
    if {$clock ni $clocks} {
      continue
    }

    # The late arrival property holds the latest of all clocks at the pin,
    # and an unreached pin reads empty or near infinity.
    if {[llength $clocks] != 1} {
      error "flat clock report: $name carries clocks {$clocks}, so its $clock arrival is ambiguous"
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "flat clock report: no arrival of $clock at $name ('$arrival')"
    }

    set master [get_property [$pin instance] ref_name]
    if {$master in $macro_masters} {
      if {$clock eq "core_clk" && $master eq $sram_macro} {
        lappend sram_arrivals [list $name $arrival]
        lappend tap_rows [list [tap_of $pin] sram $name $arrival]
      }
      set verdict "-"
      set limit_text "-"
      if {[llength $limit]} {
        set limit_text [lindex $limit 0]
        set verdict pass
        if {$arrival > $limit_text} {
          set verdict miss
          incr missed
        }
      }
      lappend macro_rows [format "%-10s %-40s %9.1f %10s  %s" $clock $name $arrival $limit_text $verdict]
      puts $sink_file [format "%-10s %-70s %9.1f  macro" $clock $name $arrival]
      continue
    }

    # Partition K's rx_clkK reaches the registers of that partition alone
    set lane ""
    regexp {^(u_lane\d+)/} $name -> lane
    if {[regexp {^rx_clk(\d+)$} $clock -> number] && $lane ne "u_lane$number"} {
      error "flat clock report: $clock reaches $name, outside u_lane$number"
    }
    dict incr levels [expr {$lane eq "" ? "top" : "partitions"}]
    if {$clock eq "core_clk"} {
      if {$lane ne ""} {
        lappend tap_rows [list [string range $lane 6 end] partition $name $arrival]
      } else {
        lappend tap_rows [list [tap_of $pin] top $name $arrival]
      }
    }

    puts $sink_file [format "%-10s %-70s %9.1f" $clock $name $arrival]
    if {$arrival < [lindex $earliest 1]} {
      set earliest [list $name $arrival]
    }
    if {$arrival > [lindex $latest 1]} {
      set latest [list $name $arrival]
    }
    incr count
  }
  if {$count == 0} {
    error "flat clock report: $clock has no register sinks"
  }

  if {$clock eq "core_clk"} {
    set register_span [list $earliest $latest $count]
  }

  set low  [lindex $earliest 1]
  set high [lindex $latest 1]
  set skew [expr {$high - $low}]
  set verdict "-"
  set limit_text "-"
  if {[llength $limit]} {
    lassign $limit insertion_limit skew_limit
    set limit_text "$insertion_limit/$skew_limit"
    set verdict pass
    if {$high > $insertion_limit || $skew > $skew_limit} {
      set verdict miss
      incr missed
    }
  }
  lappend rows [format "%-10s %7d %7d %7d %9.1f %9.1f %9.1f %10s  %s" $clock $count \
    [dict get $levels top] [dict get $levels partitions] $low $high $skew $limit_text $verdict]
  lappend rows [format "  earliest %s" [lindex $earliest 0]]
  lappend rows [format "  latest   %s" [lindex $latest 0]]
}
close $sink_file

if {![llength $macro_rows]} {
  set macro_rows [list "none"]
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The SRAMs are core_clk sinks of the top, so their clock pins and the
# registers of both levels are held to the skew limit together.
set sram_rows {}
set found [llength $sram_arrivals]
set verdict [expr {$found == $sram_count ? "pass" : "miss"}]
if {$verdict eq "miss"} {
  incr missed
}
lappend sram_rows [format "%s clock pins reached by core_clk: %d, expected %d  %s" $sram_macro $found $sram_count $verdict]

if {$found} {
  lassign [dict get $limits core_clk] insertion_limit skew_limit
  lassign $register_span earliest latest registers
  foreach entry $sram_arrivals {
    if {[lindex $entry 1] < [lindex $earliest 1]} {
      set earliest $entry
    }
    if {[lindex $entry 1] > [lindex $latest 1]} {
      set latest $entry
    }
  }
  set low  [lindex $earliest 1]
  set high [lindex $latest 1]
  set skew [expr {$high - $low}]
  set verdict pass
  if {$high > $insertion_limit || $skew > $skew_limit} {
    set verdict miss
    incr missed
  }
  lappend sram_rows "" \
    [format "%-10s %7s %7s %9s %9s %9s %10s  %s" clock sinks srams min_ps max_ps skew_ps limit_ps verdict] \
    [format "%-10s %7d %7d %9.1f %9.1f %9.1f %10s  %s" core_clk [expr {$registers + $found}] $found \
      $low $high $skew "$insertion_limit/$skew_limit" $verdict] \
    [format "  earliest %s" [lindex $earliest 0]] \
    [format "  latest   %s" [lindex $latest 0]]
}

# ----------------------------------------------------------------------------
# core_clk by tap
# ----------------------------------------------------------------------------

# Insertion and skew below each tap, by kind of sink, and the latency of
# each SRAM clock pin: figures without a verdict of their own
set tap_lines [list [format "%-5s %-10s %7s %9s %9s %9s" tap sinks count min_ps max_ps skew_ps]]
foreach tap [lsort -unique [lmap row $tap_rows {lindex $row 0}]] {
  foreach kind {top partition sram all} {
    set times {}
    foreach row $tap_rows {
      if {[lindex $row 0] eq $tap && ($kind eq "all" || [lindex $row 1] eq $kind)} {
        lappend times [lindex $row 3]
      }
    }
    if {![llength $times]} {
      continue
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    lappend tap_lines [format "%-5s %-10s %7d %9.1f %9.1f %9.1f" $tap $kind [llength $times] $low $high [expr {$high - $low}]]
  }
}
lappend tap_lines ""
foreach row [lsort -index 2 $tap_rows] {
  if {[lindex $row 1] eq "sram"} {
    lappend tap_lines [format "  SRAM %-40s tap %-4s %9.1f ps" [lindex $row 2] [lindex $row 0] [lindex $row 3]]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set result [expr {$missed ? "$missed misses" : "pass"}]
set text [list \
  "flat clock report: $top_level with u_lane0 to u_lane3 at $corner, $result" \
  "netlists: $::env(TOP_NETLIST), $::env(LANE_NETLIST)" \
  "parasitics: $::env(TOP_SPEF), $::env(LANE_SPEF) on each partition" \
  "late arrivals at the register clock pins of both levels from the clock's port, in ps; skew is the latest less the earliest" \
  "" \
  [format "%-10s %7s %7s %7s %9s %9s %9s %10s  %s" clock sinks top lanes min_ps max_ps skew_ps limit_ps verdict] \
  {*}$rows \
  "" \
  "macro clock pins, outside the register skew, against the insertion limit" \
  "" \
  [format "%-10s %-40s %9s %10s  %s" clock pin arrival_ps limit_ps verdict] \
  {*}$macro_rows \
  "" \
  "SRAM clock pins with the core_clk registers of both levels, against the core_clk limits" \
  "" \
  {*}$sram_rows \
  "" \
  "core_clk by tap of the top's tree: the top's registers, the partition's registers and the SRAM clock pins below" \
  "each tap" \
  "" \
  {*}$tap_lines]
set out [open $::env(OUT) w]
puts $out [join $text "\n"]
close $out
puts [join $text "\n"]

if {$missed} {
  puts "flat clock report: $missed misses of the clock limits at $corner"
  exit 1
}
