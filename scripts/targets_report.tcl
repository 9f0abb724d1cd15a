# ============================================================================
# targets_report.tcl
# Utilization, channels, SLVT share and layers of one level
# ============================================================================

set design $::env(DESIGN)
set level  [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : $design}]
set in_db  $::env(IN_DB)
set is_top [expr {$design eq "sigtuna_tdr"}]

if {![file exists $in_db]} {
  error "targets report: no database: $in_db"
}
if {[file extension $in_db] eq ".def"} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  read_def $in_db
} else {
  read_db $in_db
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  expr {double($value) / $::dbu}
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

if {$is_top} {
  set utilization_limit 52.0
  set signal_layer      M7
  set supply_layer      M9
} else {
  set utilization_limit 58.0
  set signal_layer      M6
  set supply_layer      M6
}
set channel_limit 12.0
set slvt_limit    32.0

# The outline is sized for the utilization target, so a level more than
# this many points away from it, on either side, misses it.
set utilization_band 3.0

set rows {}
set missed 0

proc verdict {name value limit pass {unit ""}} {
  if {!$pass} {
    incr ::missed
  }
  lappend ::rows [format "%-28s %12s %12s  %s" $name "$value$unit" "$limit$unit" [expr {$pass ? "pass" : "miss"}]]
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Fill and decap cells take no part in utilization. Taps count, as they hold
# sites that logic cannot use.
set cell_area  0.0
set sram_area  0.0
set lane_area  0.0
set cells      0
set slvt       0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {$name eq "tdr_lane"} {
    set lane_area [expr {$lane_area + $area}]
    lappend partitions $inst
  } elseif {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] ne "CORE_WELLTAP"} {
      incr cells
      if {[string match *_SL $name]} {
        incr slvt
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# At the top the SRAMs count, over the core less the partitions
set core [$block getCoreArea]
set own_area [expr {[um [$core dx]] * [um [$core dy]] - $lane_area}]
set utilization [expr {100.0 * ($cell_area + $sram_area) / $own_area}]
verdict utilization [format %.1f $utilization] \
  [format "%.0f-%.0f" [expr {$utilization_limit - $utilization_band}] [expr {$utilization_limit + $utilization_band}]] \
  [expr {abs($utilization - $utilization_limit) <= $utilization_band}] %

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

# Partitions abreast on the south edge, west to east
if {$is_top} {
  if {[llength $partitions] != 4} {
    error "targets report: [llength $partitions] partitions, not 4"
  }
  set partitions [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
  }}} $partitions]
  set bottom [[[lindex $partitions 0] getBBox] yMin]
  for {set k 1} {$k < 4} {incr k} {
    set west [[lindex $partitions [expr {$k - 1}]] getBBox]
    set east [[lindex $partitions $k] getBBox]
    set width [um [expr {[$east xMin] - [$west xMax]}]]
    verdict "channel [[lindex $partitions [expr {$k - 1}]] getName] to [[lindex $partitions $k] getName]" \
      [format %.2f $width] [format %.2f $channel_limit] \
      [expr {$width > 0 && $width <= $channel_limit && [$east yMin] == $bottom}] " um"
  }
}

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

if {$cells == 0} {
  error "targets report: no cells in $in_db"
}
set share [expr {100.0 * $slvt / $cells}]
verdict "SLVT cells ($slvt of $cells)" [format %.1f $share] [format %.1f $slvt_limit] \
  [expr {$share <= $slvt_limit}] %

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# Highest routing layer of the signal wires, of the supply wires and of the
# pins. Routing levels count from M1.
proc level {layer} {
  expr {$layer eq "" ? 0 : [[$::tech findLayer $layer] getRoutingLevel]}
}
proc higher {a b} {
  expr {[level $a] >= [level $b] ? $a : $b}
}

set tech [ord::get_db_tech]
set signal_top ""
set supply_top ""
set pin_top    ""
set routed 0

set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [[$via getTopLayer] getName]
        } else {
          set layer [[$box getTechLayer] getName]
        }
        set supply_top [higher $supply_top $layer]
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [[$via getTopLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    set signal_top [higher $signal_top $layer]
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set pin_top [higher $pin_top [[$box getTechLayer] getName]]
    }
  }
}

if {$routed == 0} {
  lappend rows [format "%-28s %12s %12s  %s" "signal wires" "not routed" $signal_layer miss]
  incr missed
} else {
  verdict "signal wires ($routed nets)" $signal_top $signal_layer [expr {[level $signal_top] <= [level $signal_layer]}]
}
verdict "signal pins" [expr {$pin_top eq "" ? "none" : $pin_top}] $signal_layer \
  [expr {$pin_top ne "" && [level $pin_top] <= [level $signal_layer]}]
verdict "supply wires" [expr {$supply_top eq "" ? "none" : $supply_top}] $supply_layer \
  [expr {$supply_top ne "" && [level $supply_top] <= [level $supply_layer]}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set text [list \
  "targets report: $level from $in_db" \
  "" \
  [format "%-28s %12s %12s  %s" item measured limit verdict] \
  {*}$rows]
file mkdir [file dirname $::env(OUT)]
set out [open $::env(OUT) w]
puts $out [join $text "\n"]
close $out
puts [join $text "\n"]

if {$missed} {
  puts "targets report: $missed misses"
  exit 1
}
