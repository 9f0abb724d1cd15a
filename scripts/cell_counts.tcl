# ============================================================================
# cell_counts.tcl
# Placed cells of a level by what placed them
# ============================================================================
#
# Reads IN_DB and writes OUT. Cells are told apart by the names that the
# flow's steps give them; fillers and decaps are left out of the count.

read_db $::env(IN_DB)
set block [ord::get_db_block]
set design [$block getName]
set level  [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : $design}]

# Planned placed cells of each level, without fill
set estimates {tdr_lane 26000 sigtuna_tdr 17000}

# Name patterns of each class, first match wins
set classes {
  taps          {^(TAP_|PHY_)}
  clock_tree    {^(clkbuf|clkload|cts_|core_clk_(trunk|tap|left|right))}
  port_buffers  {^((input|output)[0-9]|port_buffer_)}
  timing_repair {^((hold|rebuffer|load_slew|max_length|max_cap|wire|split|clone|remap)[0-9]|eco_|input_delay_)}
  spares        {^spare_}
}

set counts {}
foreach {class pattern} $classes {
  dict set counts $class 0
}
dict set counts logic 0
set macros 0
set fill 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[$master isFiller] || [string match -nocase *DECAP* [$master getName]] || [string match FILLER* [$inst getName]]} {
    incr fill
    continue
  }
  set name [$inst getName]
  set found logic
  foreach {class pattern} $classes {
    if {[regexp $pattern $name]} {
      set found $class
      break
    }
  }
  dict incr counts $found
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  error "cell counts: no placed cells in $::env(IN_DB)"
}

set lines [list "cell counts: $level from $::env(IN_DB)" \
  [format "%-14s %8s %7s" class cells share]]
foreach class {logic clock_tree timing_repair taps port_buffers spares} {
  set count [dict get $counts $class]
  lappend lines [format "%-14s %8d %6.1f%%" $class $count [expr {100.0 * $count / $total}]]
}
set estimate [dict get $estimates $design]
lappend lines [format "%-14s %8d   estimate %d (%+.1f%%)" total $total $estimate [expr {100.0 * ($total - $estimate) / $estimate}]]
lappend lines [format "not counted: %d macros, %d fillers and decaps" $macros $fill]

file mkdir [file dirname $::env(OUT)]
set out [open $::env(OUT) w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]
