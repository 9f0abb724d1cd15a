# ============================================================================
# repair_cells.tcl
# Repair cells of a level by class and by the endpoints that they serve
# ============================================================================
#
# Reads IN_DB and writes OUT. Repair cells are told apart by the names that
# the repair steps give them. A buffer is followed forward through other
# buffers to the pins that it serves and backward to the driver of its chain,
# and counted under the first of these that applies:
#
#   scan_in        every pin that it serves is a scan input (SI) of a flop
#   port_input     its chain starts at an input port or its port buffer
#   block_input    it serves a pin of a hardened block (partition or SRAM)
#   block_output   its chain starts at a pin of a hardened block
#   functional     any other data pin
#
# Cells of the other classes are counted under the same causes; a gate that
# a repair rebuilt (remap) counts as functional. A database without repair
# cells of any kind stops the script with an error.

read_db $::env(IN_DB)
set block [ord::get_db_block]
set design [$block getName]
set level  [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : $design}]

# Name prefixes that the repair steps give their cells
set repair_classes {
  hold        {^hold[0-9]}
  input_delay {^input_delay_[0-9]}
  rebuffer    {^rebuffer[0-9]}
  load_slew   {^load_slew[0-9]}
  max_length  {^max_length[0-9]}
  max_cap     {^max_cap[0-9]}
  wire        {^wire[0-9]}
  split       {^split[0-9]}
  clone       {^clone[0-9]}
  remap       {^remap[0-9]}
  eco         {^eco_}
}

proc repair_class {name} {
  foreach {class pattern} $::repair_classes {
    if {[regexp $pattern $name]} {
      return $class
    }
  }
  return ""
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[regexp {^(BUF|HB)} $master] && ![[$inst getMaster] isBlock]}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Kinds of the pins that a buffer's output reaches through other buffers
proc sink_kinds {inst} {
  set kinds {}
  set nets [list [output_net $inst]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    if {[llength [$net getBTerms]]} {
      dict set kinds output_port 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_buffer $load]} {
        lappend nets [output_net $load]
      } elseif {[[$load getMaster] isBlock]} {
        dict set kinds block_input 1
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        dict set kinds scan_in 1
      } else {
        dict set kinds data 1
      }
    }
  }
  return [dict keys $kinds]
}

# Kind of the driver at the head of a buffer's chain
proc source_kind {inst} {
  set seen {}
  while {1} {
    set net [input_net $inst]
    if {$net eq "NULL"} {
      return none
    }
    if {[llength [$net getBTerms]]} {
      return port
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [dict exists $seen [$driver getId]]} {
      return none
    }
    dict set seen [$driver getId] 1
    if {[[$driver getMaster] isBlock]} {
      return block
    }
    if {![is_buffer $driver]} {
      return logic
    }
    # A port buffer counts as the port
    if {[regexp {^(input[0-9]|port_buffer)} [$driver getName]]} {
      return port
    }
    set inst $driver
  }
}

set causes {scan_in port_input block_input block_output functional}
set counts {}
set class_area {}
set by_cause {}
foreach {class pattern} $repair_classes {
  dict set counts $class 0
  dict set class_area $class 0.0
  foreach cause $causes {
    dict set by_cause $class $cause 0
  }
}

foreach inst [$block getInsts] {
  set class [repair_class [$inst getName]]
  if {$class eq ""} {
    continue
  }
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
  dict incr counts $class
  dict set class_area $class [expr {[dict get $class_area $class] + $area}]
  if {![is_buffer $inst]} {
    # A resized or rebuilt gate of the logic
    set cause functional
  } else {
    set sinks [sink_kinds $inst]
    set source [source_kind $inst]
    if {[llength $sinks] && [lsort -unique $sinks] eq "scan_in"} {
      set cause scan_in
    } elseif {$source eq "port"} {
      set cause port_input
    } elseif {"block_input" in $sinks} {
      set cause block_input
    } elseif {$source eq "block"} {
      set cause block_output
    } else {
      set cause functional
    }
  }
  dict set by_cause $class $cause [expr {[dict get $by_cause $class $cause] + 1}]
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  error "repair cells: no repair cells in $::env(IN_DB)"
}

set lines [list "repair cells: $level from $::env(IN_DB)" \
  [format "%-12s %7s %9s   %7s %7s %7s %7s %7s" class cells "area um2" scan_in port_in blk_in blk_out logic]]
foreach {class pattern} $repair_classes {
  set row [format "%-12s %7d %9.1f  " $class [dict get $counts $class] [dict get $class_area $class]]
  foreach cause $causes {
    append row [format " %7d" [dict get $by_cause $class $cause]]
  }
  lappend lines $row
}
lappend lines [format "%-12s %7d %9.1f" total $total [tcl::mathop::+ {*}[dict values $class_area]]]
file mkdir [file dirname $::env(OUT)]
set out [open $::env(OUT) w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]
