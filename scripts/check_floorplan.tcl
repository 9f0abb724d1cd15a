# ============================================================================
# check_floorplan.tcl
# Placed level and flow settings against floorplan and scan targets
# ============================================================================

set design   $::env(DESIGN)
set level    [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : $design}]
set platform $::env(PLATFORM_DIR)
set is_top   [expr {$design eq "sigtuna_tdr"}]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Utilization in percent after routing and the band held around it. The
# partition is sized for 1.047 times its synthesized cells, the growth that
# routing brings (floorplan_tdr_lane.tcl), so on the placed partition the
# check expects the target less that growth; the targets report measures the
# routed partition against the target itself.
set target_utilization [dict create tdr_lane 58.0 sigtuna_tdr 52.0]
set routed_growth      [dict create tdr_lane 1.047 sigtuna_tdr 1.0]
set utilization_band   3.0

# Top outline about five times as wide as tall
set target_aspect 5.0
set aspect_band   0.5

# Highest signal layer of each level
set top_layer [dict create tdr_lane M6 sigtuna_tdr M7]

set sram_master  [expr {[info exists ::env(SRAM_MACRO)] ? $::env(SRAM_MACRO) : "fakeram_256x64"}]
set sram_count   [expr {[info exists ::env(SRAM_COUNT)] ? $::env(SRAM_COUNT) : 8}]
set lane_master  tdr_lane
set sram_keepout 2.0

# Turned SRAMs, or upright ones as the specification's fallback
set sram_orients {R90 R0 MY}

# Pin groups with their edge and layer
set partition_pins {
  {^(rx_clk|rx_rst_n|lane_)}                     south M5
  {^(core_|dsk_|ref_dec_|ctl_|win_|scan_)}       north M5
}
set top_pins {
  {^(core_clk|core_rst_n)$}                      south M5
  {^(rx_clk|rx_rst_n)\d$|^lane\d_}               south M5
  {^seed\d_}                                     south M5
  {^(ring_|scan_)}                               west  M4
}

# Partition clock pin and the deskew pins beside it, in um
set deskew_reach 5.0
set clock_centre 1.0

