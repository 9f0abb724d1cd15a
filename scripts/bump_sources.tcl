# ============================================================================
# bump_sources.tcl
# Bump feed points on the top's M9 straps
# ============================================================================

# Prints the power.sources lines of the top's sign-off configuration from a
# routed database: IN_DB, optional PITCH and PAD in um.

read_db $::env(IN_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Each rail's bumps stand on its own M9 straps, on a square grid whose pitch
# is the largest multiple of the strap pitch within the bump pitch. A source
# point feeds a square of strap width, and the points are set a strap width
# apart along the strap under the pad.
set bump_pitch [expr {[info exists ::env(PITCH)] ? $::env(PITCH) : 50.0}]
set pad        [expr {[info exists ::env(PAD)] ? $::env(PAD) : 16.0}]
set layer      M9

proc um {value} {
  expr {double($value) / $::dbu}
}

# ----------------------------------------------------------------------------
# Straps
# ----------------------------------------------------------------------------

# Centre, bottom, top and width of each upright M9 strap of a net
proc straps {net_name} {
  set found {}
  foreach wire [[$::block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $::layer} {
        continue
      }
      if {[$box getDY] > [$box getDX]} {
        lappend found [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
          [um [$box yMin]] [um [$box yMax]] [um [$box getDX]]]
      }
    }
  }
  if {![llength $found]} {
    error "bump_sources: $net_name has no $::layer straps"
  }
  lsort -real -index 0 $found
}

set vdd [straps VDD]
set vss [straps VSS]
set strap_pitch [expr {[lindex $vdd 1 0] - [lindex $vdd 0 0]}]
set width       [lindex $vdd 0 3]
set steps       [expr {max(1, int(floor($bump_pitch / $strap_pitch + 1e-6)))}]
set grid_pitch  [expr {$steps * $strap_pitch}]

# ----------------------------------------------------------------------------
# Bump grid
# ----------------------------------------------------------------------------

# Rows are centred on the die, and VSS rows stand a quarter pitch above and
# VDD rows a quarter pitch below the middle, so that the pads of the two rails
# never overlap. VDD columns are centred on the die, and each VSS column
# takes the next VSS strap east of a VDD column.
set die_left   [um [$die xMin]]
set die_right  [um [$die xMax]]
set die_bottom [um [$die yMin]]
set die_top    [um [$die yMax]]
set margin     [expr {$pad / 2.0}]

proc rows {first} {
  set found {}
  for {set y $first} {$y >= $::die_bottom + $::margin} {set y [expr {$y - $::grid_pitch}]} {
    set found [linsert $found 0 $y]
  }
  for {set y [expr {$first + $::grid_pitch}]} {$y <= $::die_top - $::margin} {set y [expr {$y + $::grid_pitch}]} {
    lappend found $y
  }
  return $found
}

set middle_y [expr {($die_bottom + $die_top) / 2.0}]
set vdd_rows [rows [expr {$middle_y - $grid_pitch / 4.0}]]
set vss_rows [rows [expr {$middle_y + $grid_pitch / 4.0}]]

proc inside {strap} {
  set x [lindex $strap 0]
  expr {$x - $::margin >= $::die_left && $x + $::margin <= $::die_right}
}

set usable {}
foreach strap $vdd {
  if {[inside $strap]} {
    lappend usable $strap
  }
}
set middle_x [expr {($die_left + $die_right) / 2.0}]
set centre   0
for {set i 0} {$i < [llength $usable]} {incr i} {
  if {abs([lindex $usable $i 0] - $middle_x) < abs([lindex $usable $centre 0] - $middle_x)} {
    set centre $i
  }
}
set vdd_columns {}
for {set i [expr {$centre % $steps}]} {$i < [llength $usable]} {incr i $steps} {
  lappend vdd_columns [lindex $usable $i]
}

set vss_columns {}
foreach column $vdd_columns {
  foreach strap $vss {
    if {[lindex $strap 0] > [lindex $column 0]} {
      if {[inside $strap]} {
        lappend vss_columns $strap
      }
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

proc points {columns rows} {
  set count [expr {int(floor($::pad / $::width + 1e-6))}]
  set found {}
  foreach column $columns {
    lassign $column x bottom top
    foreach y $rows {
      if {$y - $::margin < $bottom || $y + $::margin > $top} {
        continue
      }
      for {set k 0} {$k < $count} {incr k} {
        set point_y [expr {$y - ($count - 1) * $::width / 2.0 + $k * $::width}]
        lappend found [format {["%s", %.3f, %.3f]} $::layer $x $point_y]
      }
    }
  }
  return $found
}

proc toml_list {name points} {
  set lines {}
  for {set i 0} {$i < [llength $points]} {incr i 4} {
    lappend lines "  [join [lrange $points $i [expr {$i + 3}]] {, }],"
  }
  return "sources.$name = \[\n[join $lines \n]\n\]"
}

puts [format "# %d VDD and %d VSS bumps of %.0f um at %.1f um for each rail" \
  [expr {[llength $vdd_columns] * [llength $vdd_rows]}] [expr {[llength $vss_columns] * [llength $vss_rows]}] \
  $pad $grid_pitch]
puts [toml_list VDD [points $vdd_columns $vdd_rows]]
puts [toml_list VSS [points $vss_columns $vss_rows]]
