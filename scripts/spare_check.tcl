# ============================================================================
# spare_check.tcl
# Spare cells by clock domain and kind on a layout
# ============================================================================

set design $::env(DESIGN)
set level  $::env(LEVEL)
set in_db  $::env(IN_DB)
set is_top [expr {$design eq "sigtuna_tdr"}]

if {![file exists $in_db]} {
  error "spare check: no database: $in_db"
}
if {[file extension $in_db] eq ".def"} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach lef [split [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}]] {
    if {$lef ne ""} {
      read_lef $lef
    }
  }
  read_def $in_db
} else {
  read_db $in_db
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Expected spares
# ----------------------------------------------------------------------------

# Kinds of a cluster, with cell and count
set kind_list {
  dff   SDFHx1_ASAP7_75t_L  4
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2  NOR2x1_ASAP7_75t_L  2
  inv   INVx2_ASAP7_75t_L   2
  buf   BUFx4_ASAP7_75t_L   2
  ao22  AO22x1_ASAP7_75t_L  2
  oa21  OA21x2_ASAP7_75t_L  1
  xor2  XOR2x1_ASAP7_75t_L  1
  tielo TIELOx1_ASAP7_75t_L 1
  tiehi TIEHIx1_ASAP7_75t_L 1
}
set cluster_kinds {}
foreach {kind cell count} $kind_list {
  dict set cluster_kinds $kind [list $cell $count]
}

# Clusters of each domain of this level, from the table
set expected {}
set table [open $::env(CLUSTERS)]
foreach line [split [read $table] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line table_level clock clusters
  if {$table_level eq $level} {
    dict set expected $clock $clusters
  }
}
close $table
if {![dict size $expected]} {
  error "spare check: no clusters listed for $level"
}

# Scan chain of each domain
set chains [expr {$is_top ? {core_clk 0 ring_clk 1} : {core_clk 0 rx_clk 1}}]

# Spares that a metal change has taken into use: they keep their cell,
# place, clock and chain, but their other pins may be connected
set used {}
if {[info exists ::env(USED)] && $::env(USED) ne ""} {
  set file [open $::env(USED)]
  foreach name [split [read $file] "\n"] {
    set name [string trim $name]
    if {$name ne "" && ![string match #* $name]} {
      dict set used $name 1
    }
  }
  close $file
}

# ----------------------------------------------------------------------------
# Netlist walks
# ----------------------------------------------------------------------------

set faults {}
proc fault {text} {
  lappend ::faults $text
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![$iterm isSpecial]} {
      return $iterm
    }
  }
  return ""
}

# Source of a net through buffers and inverters: a port name, a gate's
# iterm, or "open"
proc source_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list open ""]
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return [list cell $driver]
    }
    set input [input_of $inst]
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return [list open ""]
    }
    set net [$input getNet]
  }
  return [list open ""]
}

proc tied_low {net} {
  if {$net eq "NULL"} {
    return 0
  }
  lassign [source_of $net] source object
  expr {$source eq "cell" && [string match TIELO* [[[$object getInst] getMaster] getName]]}
}

# Scan inputs that a net reaches through buffers and inverters, and the
# scan output ports
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

# Flops of a chain, walked from its scan input port to its scan output port
proc chain_flops {chain} {
  set flops {}
  set bterm [$::block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fault "chain $chain: no scan input"
    return $flops
  }
  set net [$bterm getNet]
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fault "chain $chain: [llength $loads] scan loads after [llength $flops] flops"
      return $flops
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        fault "chain $chain: ends on $object"
      }
      return $flops
    }
    if {[dict exists $flops [$object getName]]} {
      fault "chain $chain: loops at [$object getName]"
      return $flops
    }
    dict set flops [$object getName] 1
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      fault "chain $chain: [$object getName] drives nothing"
      return $flops
    }
  }
}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(.+)_(\d\d)_([a-z0-9]+?)(_\d+)?$} [$inst getName] -> clock cluster kind]} {
    dict lappend spares $clock [list $cluster $kind $inst]
  }
}

set report [open $::env(OUT) w]
puts $report [format "%-18s %-9s %8s %8s %6s %6s %6s %6s %8s" level domain clusters expected flops gates ties fixed "on chain"]

