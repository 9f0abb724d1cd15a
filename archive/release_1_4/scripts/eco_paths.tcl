# ============================================================================
# eco_paths.tcl
# Worst setup and hold path through each spare cell that the metal-only
# change wired, on sign-off's layout and extraction, in one mode and corner
# ============================================================================
#
# Environment: LIBS (Liberty files, the partition's view of the corner last),
# ODB (sign-off's layout/final.odb), SPEF (sign-off's parasitics of the
# corner), SDC (the changed top's constraints of the mode), MODE, CORNER
# (SS or FF),
# USED (the stage's list of used spares), OUT (report). It reports; it judges
# nothing, and fails if a used spare has no timed path through it.

foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
# The constraints read the mode and corner as sign-off sets them
set role [expr {$::env(CORNER) eq "FF" ? "fast" : "slow"}]
foreach {name value} [list SIGNOFF_MODE $::env(MODE) SIGNOFF_CORNER $::env(CORNER) SIGNOFF_ROLE $role] {
  set ::$name $value
  set ::env($name) $value
}
source $::env(SDC)
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation

set used [split [string trim [read [open $::env(USED)]]] \n]
set out [open $::env(OUT) w]
puts $out "mode $::env(MODE), corner $::env(CORNER): worst path through each wired spare, slack in ps"
puts $out [format "%-28s %10s %10s  %s" spare setup_ps hold_ps "worst setup endpoint"]
set missing 0
foreach name $used {
  set inst [get_cells $name]
  set pins [get_pins -of_objects $inst -filter "direction == output"]
  set row {}
  set endpoint -
  foreach kind {max min} {
    set paths [find_timing_paths -through $pins -path_delay $kind -group_path_count 1]
    if {[llength $paths] == 0} {
      lappend row -
      continue
    }
    set path [lindex $paths 0]
    lappend row [format %.1f [expr {[$path slack] * 1e12}]]
    if {$kind eq "max"} { set endpoint [get_full_name [$path pin]] }
  }
  if {$row eq {- -}} {
    # A tie cell drives a constant, which the timer does not time
    if {![string match *tie* $name]} { incr missing }
  }
  puts $out [format "%-28s %10s %10s  %s" $name {*}$row $endpoint]
}
close $out
if {$missing} {
  puts "eco paths: $missing wired spares with no timed path"
  exit 1
}
puts "eco paths: $::env(OUT)"
