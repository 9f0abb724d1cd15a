# ============================================================================
# band_crossings.tcl
# Nets that cross the band beside each SRAM pair, grouped by bus
# ============================================================================
#
# Reads a placed or routed top (IN_DB) and cuts the band upright through the
# middle of each lane's SRAM pair and through the middle of each channel. A
# net crosses a cut when its pins lie on both sides of it. Only the band, the
# channels' mouths and the port rows under the partitions carry wires from
# east to west, since the partitions let only M7 pass, so every crossing net
# takes a horizontal track there. Each cut lists the crossing nets by bus
# (the net name without its bit index and with the instance path kept to two
# levels) and the horizontal tracks that the band offers at that cut: M2, M4
# and M6 in the logic strip, M6 alone over the SRAMs, less the M6 straps.
#
# Output: REPORT (default reports/band_crossings.rpt).

set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "reports/band_crossings.rpt"}]

read_db $::env(IN_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  expr {double($value) / $::dbu}
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set lanes {}
set srams {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name eq "tdr_lane"} {
    regexp {(\d+)$} [$inst getName] -> lane
    dict set lanes $lane [$inst getBBox]
  } elseif {$name eq "fakeram_256x64"} {
    regexp {(\d)} [$inst getName] -> lane
    dict lappend srams $lane [$inst getBBox]
  }
}
if {[dict size $lanes] != 4 || [dict size $srams] != 4} {
  error "band_crossings: expected four partitions and four SRAM pairs"
}

set core       [$block getCoreArea]
set band_floor [[dict get $lanes 0] yMax]
set band_top   [$core yMax]
set sram_floor [$core yMax]
dict for {lane boxes} $srams {
  foreach box $boxes {
    set sram_floor [expr {min($sram_floor, [$box yMin])}]
  }
}

# Cuts: the middle of each SRAM pair, and the middle of each channel
set cuts {}
foreach lane {0 1 2 3} {
  set boxes [dict get $srams $lane]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  lappend cuts [list "SRAMs $lane" [expr {($x0 + $x1) / 2}] sram]
}
foreach lane {0 1 2} {
  set x0 [[dict get $lanes $lane] xMax]
  set x1 [[dict get $lanes [expr {$lane + 1}]] xMin]
  lappend cuts [list "channel $lane/[expr {$lane + 1}]" [expr {($x0 + $x1) / 2}] channel]
}
set cuts [lsort -integer -index 1 $cuts]

# ----------------------------------------------------------------------------
# Horizontal tracks at a cut
# ----------------------------------------------------------------------------

proc layer_pitch {name} {
  set layer [$::tech findLayer $name]
  um [$layer getPitch]
}

set strip_height [um [expr {$sram_floor - $band_floor}]]
set sram_height  [um [expr {$band_top - $sram_floor}]]
set band_height  [um [expr {$band_top - $band_floor}]]

# The M6 straps' share of the height, from one column of them
set m6_pitch   [layer_pitch M6]
set m6_straps  0.0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ne "M6"} continue
      if {[$box dx] > [$box dy] && [$box yMin] >= $band_floor} {
        set m6_straps [expr {$m6_straps + [um [$box dy]] + $m6_pitch}]
      }
    }
  }
}
set m6_free [expr {max(0.0, 1.0 - $m6_straps / $band_height)}]

proc tracks {height layers} {
  set total 0
  foreach layer $layers {
    set total [expr {$total + int($height / [layer_pitch $layer])}]
  }
  return $total
}

# ----------------------------------------------------------------------------
# Nets across each cut
# ----------------------------------------------------------------------------

