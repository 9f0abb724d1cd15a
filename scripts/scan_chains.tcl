# ============================================================================
# scan_chains.tcl
# Scan chain lengths and inversions traced in a netlist
# ============================================================================

set design     $::env(DESIGN)
set level      [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : $design}]
set platform   $::env(PLATFORM_DIR)
set sram_macro [expr {[info exists ::env(SRAM_MACRO)] ? $::env(SRAM_MACRO) : "fakeram_256x64"}]
set is_top     [expr {$design eq "sigtuna_tdr"}]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
if {$is_top} {
  read_lef $platform/lef/$sram_macro.lef
  read_lef $::env(LANE_LEF)
}
read_verilog $::env(NETLIST)
link_design $design

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Partition chains
# ----------------------------------------------------------------------------

# At the top each partition's chain counts as the partition's own trace gave
# it: length and inversion from its scan_in pin to its scan_out pin.
set lane_chains {}
if {$is_top} {
  set table [open $::env(LANE_CHAINS)]
  while {[gets $table line] >= 0} {
    if {[regexp {^chain (\d+) length (\d+) inverted ([01])$} $line -> chain length inverted]} {
      dict set lane_chains $chain [list $length $inverted]
    } elseif {[string trim $line] ne ""} {
      error "scan chains: unread line in $::env(LANE_CHAINS): $line"
    }
  }
  close $table
  if {[dict size $lane_chains] != 2} {
    error "scan chains: $::env(LANE_CHAINS) holds [dict size $lane_chains] chains, not 2"
  }
}

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

# The next chain element behind a net, through buffers and inverters: a scan
# flop's SI, a partition's scan_in or a scan_out port. Functional loads of
# the same nets are passed over.
proc next_stops {net inverted depth} {
  set stops {}
  if {$depth > 16} {
    return $stops
  }
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
      lappend stops [list port $chain $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend stops [list flop $inst $inverted]
    } elseif {$master eq "tdr_lane" && [regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
      lappend stops [list lane [list $inst $chain] $inverted]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set flip [regexp {INV} $master]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend stops {*}[next_stops [$out getNet] [expr {$inverted ^ $flip}] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $stops
}

set chains [expr {$is_top ? 10 : 2}]
set in_chains 0
set report {}
foreach chain [lsort -integer [lmap bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set chain
}]] {
  set net      [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length   0
  set flops    0
  set inverted 0
  while 1 {
    if {$net eq "NULL"} {
      error "scan chains: chain $chain is open after $length elements"
    }
    set stops [next_stops $net $inverted 0]
    if {[llength $stops] != 1} {
      error "scan chains: chain $chain has [llength $stops] next elements at net [$net getName] after $length: $stops"
    }
    lassign [lindex $stops 0] kind object inverted
    if {$kind eq "port"} {
      if {$object != $chain} {
        error "scan chains: chain $chain ends at scan_out\[$object\]"
      }
      break
    }
    if {$kind eq "flop"} {
      incr length
      incr flops
      set inverted [expr {!$inverted}]
      set net [[$object findITerm QN] getNet]
    } else {
      lassign $object inst inner
      if {![dict exists $lane_chains $inner]} {
        error "scan chains: [$inst getName] has no chain $inner"
      }
      lassign [dict get $lane_chains $inner] inner_length inner_inverted
      incr length $inner_length
      set inverted [expr {$inverted ^ $inner_inverted}]
      set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
    }
  }
  if {$length == 0} {
    error "scan chains: chain $chain holds no flop"
  }
  incr in_chains $flops
  lappend report "chain $chain length $length inverted $inverted"
}

if {[llength $report] != $chains} {
  error "scan chains: $level has [llength $report] scan inputs, not $chains"
}

# ----------------------------------------------------------------------------
# Flops outside the chains
# ----------------------------------------------------------------------------

# Only the reset synchronizers, whose flops have an asynchronous reset, may
# stay out of the chains.
set scan_flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master] && ![string match DFFASRHQN* $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
if {$scan_flops != $in_chains} {
  error "scan chains: [expr {$scan_flops - $in_chains}] of $scan_flops scan flops are in no chain"
}
if {[llength $plain]} {
  error "scan chains: [llength $plain] flops are not scan flops: [lrange $plain 0 9]"
}

# ----------------------------------------------------------------------------
# Table and simulator arguments
# ----------------------------------------------------------------------------

set table [open $::env(OUT) w]
set arguments [open $::env(OUT_ARGS) w]
foreach line $report {
  puts $line
  puts $table $line
  regexp {^chain (\d+) length (\d+) inverted ([01])$} $line -> chain length inverted
  puts $arguments "+length$chain=$length +inverted$chain=$inverted"
}
close $table
close $arguments
puts "scan chains: $level from $::env(NETLIST), $in_chains scan flops in [llength $report] chains"
