# ============================================================================
# setup.tcl
# Libraries, design, constraints and wire values of a stage
# ============================================================================

set design       $::env(DESIGN)
set platform     $::env(PLATFORM_DIR)
set is_top       [expr {$design eq "sigtuna_tdr"}]

# ----------------------------------------------------------------------------
# Libraries at the slow corner
# ----------------------------------------------------------------------------

foreach vt $::env(VTS) {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
if {$is_top} {
  read_liberty $::env(SRAM_LIB)
  read_liberty $::env(LANE_LIB)
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {[file extension $::env(IN_DB)] eq ".v"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(VTS) {
    set tag [string map {VT {}} $vt]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  if {$is_top} {
    read_lef $::env(SRAM_LEF)
    read_lef $::env(LANE_LEF)
  }
  read_verilog $::env(IN_DB)
  link_design $design
} else {
  read_db $::env(IN_DB)
}

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Constraints and wires
# ----------------------------------------------------------------------------

read_sdc $::env(SDC)

source $platform/setRC.tcl

# The kit gives M8 and M9 no resistance, which the grid analysis needs
if {$is_top} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Tracks exist from the floorplan on
if {[llength [$block getTrackGrids]]} {
  if {$is_top} {
    set_routing_layers -signal M2-M7 -clock M4-M7
  } else {
    set_routing_layers -signal M2-M6 -clock M4-M6
  }
}

# Cells that synthesis does not use either
set_dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7*}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc um {value} {
  expr {double($value) / $::dbu}
}

# Placed stages also write DEF for the pictures and the early sign-off, and a
# netlist for the equivalence check
proc save_stage {name {placed 0}} {
  write_db $name.odb
  if {$placed} {
    write_def $name.def
    write_verilog $name.v
  }
}
