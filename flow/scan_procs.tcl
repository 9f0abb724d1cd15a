# ============================================================================
# scan_procs.tcl
# Scan chain procedures of the stitch and of the stitch by clock leaf
# ============================================================================
#
# Sourced by flow/scan_stitch.tcl, which stitches the chains by location
# after the first global placement, and by flow/scan_leaves.tcl, which
# stitches them again by clock leaf once the clock trees stand.

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Chain number of each clock port; the numbers are the scan_in and scan_out
# bits of the level.
if {$is_top} {
  set chains {core_clk 0 ring_clk 1}
} else {
  set chains {core_clk 0 rx_clk 1}
}

# Bands of this height are walked alternately east and west
set band_height 1.08

# ----------------------------------------------------------------------------
# Clock domain of every scan flop
# ----------------------------------------------------------------------------

# From each clock port through buffers, inverters and clock gates to the
# clock pins of the flops.
proc trace_domain {clock} {
  set found {}
  set nets [list [[$::block findBTerm $clock] getNet]]
  set seen {}
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "CLK"} {
        lappend found $inst
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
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

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

proc order_by_location {insts band_height} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int([um $y] / $band_height)}]
    set x_key [expr {($band % 2) ? -$x : $x}]
    lappend keyed [list $band $x_key $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed { lindex $entry 2 }]
}

# The first stage of a synchronizer samples an asynchronous signal, so a chain
# never ends there: the crossing check would see a path into it from the port.
proc is_first_sync_stage {inst} {
  regexp {(^|\.)meta(\$|$)} [$inst getName]
}

# ----------------------------------------------------------------------------
# Port procedures
# ----------------------------------------------------------------------------

# New nets and cells named after a bus port lose its brackets. Unescaped, a
# name like port_net_scan_in[0] reads as a bit of a bus that does not exist,
# and its parasitics were not annotated at sign-off.
proc plain_name {name} {
  string map {[ _ ] {}} $name
}

# Ports keep the buffers that placement gave them. A scan input is read
# behind its buffer, and a scan output is driven through its buffer, whose
# input leaves the tie cell of the RTL; the tie cell goes with its net.
proc port_buffer {net direction} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      continue
    }
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc buffer_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      return $iterm
    }
  }
}

proc net_of_port {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  set buffer [port_buffer $net in]
  if {$buffer ne "" && [llength [$net getITerms]] == 1} {
    set out [buffer_pin $buffer out]
    if {[$out getNet] eq "NULL"} {
      $out connect [odb::dbNet_create $::block "[plain_name $name]_scan"]
    }
    return [$out getNet]
  }
  return $net
}

proc drive_port {name net} {
  set bterm [$::block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    set buffer [port_buffer $old out]
    if {$buffer ne "" && [llength [$old getITerms]] == 1} {
      set input [buffer_pin $buffer in]
      set tied [$input getNet]
      $input disconnect
      $input connect $net
      if {$tied ne "NULL"} {
        remove_dead_driver $tied
      }
      return
    }
    $bterm disconnect
    remove_dead_driver $old
  }
  $bterm connect $net
}

proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set inputs {}
  if {$driver ne "" && [regexp {^(TIE|BUF|HB)} [[$driver getMaster] getName]]} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_driver $input
  }
}

proc net_of_output {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName].scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# Connects the flops of one chain in the given order, from its scan_in port
# to its scan_out port, and returns the SI nets that the flops left. A chain
# never ends on the first stage of a synchronizer.
proc stitch_chain {clock chain flops} {
  if {[llength $flops] == 0} {
    error "scan: no flops on $clock"
  }
  if {[is_first_sync_stage [lindex $flops end]]} {
    for {set i [expr {[llength $flops] - 2}]} {$i >= 0} {incr i -1} {
      if {![is_first_sync_stage [lindex $flops $i]]} {
        set last  [lindex $flops $i]
        set flops [concat [lreplace $flops $i $i] [list $last]]
        break
      }
    }
  }

  set left {}
  set previous [net_of_port "scan_in\[$chain\]"]
  foreach inst $flops {
    set si [$inst findITerm SI]
    set old [$si getNet]
    if {$old ne "NULL" && $old ne $previous} {
      lappend left [$old getName]
    }
    $si disconnect
    $si connect $previous
    set previous [net_of_output $inst QN]
    dict set ::assigned [$inst getName] $chain
  }
  drive_port "scan_out\[$chain\]" $previous

  puts "scan: chain $chain on $clock, [llength $flops] flops, last [[lindex $flops end] getName]"
  return $left
}

# Every scan flop must sit in a chain
proc check_assigned {} {
  foreach inst [$::block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $::assigned [$inst getName]]} {
      error "scan: [$inst getName] has no chain"
    }
  }
}

set assigned {}
