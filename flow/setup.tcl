# ============================================================================
# setup.tcl
# Libraries, design, constraints and wire values of a stage
# ============================================================================

set design       $::env(DESIGN)
set platform     $::env(PLATFORM_DIR)
set is_top       [expr {$design eq "sigtuna_tdr"}]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# A stage may name its corners before it sources this file. The first one is
# the slow corner, which placement repairs; clock tree and routing stages add
# the fast one for hold. The SRAM has a typical view only.
if {![info exists timing_corners]} {
  set timing_corners slow
}
set corner_tags {slow SS typical TT fast FF}
set corner_views {slow ss typical tt fast ff}
if {[llength $timing_corners] > 1} {
  define_corners {*}$timing_corners
}
foreach corner $timing_corners {
  set tag [dict get $corner_tags $corner]
  set corner_option [expr {[llength $timing_corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt $::env(VTS) {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      # The fast corner has two files of one group; the first is the one that
      # the stock flow reads.
      set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]]
      read_liberty {*}$corner_option [lindex $files 0]
    }
  }
  if {$is_top} {
    read_liberty {*}$corner_option $::env(SRAM_LIB)
    read_liberty {*}$corner_option $::env(LANE_VIEWS)/tdr_lane_[dict get $corner_views $corner].lib
  }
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

# Stages behind the tree set ::clock_tree_built first, so that the port
# budgets count from the mean arrival at the port registers.
read_sdc $::env(SDC)
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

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

# Cells that synthesis does not use either. The delay cells stay out of the
# repairs, which also size port buffers to them, and a delay cell at a port
# is no buffer to sign-off; the partition places its own.
set_dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7*}

# Clock gates keep to ICGx1 to ICGx5 in LVT: the DC gates ask 74 ps or more
# of setup at the enable at SS and the RVT gates about 60, against 40 to 46.
# The partition's read gate, whose enable is the deskew loop's late pop,
# missed by 2.6 ps once the tree step sized it to ICGx8DC.
set_dont_use {ICG*DC_ASAP7* ICG*_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Procedures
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

# Spare cells by kind (dff, nand2, tielo and so on)
proc spare_cells {{kind *}} {
  lmap inst [$::block getInsts] {
    if {![string match "spare_*_${kind}*" [$inst getName]]} {
      continue
    }
    set inst
  }
}

# Spare flops are let go while chains are stitched, clock trees built and
# design rules repaired, because the router refuses to reconnect a kept cell,
# and kept again after. Setup repair swaps every free spare flop to RVT.
proc keep_spare_flops {{keep 1}} {
  foreach inst [spare_cells dff] {
    $inst setDoNotTouch $keep
  }
}

# Insertion delay and skew of a clock at its register clock pins, at each
# corner, as the constraints measure the mean arrival. SRAM clock pins are
# listed apart.
proc report_clock_arrivals {clock} {
  set lines {}
  set found [::clock_arrival::sinks $clock]
  if {![dict size $found]} {
    return [format "clock %-9s no registers at this level" $clock]
  }
  dict for {corner pins} $found {
    set registers {}
    set macros {}
    dict for {pin time} $pins {
      set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        lappend macros $time
      } else {
        lappend registers $time
      }
    }
    lappend lines [format "clock %-9s %-5s registers %5d  insertion %6.1f to %6.1f ps  mean %6.1f ps  skew %5.1f ps" \
      $clock $corner [llength $registers] [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] \
      [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] \
      [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]]
    if {[llength $macros]} {
      lappend lines [format "clock %-9s %-5s macros    %5d  insertion %6.1f to %6.1f ps" \
        $clock $corner [llength $macros] [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
    }
  }
  return [join $lines "\n"]
}

# ----------------------------------------------------------------------------
# Stage hooks
# ----------------------------------------------------------------------------

# The router in use may add steps of its own at named points of a stage,
# from the folder that STAGE_HOOKS names, and options of its own to commands
# that the stages call. A point without a hook does nothing, and a command
# without options runs as written.
proc stage_hook {name} {
  if {![info exists ::env(STAGE_HOOKS)]} {
    return
  }
  set file [file join $::env(STAGE_HOOKS) $name.tcl]
  if {[file exists $file]} {
    uplevel #0 [list source $file]
  }
}

proc hook_options {command} {
  if {![info exists ::hook_options($command)]} {
    return {}
  }
  uplevel #0 [list subst $::hook_options($command)]
}

stage_hook setup
