# ============================================================================
# band_cuts.tcl
# Nets across every upright cut of the top's band
# ============================================================================
#
# Reads a placed top (IN_DB) and counts, at upright cuts every 0.432 um, the
# nets that cross the band there. A net counts when one of its pins lies in
# the band (at or above the partitions' north edge) and its pins lie on both
# sides of the cut, because the partitions let only M7 pass and every such
# net takes a horizontal track in the band. A cut through an SRAM offers the
# M6 tracks over the SRAM and the M2, M4 and M6 tracks of the logic strip
# under it, less the M6 straps; a cut beside the SRAMs offers those layers
# over the whole band. The strip that would carry the busiest SRAM cut at
# the target share of its tracks is derived at the end.
#
# Output: REPORT.

set target 0.8
set step   0.432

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

set core       [$block getCoreArea]
set band_floor 0
set srams      {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  if {[$master getName] eq "tdr_lane"} {
    set band_floor [expr {max($band_floor, [$box yMax])}]
  } else {
    lappend srams [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [$inst getName]]
  }
}
if {$band_floor == 0 || [llength $srams] == 0} {
  error "band_cuts: no partitions or no SRAMs in $::env(IN_DB)"
}
set band_top    [um [$core yMax]]
set band_floor  [um $band_floor]
set band_height [expr {$band_top - $band_floor}]
set sram_floor  [tcl::mathfunc::min {*}[lmap sram $srams {lindex $sram 2}]]
set strip       [expr {$sram_floor - $band_floor}]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

proc pitch {name} {
  um [[$::tech findLayer $name] getPitch]
}

# Share of M6 left by the straps, from the straps in the band
set m6_straps 0.0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ne "M6" || [$box dx] <= [$box dy]} continue
      if {[um [$box yMin]] >= $band_floor && [um [$box xMin]] <= [um [$core xMin]] + 1.0} {
        set m6_straps [expr {$m6_straps + [um [$box dy]] + [pitch M6]}]
      }
    }
  }
}
set m6_free [expr {max(0.0, 1.0 - $m6_straps / $band_height)}]

set per_um_strip [expr {1.0 / [pitch M2] + 1.0 / [pitch M4] + $m6_free / [pitch M6]}]
set over_sram    [expr {int(($band_top - $sram_floor) * $m6_free / [pitch M6])}]
set sram_cut     [expr {$over_sram + int($strip * $per_um_strip)}]
set open_cut     [expr {int($band_height * $per_um_strip)}]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

set x0    [um [$core xMin]]
set cuts  [expr {int(([um [$core xMax]] - $x0) / $step) + 1}]
set delta [lrepeat [expr {$cuts + 1}] 0]
set nets  0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set xs {}
  set in_band 0
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {[um [$box yMax]] >= $band_floor - 0.3} {
      set in_band 1
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  if {!$in_band || [llength $xs] < 2} continue
  set first [expr {int(ceil(([tcl::mathfunc::min {*}$xs] - $x0) / $step))}]
  set last  [expr {int(floor(([tcl::mathfunc::max {*}$xs] - $x0) / $step))}]
  set first [expr {max($first, 0)}]
  set last  [expr {min($last, $cuts - 1)}]
  if {$last < $first} continue
  lset delta $first [expr {[lindex $delta $first] + 1}]
  lset delta [expr {$last + 1}] [expr {[lindex $delta [expr {$last + 1}]] - 1}]
  incr nets
}

proc sram_at {x} {
  foreach sram $::srams {
    lassign $sram left right
    if {$x >= $left && $x <= $right} {
      return [lindex $sram 3]
    }
  }
  return ""
}

set rows {}
set running 0
set worst_sram {0 0 ""}
set worst_open {0 0}
for {set i 0} {$i < $cuts} {incr i} {
  incr running [lindex $delta $i]
  set x [expr {$x0 + $i * $step}]
  set sram [sram_at $x]
  set tracks [expr {$sram ne "" ? $sram_cut : $open_cut}]
  set share [expr {double($running) / $tracks}]
  lappend rows [list $x $running $tracks $share $sram]
  if {$sram ne "" && $running > [lindex $worst_sram 1]} {
    set worst_sram [list $x $running $sram]
  }
  if {$sram eq "" && $share > [lindex $worst_open 1]} {
    set worst_open [list $x $share]
  }
}

# Strip under the SRAMs that carries the busiest SRAM cut at the target share
set busiest [lindex $worst_sram 1]
set needed  [expr {max(0.0, ($busiest / $target - $over_sram) / $per_um_strip)}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set out [open $::env(REPORT) w]
puts $out [format "band %.2f um over the partitions at y %.2f um: SRAMs %.2f um, strip %.2f um; M6 free %.0f%%" \
  $band_height $band_floor [expr {$band_top - $sram_floor}] $strip [expr {100 * $m6_free}]]
puts $out [format "tracks at a cut: %d through an SRAM (%d over it, %.1f per um of strip), %d beside them" \
  $sram_cut $over_sram $per_um_strip $open_cut]
puts $out [format "nets in the band: %d" $nets]
puts $out [format "busiest SRAM cut: %d nets at x %.2f um (%s), %.0f%% of %d tracks" \
  $busiest [lindex $worst_sram 0] [lindex $worst_sram 2] [expr {100.0 * $busiest / $sram_cut}] $sram_cut]
puts $out [format "busiest open cut: %.0f%% at x %.2f um" [expr {100 * [lindex $worst_open 1]}] [lindex $worst_open 0]]
puts $out [format "strip for %.0f%% at the busiest SRAM cut: %.2f um, band %.2f um" \
  [expr {100 * $target}] $needed [expr {$band_top - $sram_floor + $needed}]]
puts $out ""
puts $out [format "%10s %6s %6s %6s  %s" "x um" nets tracks share sram]
set shown -1
foreach row $rows {
  lassign $row x count tracks share sram
  if {int($x / 2.0) == $shown} continue
  set shown [expr {int($x / 2.0)}]
  puts $out [format "%10.2f %6d %6d %5.0f%%  %s" $x $count $tracks [expr {100 * $share}] $sram]
}
close $out
puts "band cuts: busiest SRAM cut $busiest nets of $sram_cut tracks, strip needed [format %.2f $needed] um"
