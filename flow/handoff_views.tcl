# ============================================================================
# handoff_views.tcl
# Hand-off views of a level at one corner and mode
# ============================================================================

# Each corner's model is written in a session of its own, because with
# several corners loaded the fast model takes the slow clock-to-output.
set ::clock_tree_built 1
set timing_corners $::env(VIEW_CORNER)
source $::env(FLOW_DIR)/setup.tcl

# The files take the level's name, which a derivative's adds to the
# module's, and the cells inside keep the module's
set mode  $::env(VIEW_MODE)
set out   $::env(VIEW_DIR)
set level $::env(LEVEL)
set view  [dict get $corner_views $timing_corners]

source $::env(FLOW_DIR)/handoff_parasitics.tcl

# ----------------------------------------------------------------------------
# Netlists and the top's abstract
# ----------------------------------------------------------------------------

# Cells without signal pins stay out of the netlist without supplies, as
# they do in sign-off's. The one with supplies keeps taps and decaps, which
# hold devices, and leaves out only the empty fillers. The partition's
# abstract is the one that the top reads, which is copied.
if {$::env(LAYOUT_VIEWS)} {
  set physical {}
  set fillers {}
  foreach library [$db getLibs] {
    foreach master [$library getMasters] {
      set signals [lmap term [$master getMTerms] {
        expr {[$term getSigType] in {POWER GROUND} ? [continue] : [$term getName]}
      }]
      if {![llength $signals]} {
        lappend physical [$master getName]
        if {[string match FILLER* [$master getName]]} {
          lappend fillers [$master getName]
        }
      }
    }
  }
  write_verilog -remove_cells $physical $out/$level.v
  write_verilog -include_pwr_gnd -remove_cells $fillers $out/${level}_pg.v
  if {$is_top} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
  }
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# Read again on the extracted wires, so that the port budgets count from the
# mean clock arrival of this corner
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set name ${level}_${mode}_$view
write_timing_model -library_name $name -cell_name $design $out/$name.lib