# Clock port of each chain
set partition_chains {0 core_clk 1 rx_clk}
set top_chains {0 core_clk 1 ring_clk}
foreach lane {0 1 2 3} {
  lappend top_chains [expr {2 + $lane}] core_clk [expr {6 + $lane}] rx_clk$lane
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VTS) {
  set tag [string map {VT {}} $vt]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
if {$is_top} {
  read_lef $::env(SRAM_LEF)
  read_lef $::env(LANE_LEF)
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
  expr {double($value) / $::dbu}
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# Check results
set results {}

proc check {name body} {
  set ::failures {}
  set ::summary  ""
  if {[catch {uplevel #0 $body} message]} {
    set ::failures [list "check could not run: $message"]
  }
  lappend ::results [list "$::level.$name" $::failures $::summary]
}

proc fail {text} {
  lappend ::failures $text
}

set blocks {}
set cells  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks $inst
  } else {
    lappend cells $inst
  }
}

proc instances_of {master} {
  lmap inst $::blocks {
    if {[[$inst getMaster] getName] ne $master} continue
    set inst
  }
}

# Lane number of a partition instance, from its name (u_lane2)
proc lane_of {inst} {
  if {![regexp {(\d+)$} [$inst getName] -> lane]} {
    error "no lane number in [$inst getName]"
  }
  return $lane
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Cells, taps and SRAMs over the die less the partitions, as the outline is
# derived
check utilization {
  set used 0.0
  set held 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  foreach inst $blocks {
    set box [$inst getBBox]
    set area [expr {[um [$box dx]] * [um [$box dy]]}]
    if {[[$inst getMaster] getName] eq $lane_master} {
      set held [expr {$held + $area}]
    } else {
      set used [expr {$used + $area}]
    }
  }
  set area [expr {[um [$die dx]] * [um [$die dy]] - $held}]
  set utilization [expr {100.0 * $used / $area}]
  set target [expr {[dict get $target_utilization $design] / [dict get $routed_growth $design]}]
  set summary [format "%.1f%% (target %.1f%% within %.0f points)" $utilization $target $utilization_band]
  if {abs($utilization - $target) > $utilization_band} {
    fail [format "utilization %.1f%% is outside %.1f to %.1f%%" $utilization \
      [expr {$target - $utilization_band}] [expr {$target + $utilization_band}]]
  }
}

# ----------------------------------------------------------------------------
# Aspect ratio
# ----------------------------------------------------------------------------

if {$is_top} {
  check aspect {
    set width  [um [$die dx]]
    set height [um [$die dy]]
    set aspect [expr {$width / $height}]
    set summary [format "die %.2f x %.2f um, %.2f:1 (target %.1f within %.1f)" \
      $width $height $aspect $target_aspect $aspect_band]
    if {abs($aspect - $target_aspect) > $aspect_band} {
      fail [format "aspect ratio %.2f is outside %.1f to %.1f" $aspect \
        [expr {$target_aspect - $aspect_band}] [expr {$target_aspect + $aspect_band}]]
    }
  }
}

# ----------------------------------------------------------------------------
# SRAM keep-outs and orientation
# ----------------------------------------------------------------------------

# A keep-out holds when no standard cell, tap included, lies within it. The
# part outside the core needs none.
proc keepout_gap {inst} {
  set box    [$inst getBBox]
  set margin [expr {round($::sram_keepout * $::dbu)}]
  set x0 [expr {max([$box xMin] - $margin, [$::core xMin])}]
  set y0 [expr {max([$box yMin] - $margin, [$::core yMin])}]
  set x1 [expr {min([$box xMax] + $margin, [$::core xMax])}]
  set y1 [expr {min([$box yMax] + $margin, [$::core yMax])}]
  set nearest ""
  foreach cell $::cells {
    set other [$cell getBBox]
    if {[$other xMax] <= $x0 || [$other xMin] >= $x1 || [$other yMax] <= $y0 || [$other yMin] >= $y1} {
      continue
    }
    set dx [expr {max([$box xMin] - [$other xMax], [$other xMin] - [$box xMax], 0)}]
    set dy [expr {max([$box yMin] - [$other yMax], [$other yMin] - [$box yMax], 0)}]
    set gap [um [expr {max($dx, $dy)}]]
    if {$nearest eq "" || $gap < [lindex $nearest 0]} {
      set nearest [list $gap [$cell getName]]
    }
  }
  return $nearest
}

if {$is_top} {
  check keepout {
    set srams [instances_of $sram_master]
    if {[llength $srams] != $sram_count} {
      fail "expected $sram_count SRAMs, found [llength $srams]"
    }
    foreach inst $srams {
      set nearest [keepout_gap $inst]
      if {$nearest ne ""} {
        fail [format "%s: %s lies %.3f um away, inside the %.1f um keep-out" \
          [$inst getName] [lindex $nearest 1] [lindex $nearest 0] $sram_keepout]
      }
    }
    set summary [format "%d SRAMs, %.1f um each side" [llength $srams] $sram_keepout]
  }

  check orientation {
    foreach inst [instances_of $lane_master] {
      if {[$inst getOrient] ne "R0"} {
        fail "[$inst getName] is [$inst getOrient], not R0"
      }
    }
    set turned  0
    set upright 0
    foreach inst [instances_of $sram_master] {
      set orient [$inst getOrient]
      if {$orient ni $sram_orients} {
        fail "[$inst getName] is $orient, not one of $sram_orients"
      } elseif {$orient eq "R90"} {
        incr turned
      } else {
        incr upright
      }
    }
    if {$turned && $upright} {
      fail "$turned SRAMs turned and $upright upright in one row"
    }
    set summary "partitions R0, SRAMs $turned turned and $upright upright"
  }
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

proc pin_edge {box} {
  set edges {}
  if {[$box yMin] <= [$::die yMin]} { lappend edges south }
  if {[$box yMax] >= [$::die yMax]} { lappend edges north }
  if {[$box xMin] <= [$::die xMin]} { lappend edges west }
  if {[$box xMax] >= [$::die xMax]} { lappend edges east }
  return $edges
}

# x span of a lane's own pins and of its seed channel, from the partitions
proc lane_spans {} {
  set spans {}
  set lanes {}
  foreach inst [instances_of $::lane_master] {
    dict set lanes [lane_of $inst] [$inst getBBox]
  }
  set west [$::die xMin]
  foreach lane [lsort -integer [dict keys $lanes]] {
    set box [dict get $lanes $lane]
    dict set spans lane$lane [list [$box xMin] [$box xMax]]
    dict set spans seed$lane [list $west [$box xMin]]
    set west [$box xMax]
  }
  return $spans
}

check pins {
  set rules [expr {$is_top ? $top_pins : $partition_pins}]
  if {$is_top} {
    set spans [lane_spans]
  }
  set checked 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set rule ""
    foreach {pattern edge layer} $rules {
      if {[regexp $pattern $name]} {
        set rule [list $edge $layer]
        break
      }
    }
    if {$rule eq ""} {
      fail "$name has no side in the specification"
      continue
    }
    lassign $rule edge layer
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
      fail "$name is not placed"
      continue
    }
    foreach bpin $bpins {
      foreach box [$bpin getBoxes] {
        set found [pin_edge $box]
        set on [[$box getTechLayer] getName]
        if {$edge ni $found} {
          fail "$name is on the [expr {[llength $found] ? [join $found /] : {inside}}] edge, not $edge"
        } elseif {$on ne $layer} {
          fail "$name is on $on, not $layer"
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$is_top} {
          set span ""
          if {[regexp {^(core_clk|core_rst_n)$} $name]} {
            set span [list [$die xMin] [lindex [dict get $spans seed0] 1]]
            set where "the west strip"
          } elseif {[regexp {^(?:rx_clk|rx_rst_n)(\d)$|^lane(\d)_} $name -> first second]} {
            set span [dict get $spans lane$first$second]
            set where "partition $first$second"
          } elseif {[regexp {^seed(\d)_} $name -> lane]} {
            set span [dict get $spans seed$lane]
            set where "the channel west of partition $lane"
          }
          if {$span ne "" && ($x < [lindex $span 0] || $x > [lindex $span 1])} {
            fail [format "%s at x = %.3f um is outside %s" $name [um $x] $where]
          }
        }
      }
    }
    incr checked
  }

  if {!$is_top} {
    set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
    set clock_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
    set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0}]
    if {abs([um [expr {$clock_x - $middle}]]) > $clock_centre} {
      fail [format "core_clk at x = %.3f um is not at the middle of the north edge" [um $clock_x]]
    }
    foreach bterm [$block getBTerms] {
      if {![string match dsk_* [$bterm getName]]} {
        continue
      }
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      if {abs([um [expr {$x - $clock_x}]]) > $deskew_reach} {
        fail [format "%s at x = %.3f um is more than %.1f um from core_clk" [$bterm getName] [um $x] $deskew_reach]
      }
    }
  }
  set summary "$checked ports"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc is_scan_flop {master} {
  expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}
}