dict for {clock chain} $chains {
  set clusters [expr {[dict exists $expected $clock] ? [dict get $expected $clock] : 0}]
  set found    [expr {[dict exists $spares $clock] ? [dict get $spares $clock] : {}}]
  set on_chain [chain_flops $chain]

  set counts {}
  set fixed 0
  set flops 0
  set gates 0
  set ties 0
  set chained 0
  foreach entry $found {
    lassign $entry cluster kind inst
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    dict incr counts "$cluster $kind"

    if {![dict exists $cluster_kinds $kind]} {
      fault "$name: unknown kind $kind"
      continue
    }
    if {$master ne [lindex [dict get $cluster_kinds $kind] 0]} {
      fault "$name: cell $master, not [lindex [dict get $cluster_kinds $kind] 0]"
    }
    if {[$inst getPlacementStatus] in {FIRM LOCKED}} {
      incr fixed
    } else {
      fault "$name: not fixed ([$inst getPlacementStatus])"
    }
    set in_use [dict exists $used $name]

    switch $kind {
      dff {
        incr flops
        set clock_net [[$inst findITerm CLK] getNet]
        if {$clock_net eq "NULL"} {
          fault "$name: unclocked"
        } else {
          lassign [source_of $clock_net] source object
          if {$source eq "cell"} {
            fault "$name: clock behind [[$object getInst] getName] ([[[$object getInst] getMaster] getName]), not on an ungated branch"
          } elseif {$source ne "port" || $object ne $clock} {
            fault "$name: unclocked (clock source $source $object)"
          }
        }
        set enable [[$inst findITerm SE] getNet]
        if {$enable eq "NULL" || [source_of $enable] ne [list port scan_en]} {
          fault "$name: scan enable not from scan_en"
        }
        if {[dict exists $on_chain $name]} {
          incr chained
        } else {
          fault "$name: off its chain $chain"
        }
        if {!$in_use} {
          if {![tied_low [[$inst findITerm D] getNet]]} {
            fault "$name: data input not tied low"
          }
        }
      }
      tielo - tiehi {
        incr ties
        if {!$in_use} {
          foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
              continue
            }
            foreach load [[$iterm getNet] getITerms] {
              if {![$load isInputSignal]} {
                continue
              }
              if {$kind eq "tiehi"} {
                fault "$name: output connected"
              } elseif {![string match spare_${clock}_${cluster}_* [[$load getInst] getName]]} {
                fault "$name: drives [[$load getInst] getName], outside its cluster"
              }
            }
          }
        }
      }
      default {
        incr gates
        if {!$in_use} {
          foreach iterm [$inst getITerms] {
            if {[$iterm isSpecial]} {
              continue
            }
            set net [$iterm getNet]
            if {[$iterm isInputSignal]} {
              if {![tied_low $net]} {
                fault "$name: input [[$iterm getMTerm] getName] not tied low"
              }
            } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
              fault "$name: output connected"
            }
          }
        }
      }
    }
  }

  # Whole clusters: every kind in its count
  for {set index 0} {$index < $clusters} {incr index} {
    set cluster [format %02d $index]
    dict for {kind spec} $cluster_kinds {
      set have [expr {[dict exists $counts "$cluster $kind"] ? [dict get $counts "$cluster $kind"] : 0}]
      if {$have != [lindex $spec 1]} {
        fault "spare_${clock}_$cluster: $have $kind, not [lindex $spec 1]"
      }
    }
  }
  set found_clusters [llength [lsort -unique [lmap entry $found {lindex $entry 0}]]]
  if {$found_clusters != $clusters} {
    fault "$clock: $found_clusters clusters, not $clusters"
  }

  puts $report [format "%-18s %-9s %8d %8d %6d %6d %6d %6d %8d" $level $clock $found_clusters $clusters \
    $flops $gates $ties $fixed $chained]
}

if {[llength $faults]} {
  foreach text $faults {
    puts $report "fault: $text"
  }
  puts $report "spare check failed: [llength $faults] faults"
} else {
  puts $report "spare check passed"
}
close $report

if {[llength $faults]} {
  error "spare check failed: [llength $faults] faults"
}
