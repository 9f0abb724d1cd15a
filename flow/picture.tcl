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

# Display controls need the GUI, so the supply wires are dropped from this
# session to show the cells under them.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

# About 2,400 pixels across the die
set die [[ord::get_db_block] getDieArea]
set width [expr {double([$die dx]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
save_image -resolution [expr {$width / 2400.0}] $::env(PNG)