proc signal_inputs {inst} {
  lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set iterm
  }
}

# Clock port behind a clock pin, back through buffers, inverters and clock
# gates
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set clock [$driver findITerm CLK]
    set inputs [signal_inputs $driver]
    if {$clock ne "NULL" && [[$driver getMaster] findMTerm GCLK] ne "NULL"} {
      set iterm $clock
    } elseif {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
    } else {
      return "through [[$driver getMaster] getName]"
    }
  }
  return ""
}

# Scan inputs reached from a net through buffers and inverters: flop SI pins,
# partition scan_in pins and scan_out ports
proc chain_next {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set pin    [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend found [list block $iterm]
        }
      } elseif {[is_scan_flop $master]} {
        if {$pin eq "SI"} {
          lappend found [list flop $inst]
        }
      } elseif {[llength [signal_inputs $inst]] == 1} {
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

proc scan_output_net {inst} {
  foreach pin {QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

check scan {
  set chains [expr {$is_top ? $top_chains : $partition_chains}]
  set on_chain {}
  set lengths {}
  foreach {chain clock} $chains {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      fail "chain $chain has no scan_in"
      continue
    }
    set net [$port getNet]
    set flops   0
    set passed  {}
    set foreign {}
    set end     ""
    while {1} {
      set next [chain_next $net]
      if {[llength $next] != 1} {
        fail "chain $chain splits or ends after $flops flops: [llength $next] scan inputs follow"
        break
      }
      lassign [lindex $next 0] kind item
      if {$kind eq "port"} {
        set end $item
        break
      }
      if {$kind eq "block"} {
        set inst  [$item getInst]
        set inner [string map {scan_in scan_out} [[$item getMTerm] getName]]
        regexp {\[(\d+)\]} $inner -> index
        set inner_clock [lindex {core_clk rx_clk} $index]
        set domain [clock_port [$inst findITerm $inner_clock]]
        if {$domain ne $clock} {
          fail "chain $chain on $clock passes [$inst getName]/[[$item getMTerm] getName], whose clock is $domain"
        }
        lappend passed [$inst getName]
        set net [[$inst findITerm $inner] getNet]
        if {$net eq "NULL"} {
          fail "chain $chain stops at [$inst getName]/$inner"
          break
        }
        continue
      }
      set name [$item getName]
      if {[dict exists $on_chain $name]} {
        fail "chain $chain meets $name a second time"
        break
      }
      dict set on_chain $name $chain
      incr flops
      set domain [clock_port [$item findITerm CLK]]
      if {$domain ne $clock} {
        if {![dict exists $foreign $domain]} {
          dict set foreign $domain [list 0 $name]
        }
        dict set foreign $domain [list [expr {[lindex [dict get $foreign $domain] 0] + 1}] [lindex [dict get $foreign $domain] 1]]
      }
      set net [scan_output_net $item]
      if {$net eq ""} {
        fail "chain $chain stops at $name"
        break
      }
    }
    dict for {domain entry} $foreign {
      lassign $entry count first
      fail "chain $chain on $clock holds $count flops clocked by [expr {$domain eq {} ? {no clock port} : $domain}], the first $first"
    }
    if {$end ne "" && $end ne "scan_out\[$chain\]"} {
      fail "chain $chain ends at $end"
    }
    lappend lengths "$chain [expr {[llength $passed] ? [join $passed] : $flops}]"
  }

  # Flops outside the chains: only those with an asynchronous set or reset,
  # which are the reset synchronizers
  set outside 0
  set plain 0
  foreach inst $cells {
    set master [$inst getMaster]
    if {[is_scan_flop $master]} {
      if {![dict exists $on_chain [$inst getName]]} {
        incr outside
        if {$outside <= 5} {
          fail "[$inst getName] is in no chain"
        }
      }
    } elseif {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL" &&
              [$master findMTerm RESETN] eq "NULL" && [$master findMTerm SETN] eq "NULL"} {
      incr plain
      if {$plain <= 5} {
        fail "[$inst getName] ([$master getName]) is not a scan flop"
      }
    }
  }
  if {$outside > 5} {
    fail "[expr {$outside - 5}] more scan flops are in no chain"
  }
  if {$plain > 5} {
    fail "[expr {$plain - 5}] more flops are not scan flops"
  }
  set summary "[dict size $on_chain] flops, chain and length or partition: [join $lengths {, }]"
}

# ----------------------------------------------------------------------------
# Routing layers of the flow settings
# ----------------------------------------------------------------------------

# The settings file runs for this level in an interpreter of its own, in
# which every tool command does nothing, every environment variable exists,
# and set_routing_layers is recorded.
proc settings_layers {file} {
  set probe [interp create]
  $probe eval {
    proc unknown {args} {
      return probe
    }
    proc probe {args} {
      return probe
    }
  }
  interp alias $probe set_routing_layers {} record_layers
  set ::recorded {}
  $probe eval {
    proc fill_env {array element operation} {
      if {![info exists ::env($element)]} {
        set ::env($element) probe.odb
      }
    }
    trace add variable ::env read fill_env
  }
  $probe eval [list source $file]
  interp delete $probe
  return $::recorded
}

proc record_layers {args} {
  lappend ::recorded $args
  return
}

proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    error "unknown layer $name"
  }
  return $number
}

