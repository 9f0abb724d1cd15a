# ============================================================================
# scan_leaves.tcl
# Scan chains stitched again by clock leaf, once the clock trees stand
# ============================================================================
#
# Sourced by the clock tree stages after the trees are built and before the
# repair behind them. A shift path between flops of one clock leaf sees
# almost no skew, while one between two leaves sees theirs, which hold repair
# must then pad: in release 1.0, 3,441 of the partition's 6,719 shift paths
# crossed leaves and took 1,757 hold buffers, against 13 on the 3,224 within
# a leaf. Each chain therefore walks its flops leaf by leaf: the leaves in
# bands alternately east and west by their centres, and the flops of a leaf
# each to the nearest one left, from where the last leaf ended.

source $::env(FLOW_DIR)/scan_procs.tcl

proc leaf_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan: [$inst getName] has no clock"
  }
  return [$net getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc order_by_leaf {insts} {
  # Flops of each leaf, and the leaf's centre
  set leaves {}
  foreach inst $insts {
    dict lappend leaves [leaf_net $inst] $inst
  }
  set keyed {}
  set core [$::block getCoreArea]
  set area [expr {[um [$core dx]] * [um [$core dy]]}]
  set band [expr {sqrt($area / [dict size $leaves])}]
  dict for {leaf flops} $leaves {
    set sx 0.0
    set sy 0.0
    foreach inst $flops {
      lassign [centre $inst] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set x [expr {$sx / [llength $flops]}]
    set y [expr {$sy / [llength $flops]}]
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {($row % 2) ? -$x : $x}] $leaf]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]

  # Nearest flop next within each leaf
  set order {}
  set at ""
  foreach entry $keyed {
    set left [dict get $leaves [lindex $entry 2]]
    if {$at eq ""} {
      set at [centre [lindex [order_by_location $left $::band_height] 0]]
    }
    while {[llength $left]} {
      set best 0
      set best_d Inf
      for {set i 0} {$i < [llength $left]} {incr i} {
        lassign [centre [lindex $left $i]] x y
        set d [expr {abs($x - [lindex $at 0]) + abs($y - [lindex $at 1])}]
        if {$d < $best_d} {
          set best_d $d
          set best $i
        }
      }
      set inst [lindex $left $best]
      lappend order $inst
      set at [centre $inst]
      set left [lreplace $left $best $best]
    }
  }
  return $order
}

# Shift paths of a chain order between two clock leaves
proc leaf_crossings {flops} {
  set count 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    if {[leaf_net [lindex $flops $i]] ne [leaf_net [lindex $flops [expr {$i - 1}]]]} {
      incr count
    }
  }
  return $count
}

set left_nets {}
foreach {clock chain} $chains {
  set found [trace_domain $clock]
  set before [leaf_crossings [order_by_location $found $band_height]]
  set flops [order_by_leaf $found]
  lappend left_nets {*}[stitch_chain $clock $chain $flops]
  puts "scan: chain $chain by leaf, [leaf_crossings $flops] leaf crossings (by location: $before)"
}
check_assigned

# Buffers that drove only a scan input before go with their nets
foreach name [lsort -unique $left_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_dead_driver $net
  }
}
