# ============================================================================
# handoff_sdc.tcl
# Plain constraints of a level at one corner and mode
# ============================================================================

# One corner a session, as for the models, so that every port budget takes
# the mean clock arrival of that corner
set design $::env(DESIGN)
set level  $::env(LEVEL)
set mode   $::env(VIEW_MODE)

source [file join [file dirname [info script]] corner_libraries.tcl]
if {$design eq "sigtuna_tdr"} {
  read_liberty $::env(LANE_LIB)
}

read_db $::env(IN_DB)
source [file join $::env(FLOW_DIR) handoff_parasitics.tcl]

# The budgets count from the mean arrival on the extracted clock trees
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Plain SDC
# ----------------------------------------------------------------------------

# write_sdc states no units, and its numbers are in those of the first
# library read. The file names them, so that a timer whose first library has
# other units warns instead of scaling every value.
set plain $::env(PLAIN_SDC)
write_sdc -no_timestamp -digits 3 $plain.written

set units {}
foreach quantity {time capacitance} {
  lappend units -$quantity [sta::unit_scale_abbreviation $quantity][sta::unit_suffix $quantity]
}

set source [open $plain.written]
set lines [split [string trimright [read $source] "\n"] "\n"]
close $source
set at [lsearch -glob $lines "current_design *"]
if {$at < 0} {
  error "write_sdc gave no current_design line in $plain.written"
}
set lines [linsert $lines [expr {$at + 1}] \
  "# $level, $mode mode, corner $corner_tag, on sign-off's $corner_tag extraction of the final layout" \
  "set_units $units"]

set target [open $plain w]
puts $target [join $lines "\n"]
close $target
file delete $plain.written