# A stage script named after a level (floorplan_tdr_lane_ram16.tcl) runs
# for that level alone, and one named after a module (floorplan_tdr_lane.tcl)
# for every level of the module. Scripts shared by all levels are held to
# the partition's limit, because they run for the partition too.
proc runs_for {file level} {
  set name [file rootname [file tail $file]]
  if {![regexp {_(tdr_lane|sigtuna_tdr)(_[a-z0-9]+)?$} $name -> module variant]} {
    return 1
  }
  if {$variant ne ""} {
    return [expr {$level eq "$module$variant"}]
  }
  expr {$level eq $module || [string match ${module}_* $level]}
}

# Other flow scripts are read as text
proc stage_layers {folder} {
  set found {}
  foreach file [lsort [glob -directory $folder *.tcl]] {
    if {[file tail $file] eq "setup.tcl" || ![runs_for $file $::level]} {
      continue
    }
    set channel [open $file]
    set number 0
    while {[gets $channel line] >= 0} {
      incr number
      foreach {-> layer} [regexp -all -inline {(?:-signal|-clock|-top_routing_layer|-max_routing_layer)\s+(?:M\d+-)?(M\d+)} $line] {
        lappend found [list [file tail $file]:$number $layer]
      }
    }
    close $channel
  }
  return $found
}

