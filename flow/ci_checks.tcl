# ============================================================================
# ci_checks.tcl
# Constraint, macro and supply checks of a placed level
# ============================================================================

set findings {}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------

# Each object query of the SDC is watched while it is read; an empty answer
# without -quiet is a finding.
foreach command {get_ports get_pins get_cells get_nets get_clocks all_registers} {
  rename $command ::ci_$command
  proc $command {args} [string map [list @CMD@ $command] {
    set result [::ci_@CMD@ {*}$args]
    if {[llength $result] == 0 && "-quiet" ni $args} {
      lappend ::findings "constraint matches nothing: @CMD@ $args"
    }
    return $result
  }]
}

source $::env(FLOW_DIR)/setup.tcl

foreach command {get_ports get_pins get_cells get_nets get_clocks all_registers} {
  rename $command {}
  rename ::ci_$command $command
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks > reports/ci_setup_check.rpt
set text [read [set channel [open reports/ci_setup_check.rpt]]]
close $channel
foreach line [split $text "\n"] {
  if {[string trim $line] ne ""} {
    lappend findings "check_setup: [string trim $line]"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend findings "macro not fixed: [$inst getName]"
  }
  lassign [$inst getOrigin] x y
  set grid [$tech getManufacturingGrid]
  if {$x % $grid || $y % $grid} {
    lappend findings "macro off the manufacturing grid: [$inst getName]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend findings "macro outside the die: [$inst getName]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend findings "macros overlap: [$inst getName] [$other getName]"
    }
  }
  lappend macros $inst
}


# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend findings "supply pin unconnected: [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
# Cells are not on their rows before legalization, so the grid alone is
# traced here; the pins are checked above.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend findings "check_power_grid $net: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set out [open reports/ci_checks.rpt w]
foreach finding $findings {
  puts $out $finding
}
close $out

if {[llength $findings]} {
  puts "ci checks: [llength $findings] findings, see reports/ci_checks.rpt"
  foreach finding [lrange $findings 0 19] {
    puts "  $finding"
  }
  exit 1
}
puts "ci checks: clean"
