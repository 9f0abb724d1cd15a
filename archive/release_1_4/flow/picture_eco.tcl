# ============================================================================
# picture_eco.tcl
# Picture of the metal-only change: the spares it wires and the nets it
# routes again, around the run control
# ============================================================================

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VTS) {
  set tag [string map {VT {}} $vt]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $::env(SRAM_LEF)
read_lef $::env(LANE_LEF)
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Every spare that the change wires is marked by a rectangle on M8, which
# the picture draws in that layer's colour, and only the nets that it routes
# again keep their wires in this session. The picture spans the spares with
# 5 um around.
proc lines_of {file} {
  set in [open $file]
  set names [lsearch -all -inline -not [split [string trim [read $in]] "\n"] ""]
  close $in
  return $names
}
set xs {}
set ys {}
foreach name [lines_of $::env(USED)] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "picture_eco: no spare $name"
  }
  set box [$inst getBBox]
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M8] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set kept {}
foreach name [lines_of $::env(NETS)] {
  if {[$block findNet $name] eq "NULL"} {
    error "picture_eco: no net $name"
  }
  dict set kept $name 1
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $kept [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set margin [expr {5 * $dbu}]
set x0 [expr {double([tcl::mathfunc::min {*}$xs] - $margin) / $dbu}]
set y0 [expr {double([tcl::mathfunc::min {*}$ys] - $margin) / $dbu}]
set x1 [expr {double([tcl::mathfunc::max {*}$xs] + $margin) / $dbu}]
set y1 [expr {double([tcl::mathfunc::max {*}$ys] + $margin) / $dbu}]

save_image -area [list $x0 $y0 $x1 $y1] -resolution [expr {($x1 - $x0) / 1200.0}] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PNG)
