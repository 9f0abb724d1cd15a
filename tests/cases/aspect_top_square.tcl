# ============================================================================
# aspect_top_square.tcl
# Placed top on a die twice as wide as tall
# ============================================================================

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VTS) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
read_lef $::env(SRAM_LEF)
read_lef $::env(LANE_LEF)
read_def $::env(DEF)

set block [ord::get_db_block]
set die   [$block getDieArea]

# The width stays, and the die grows north to half of it
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + [$die dx] / 2}]]

write_def $::env(BAD_DEF)
