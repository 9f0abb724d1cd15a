# ============================================================================
# picture.tcl
# Layout picture from the DEF
# ============================================================================

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VTS) {
  set tag [string map {VT {}} $vt]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
if {$::env(DESIGN) eq "sigtuna_tdr"} {
  read_lef $::env(SRAM_LEF)
  read_lef $::env(LANE_LEF)
}
read_def $::env(DEF)

# Only the cells are drawn, with every net hidden, so that the partitions,
# SRAMs and top units can be told apart. At the top, each unit's registers,
# the cells that keep their names, are marked by a rectangle on a layer of
# its own, which the picture draws in that layer's colour.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units {
  u_profile_acc M8
  u_xbar        M9
  u_deconv      V7
  u_seed_fifo   V8
  u_ring        M3
  u_sweep       V6
  u_deskew      M2
}
if {$::env(DESIGN) eq "sigtuna_tdr"} {
  foreach inst [$block getInsts] {
    foreach {unit layer} $units {
      if {[string match ${unit}* [$inst getName]]} {
        set box [$inst getBBox]
        odb::dbObstruction_create $block [$tech findLayer $layer] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        break
      }
    }
  }
}

# About 2,400 pixels across the die
set die [$block getDieArea]
set width [expr {double([$die dx]) / [$block getDbUnitsPerMicron]}]
save_image -resolution [expr {$width / 2400.0}] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  $::env(PNG)
