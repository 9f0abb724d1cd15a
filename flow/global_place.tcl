# ============================================================================
# global_place.tcl
# Timing-driven global placement
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every switching port gets a buffer of its own, which repairs keep, so that a
# partition's pins have a known drive and load at the top.
set_opt_config -keep_port_buffers 1
buffer_ports

# A top port that only feeds a partition pin is buffered inside the partition
# already. A second buffer there would pull the straight wire from the pin
# into the channels.
if {$is_top} {
  set feedthrough {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set ends  {}
    set ports 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {$load ne $iterm} {
            lappend ends [[[$load getInst] getMaster] getName]
          }
        }
      }
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set ports [llength [[$iterm getNet] getBTerms]]
      }
    }
    if {$ports == 1 && [llength $ends] && [lsort -unique $ends] eq "tdr_lane"} {
      lappend feedthrough [$inst getName]
    }
  }
  # An empty list would strip every buffer of the design
  if {[llength $feedthrough]} {
    remove_buffers {*}[get_cells $feedthrough]
  }
  puts "port buffers taken off feedthroughs: [llength $feedthrough]"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set density [expr {$is_top ? 0.62 : 0.68}]

global_placement -timing_driven -density $density

# Buffers from the placer's repairs join the supplies
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage global_place 1
