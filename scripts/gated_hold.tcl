# ============================================================================
# gated_hold.tcl
# Scan-input hold of the registers behind clock gates
# ============================================================================

set design $::env(DESIGN)

source [file join [file dirname [info script]] corner_libraries.tcl]
if {$design eq "sigtuna_tdr"} {
  read_liberty $::env(LANE_LIB)
}
read_db $::env(IN_DB)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Registers behind the gates
# ----------------------------------------------------------------------------

# Each gate's output is followed through the buffers and inverters of its
# tree to the clock pins that it reaches. From release 1.5 the memory clock
# gates reach SRAM clock pins (specification, section 7.1): a macro has no
# scan input, so its pins are counted apart, and the hold of its data pins
# is sign-off's, as for any macro.
set block     [ord::get_db_block]
set registers {}
set macros    {}
set gates     0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load   [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers [$load getName]
      } elseif {[[$load getMaster] isBlock] && [[$iterm getMTerm] getName] eq "clk"} {
        lappend macros [$load getName]
      } else {
        error "gate [$inst getName] reaches [$load getName]/[[$iterm getMTerm] getName] ($master)"
      }
    }
  }
}

set scan_inputs {}
set unscanned   {}
foreach register $registers {
  set pin [get_pins -quiet $register/SI]
  if {$pin eq ""} {
    lappend unscanned $register
  } else {
    lappend scan_inputs $pin
  }
}

# ----------------------------------------------------------------------------
# Hold slack
# ----------------------------------------------------------------------------

# A scan input without a rising clock at its register has no hold slack and
# counts as untimed
set worst      {}
set violations 0
set untimed    0
foreach pin $scan_inputs {
  set slack [get_property $pin slack_min]
  if {$slack eq "INF" || $slack > 1e29} {
    incr untimed
    continue
  }
  if {$slack < 0} {
    incr violations
  }
  if {$worst eq "" || $slack < $worst} {
    set worst     $slack
    set worst_pin $pin
  }
}

set report [open $::env(REPORT) w]
puts $report "$design, [file tail $::env(SDC)], corner $corner_tag, parasitics [file tail $::env(SPEF)]"
puts $report "[llength $registers] registers and [llength $macros] SRAM clock pins behind $gates clock gates,\
  [llength $unscanned] registers without a scan input"
puts $report "[llength $scan_inputs] scan inputs: $untimed untimed, $violations with negative hold slack,\
  worst [expr {$worst eq "" ? "none" : [format "%.2f ps" $worst]}]"
close $report

if {$worst ne ""} {
  sta::redirect_file_append_begin $::env(REPORT)
  report_checks -path_delay min -to $worst_pin -format full_clock_expanded -fields {slew cap} -digits 2
  sta::redirect_file_end
}
puts [exec cat $::env(REPORT)]

if {$untimed || $violations || $worst eq ""} {
  puts "gated hold: $design misses ($untimed untimed, $violations violations)"
  exit 1
}
