# ============================================================================
# pins_lane_valid_north.tcl
# Placed partition with lane_valid moved to the north edge
# ============================================================================

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VTS) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

# A lane input belongs on the south edge, under its receiver
place_pin -pin_name lane_valid -layer M5 -force_to_die_boundary \
  -location [list 3.0 [expr {double([$die yMax]) / $dbu}]]

write_def $::env(BAD_DEF)
