# ============================================================================
# handoff_parasitics.tcl
# Sign-off parasitics of a hand-off session, matched to the layout
# ============================================================================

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
  error "$::env(SPEF) does not match the layout of $design: [llength $missing] loaded drivers have no parasitics\
    (first [lindex $missing 0]) and $partial have them in part, so sign-off must run again on this layout"
}
