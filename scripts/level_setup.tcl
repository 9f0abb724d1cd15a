# ============================================================================
# level_setup.tcl
# One level at one corner, with its constraints and wires
# ============================================================================

set design  $::env(DESIGN)
set level   [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : $design}]
set is_top  [expr {$design eq "sigtuna_tdr"}]
set in_db   $::env(IN_DB)

source [file join [file dirname [info script]] corner_libraries.tcl]

# The top reads the partition's timing view of the same corner
if {$is_top} {
  if {![file exists $::env(LANE_LIB)]} {
    error "no partition timing view at $corner: $::env(LANE_LIB)"
  }
  read_liberty $::env(LANE_LIB)
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {![file exists $in_db]} {
  error "no database: $in_db"
}
if {[file extension $in_db] eq ".v"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  if {$is_top} {
    read_lef $platform/lef/$sram_macro.lef
    read_lef $::env(LANE_LEF)
  }
  read_verilog $in_db
  link_design $design
} else {
  read_db $in_db
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints and wires
# ----------------------------------------------------------------------------

# Read before any clock is propagated, so the port budgets keep no reference
# pin. The reports here do not time ports.
read_sdc $::env(SDC)

set placed 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set placed 1
    break
  }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {[file mtime $::env(SPEF)] < [file mtime $in_db]} {
    error "parasitics $::env(SPEF) are older than $in_db"
  }
  read_spef $::env(SPEF)
  set wires "extracted ($::env(SPEF))"
} elseif {$placed} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set wires "estimated from placement"
} else {
  set wires "none (netlist)"
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Buffers and the widest net of the network behind a clock port, through
# buffers, inverters and clock gates
proc clock_network {port} {
  set net [[$::block findBTerm $port] getNet]
  set nets [list $net]
  set seen {}
  set buffers 0
  set widest {"" 0}
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        incr buffers
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set out [$inst findITerm GCLK]
        if {[$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      } else {
        incr sinks
      }
    }
    if {$sinks > [lindex $widest 1]} {
      set widest [list [$net getName] $sinks]
    }
  }
  return [list $buffers {*}$widest]
}

# An unbuffered clock net feeds thousands of sinks. A net of the clock
# network with more than this many sinks is taken as having no tree below
# it. A clock that feeds only a partition pin needs no buffer at the top.
set widest_leaf 100

set clocks [lmap clock [all_clocks] {
  if {[$clock is_virtual]} continue
  get_name $clock
}]

set untreed {}
foreach clock $clocks {
  set port [get_name [lindex [get_property [get_clocks $clock] sources] 0]]
  lassign [clock_network $port] buffers net sinks
  if {$sinks > $widest_leaf} {
    lappend untreed "$clock (net $net feeds $sinks sinks, $buffers buffers in the network)"
  }
}