check layers {
  set limit [layer_number [dict get $top_layer $design]]
  set calls [settings_layers $::env(SETTINGS)]
  if {[llength $calls] == 0} {
    fail "[file tail $::env(SETTINGS)] sets no routing layers for $level"
  }
  foreach call $calls {
    foreach {option range} $call {
      if {$option ni {-signal -clock}} {
        continue
      }
      set high [lindex [split $range -] end]
      if {[layer_number $high] > $limit} {
        fail "[file tail $::env(SETTINGS)]: set_routing_layers $option $range goes above [dict get $top_layer $design]"
      }
    }
  }
  foreach entry [stage_layers $::env(FLOW_DIR)] {
    lassign $entry where layer
    if {[layer_number $layer] > $limit} {
      fail "$where routes on $layer, above [dict get $top_layer $design]"
    }
  }
  set summary "limit [dict get $top_layer $design], settings [join [lmap call $calls {join $call}] {; }]"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# A listed miss that passes fails, so that the list cannot go stale
set misses [expr {[info exists ::env(MISSES)] ? $::env(MISSES) : ""}]

set errors 0
foreach result $results {
  lassign $result key failures summary
  set listed [expr {$key in $misses}]
  if {[llength $failures] == 0} {
    if {$listed} {
      puts "FAIL  $key  listed as a miss but passes: $summary"
      incr errors
    } else {
      puts "PASS  $key  $summary"
    }
    continue
  }
  puts "[expr {$listed ? {MISS} : {FAIL}}]  $key  $summary"
  foreach failure [lrange $failures 0 9] {
    puts "        $failure"
  }
  if {[llength $failures] > 10} {
    puts "        and [expr {[llength $failures] - 10}] more"
  }
  if {!$listed} {
    incr errors
  }
}

if {$errors} {
  puts "floorplan check $level: $errors failed"
  exit 1
}
puts "floorplan check $level: clean"
exit 0
