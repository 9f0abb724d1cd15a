# ============================================================================
# spares.tcl
# Spare cell clusters in every clock domain
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan_procs.tcl

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------

# Kind, cell and count. The kit has no two-input multiplexer, so the AO22
# cells with an inverter serve as one.
set spare_vt     L
set spare_flops  {dff SDFHx1 4}
set spare_gates  {
  nand2 NAND2x1 2
  nor2  NOR2x1  2
  inv   INVx2   2
  buf   BUFx4   2
  ao22  AO22x1  2
  oa21  OA21x2  1
  xor2  XOR2x1  1
}
set spare_ties   {tielo TIELOx1 1 tiehi TIEHIx1 1}

proc spare_master {cell} {
  set master [$::db findMaster ${cell}_ASAP7_75t_$::spare_vt]
  if {$master eq "NULL"} {
    error "spares: no cell $cell"
  }
  return $master
}

proc area_of {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

set cluster_area 0.0
set cluster_cells 0
foreach {kind cell count} [concat $spare_flops $spare_gates $spare_ties] {
  set cluster_area [expr {$cluster_area + $count * [area_of [spare_master $cell]]}]
  incr cluster_cells $count
}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

# One percent of the placed cell area, shared among the domains by their
# flops, with two clusters at least in each domain
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [area_of $master]}]
  }
}
set clusters_total [expr {max(4, round(0.01 * $cell_area / $cluster_area))}]

set domain_flops {}
set flop_count 0
foreach {clock chain} $chains {
  set flops [trace_domain $clock]
  dict set domain_flops $clock $flops
  incr flop_count [llength $flops]
}

# ----------------------------------------------------------------------------
# Cluster places
# ----------------------------------------------------------------------------

proc flop_centre {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc nearest {point centres} {
  set best 0
  set best_d Inf
  for {set i 0} {$i < [llength $centres]} {incr i} {
    set d [distance $point [lindex $centres $i]]
    if {$d < $best_d} {
      set best $i
      set best_d $d
    }
  }
  list $best $best_d
}

# Farthest-point seeds, from the flop nearest the domain's centroid, then
# Lloyd steps. Each centre finally moves onto its nearest flop, so that a
# cluster stands among the logic and never on a macro between two groups.
proc cluster_centres {points count} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  set centroid [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
  set centres [list [lindex $points [lindex [nearest $centroid $points] 0]]]
  while {[llength $centres] < $count} {
    set far ""
    set far_d -1
    foreach point $points {
      set d [lindex [nearest $point $centres] 1]
      if {$d > $far_d} {
        set far $point
        set far_d $d
      }
    }
    lappend centres $far
  }

  for {set step 0} {$step < 12} {incr step} {
    set sums [lrepeat $count {0.0 0.0 0}]
    foreach point $points {
      set i [lindex [nearest $point $centres] 0]
      lassign [lindex $sums $i] x y n
      lset sums $i [list [expr {$x + [lindex $point 0]}] [expr {$y + [lindex $point 1]}] [incr n]]
    }
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $sums $i] x y n
      if {$n} {
        lset centres $i [list [expr {$x / $n}] [expr {$y / $n}]]
      }
    }
  }

  lmap centre $centres {
    lindex $points [lindex [nearest $centre $points] 0]
  }
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set rows [$block getRows]

proc row_at {y} {
  set best ""
  set best_d Inf
  foreach row $::rows {
    set box [$row getBBox]
    set d [expr {abs([$box yMin] - $y)}]
    if {$d < $best_d} {
      set best $row
      set best_d $d
    }
  }
  return $best
}

# Cells of a cluster are laid side by side in two rows about its centre;
# legalization then makes room among the logic.
proc place_cluster {insts centre} {
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  set row_width [expr {$width / 2}]
  set x0 [expr {round([lindex $centre 0] * $::dbu) - $row_width / 2}]
  set y  [expr {round([lindex $centre 1] * $::dbu)}]
  set row [row_at $y]
  set x $x0
  foreach inst $insts {
    if {$x - $x0 > $row_width} {
      set row [row_at [expr {[[$row getBBox] yMax] + 1}]]
      set x $x0
    }
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set x_snap [expr {[$box xMin] + $site_width * round(double($x - [$box xMin]) / $site_width)}]
    $inst setLocation $x_snap [$box yMin]
    $inst setOrient [$row getOrient]
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
  }
}

set scan_en_net ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set scan_en_net [[$inst findITerm SE] getNet]
    break
  }
}

set report [open reports/spares.rpt w]
puts $report [format "cell area at global placement %.1f um2, cluster %.2f um2 of %d cells" \
  $cell_area $cluster_area $cluster_cells]

set spare_total 0
set spare_area 0.0
foreach {clock chain} $chains {
  set flops  [dict get $domain_flops $clock]
  set clusters [expr {max(2, round($clusters_total * double([llength $flops]) / $flop_count))}]
  set points [lmap inst $flops {flop_centre $inst}]
  set centres [cluster_centres $points $clusters]
  set clock_net [[$block findBTerm $clock] getNet]

  set index 0
  foreach centre $centres {
    set prefix [format "spare_%s_%02d" $clock $index]
    set insts {}

    # The net must not share its driver's name, or the timer reads its
    # parasitics as partial
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    foreach {kind cell count} $spare_ties {
      set tie [odb::dbInst_create $block [spare_master $cell] ${prefix}_$kind]
      if {$kind eq "tielo"} {
        [$tie findITerm L] connect $tie_net
      }
      lappend insts $tie
    }

    foreach {kind cell count} [concat $spare_flops $spare_gates] {
      for {set i 0} {$i < $count} {incr i} {
        set inst [odb::dbInst_create $block [spare_master $cell] ${prefix}_${kind}_$i]
        foreach iterm [$inst getITerms] {
          if {[$iterm isSpecial] || ![$iterm isInputSignal]} {
            continue
          }
          switch [[$iterm getMTerm] getName] {
            CLK     { $iterm connect $clock_net }
            SE      { $iterm connect $scan_en_net }
            SI      { }
            default { $iterm connect $tie_net }
          }
        }
        lappend insts $inst
      }
    }

    $tie_net setDoNotTouch 1
    foreach inst $insts {
      $inst setDoNotTouch 1
      set spare_area [expr {$spare_area + [area_of [$inst getMaster]]}]
    }
    place_cluster $insts $centre
    incr spare_total [llength $insts]
    incr index
  }

  # Reach: distance from each flop of the domain to its nearest cluster
  set worst 0.0
  set sum 0.0
  foreach point $points {
    set d [lindex [nearest $point $centres] 1]
    set worst [expr {max($worst, $d)}]
    set sum [expr {$sum + $d}]
  }
  puts $report [format "%-9s flops %5d  clusters %2d  reach mean %5.1f um  worst %5.1f um" \
    $clock [llength $flops] $clusters [expr {$sum / [llength $points]}] $worst]
  foreach centre $centres {
    puts $report [format "  %-9s cluster at %7.2f %7.2f" $clock {*}$centre]
  }
}

puts $report [format "spares %d cells, %.1f um2, %.2f%% of the placed cell area" \
  $spare_total $spare_area [expr {100.0 * $spare_area / $cell_area}]]
close $report
puts "spares: $spare_total cells in [expr {$spare_total / $cluster_cells}] clusters"

global_connect
save_stage spares 1