# Unit of an instance: the top's unit from the instance path (u_name, with
# the lane of a generate block kept). Synthesis keeps the path in register
# names only, so a gate or a buffer has no unit of its own.
proc unit_of_inst {inst} {
  set name [$inst getName]
  if {[regexp {^(u_[A-Za-z0-9_]+)(?:\.g_[a-z]+\\?\[(\d+)\\?\])?} $name -> unit lane]} {
    return [expr {$lane ne "" ? "$unit.$lane" : $unit}]
  }
  if {[regexp {^([a-z][a-z0-9_]*?)(_q|_pipe|_lane\d*|\$|\[)} $name -> unit]} {
    return "top.$unit"
  }
  return ""
}

proc pin_bus {name} {
  regsub -all {\[\d+\]} $name {} name
  return $name
}

# Units that a net reaches through gates, up to a depth: towards its driver
# (dir in) or its loads (dir out). A partition pin, a port, an SRAM pin or a
# register with a unit ends the walk.
proc reach {net dir depth} {
  set key "[$net getId] $dir $depth"
  if {[info exists ::reach_memo($key)]} {
    return $::reach_memo($key)
  }
  set ::reach_memo($key) {}
  set found {}
  foreach bterm [$net getBTerms] {
    set io [$bterm getIoType]
    if {($dir eq "in" && $io eq "INPUT") || ($dir eq "out" && $io eq "OUTPUT")} {
      lappend found "port [pin_bus [$bterm getName]]"
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {($dir eq "in" && ![$iterm isOutputSignal]) || ($dir eq "out" && ![$iterm isInputSignal])} continue
    if {[$master isBlock]} {
      set name [$inst getName]
      regsub {\.u_macro$} $name {} name
      lappend found "$name/[pin_bus [[$iterm getMTerm] getName]]"
      continue
    }
    set unit [unit_of_inst $inst]
    if {$unit ne "" || [$master findMTerm CLK] ne "NULL"} {
      lappend found [expr {$unit ne "" ? $unit : "top"}]
      continue
    }
    if {$depth == 0} continue
    foreach other [$inst getITerms] {
      set next [$other getNet]
      if {$next eq "NULL" || [$next getSigType] in {POWER GROUND}} continue
      if {($dir eq "in" && [$other isInputSignal]) || ($dir eq "out" && [$other isOutputSignal])} {
        lappend found {*}[reach $next $dir [expr {$depth - 1}]]
      }
    }
  }
  set found [lsort -unique $found]
  set ::reach_memo($key) $found
  return $found
}

proc squeeze {units} {
  if {[llength $units] == 0} {
    return "?"
  }
  if {[llength $units] > 2} {
    return "[lindex $units 0] and [expr {[llength $units] - 1}] more"
  }
  join $units {, }
}

# Bus of a net: the units behind its driver and the units behind its loads
proc bus_name {net} {
  return "[squeeze [reach $net in 8]] -> [squeeze [reach $net out 8]]"
}

set counts {}
set totals {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set xs {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {[[$iterm getInst] getMaster] ne "" && [[[$iterm getInst] getMaster] isBlock]} {
      set found [$iterm getAvgXY]
      if {[lindex $found 0]} {
        lappend xs [lindex $found 1]
        continue
      }
    }
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  if {[llength $xs] < 2} continue
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set bus [bus_name $net]
  foreach cut $cuts {
    lassign $cut label x
    if {$x0 < $x && $x < $x1} {
      dict incr totals $label
      dict set counts $label $bus [expr {[dict exists $counts $label $bus] ? [dict get $counts $label $bus] + 1 : 1}]
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set out [open $report w]
puts $out [format "band crossings: band %.2f um (SRAM row %.2f um, logic strip %.2f um), M6 free of straps %.0f%%" \
  $band_height $sram_height $strip_height [expr {100 * $m6_free}]]
puts $out [format "%-14s %9s %8s %8s %8s" cut x_um nets tracks ratio]
foreach cut $cuts {
  lassign $cut label x kind
  set nets [expr {[dict exists $totals $label] ? [dict get $totals $label] : 0}]
  if {$kind eq "sram"} {
    set have [expr {[tracks $strip_height {M2 M4}] + int([tracks $band_height M6] * $m6_free)}]
  } else {
    set have [expr {[tracks $band_height {M2 M4}] + int([tracks $band_height M6] * $m6_free)}]
  }
  puts $out [format "%-14s %9.2f %8d %8d %8.2f" $label [um $x] $nets $have [expr {double($nets) / max($have, 1)}]]
}
foreach cut $cuts {
  lassign $cut label x kind
  if {![dict exists $counts $label]} continue
  puts $out ""
  puts $out "$label: buses with 4 nets or more"
  set rows {}
  dict for {bus count} [dict get $counts $label] {
    lappend rows [list $count $bus]
  }
  set rest 0
  foreach row [lsort -integer -decreasing -index 0 $rows] {
    lassign $row count bus
    if {$count >= 4} {
      puts $out [format "  %6d  %s" $count $bus]
    } else {
      incr rest $count
    }
  }
  puts $out [format "  %6d  in smaller groups" $rest]
}
close $out
puts "band crossings: written to $report"
