# ============================================================================
# handoff_views.tcl
# Hand-off views of a level at one corner and mode
# ============================================================================

# Each corner's model is written in a session of its own, because with
# several corners loaded the fast model takes the slow clock-to-output.
set ::clock_tree_built 1
set timing_corners $::env(VIEW_CORNER)
source $::env(FLOW_DIR)/setup.tcl

set mode $::env(VIEW_MODE)
set out  $::env(VIEW_DIR)
set view [dict get $corner_views $timing_corners]

# ----------------------------------------------------------------------------
# Sign-off parasitics
# ----------------------------------------------------------------------------

read_spef $::env(SPEF)

# An extraction of another layout leaves drivers with loads unannotated, or
# annotated in part. Outputs that drive no load are never extracted, and an
# open pin has the net NULL.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section {}
set headers 0
set missing {}
set partial 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[regexp {^Found (\d+) partially unannotated} $line -> count]} {
    set section partial
    set partial $count
    incr headers
  } elseif {[regexp {^Found \d+ unannotated} $line]} {
    set section unannotated
    incr headers
  } elseif {$section eq "unannotated" && $name ne ""} {
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
      error "no driver $name in the design, from the parasitic annotation report"
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net ni {{} NULL} && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
      lappend missing $name
    }
  }
}
if {$headers != 2} {
  error "the parasitic annotation report of $::env(SPEF) was not understood"
}
if {[llength $missing] || $partial} {
  error "$::env(SPEF) does not match $::env(IN_DB): [llength $missing] loaded drivers have no parasitics\
    (first [lindex $missing 0]) and $partial have them in part, so sign-off must run again on this layout"
}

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
  write_verilog -remove_cells $physical $out/$design.v
  write_verilog -include_pwr_gnd -remove_cells $fillers $out/${design}_pg.v
  if {$is_top} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
  }
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# Read again on the extracted wires, so that the port budgets count from the
# mean clock arrival of this corner
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set name ${design}_${mode}_$view
write_timing_model -library_name $name -cell_name $design $out/$name.lib
