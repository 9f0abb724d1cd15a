# ============================================================================
# eco_abort_sigtuna_tdr.tcl
# Release 1.4's run abort made on release 1.3's top in metal and vias only
# ============================================================================
#
# The start is release 1.3's routed top with fillers (IN_DB). The run abort
# (specification section 3.12) is wired from the spare cells of section 5.8
# and their tie cells: no cell is added, moved, resized or removed, and the
# fillers stay. Each spare is the nearest free one of its kind to the
# register that it serves, a flop from a cluster of its own clock domain. The
# nets whose pins change lose their wires and are routed again; every other
# wire stays.
#
# The logic below is the RTL change of release 1.4 written against the
# release 1.3 netlist's own nets. Each existing net is named with the driver
# that it must have, so that a different start fails here and not later.

set ::clock_tree_built 1
set timing_corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl

# ----------------------------------------------------------------------------
# Nets of the start
# ----------------------------------------------------------------------------

# key  net  driver instance/pin  meaning
set start_nets {
  count       _12081_   {_21393_/Y}                              "state_q == COUNT"
  drain_idle_n _07231_  {_16600_/Y}                              "~(state_q == DRAIN & acc_idle & ~rst)"
  start_or_rst _06806_  {_16175_/Y}                              "state_q == IDLE & run_request | rst"
  next0       _14394_   {_23694_/Y}                              "state_q[0] next, release 1.3"
  next1       _14395_   {_23695_/Y}                              "state_q[1] next, release 1.3"
  core_rst_n  _06257_   {_15635_/Y}                              "~rst of the core units"
  cmd_take    _06812_   {_16181_/Y}                              "cmd_pulse & ~rst, the run request's other term"
  runs_hold   _07233_   {remap5014/Y}                            "~(RUNS increments or is reset)"
  dcv_next    _15459_   {_24723_/Y}                              "dcv_start next, release 1.3"
  first_next  _15436_   {_24700_/Y}                              "ctl_first next, release 1.3"
  stat2       _07566_   {_16935_/Y}                              "status_data[2]"
  snap_n      _07842_   {_17211_/Y}                              "~status snapshot"
  snap        _07843_   {_17212_/Y}                              "status snapshot"
  ctrl_write  _08297_   {_17666_/Y}                              "config_write, cmd_start's term"
  ctrl_addr   _07199_   {_16568_/Y}                              "addr_q == CTRL"
  send_hold   _08304_   {_17673_/Y}                              "~send & ~ring reset: hold"
  ring_rst_n  net1804   {rebuffer1804/Y}                         "~ring reset, cmd_start's term"
  data2_n     _00146_   {u_ring.data_q[2]$_DFF_P_/QN}           "~data_q[2]"
}

set found {}
foreach {key name driver meaning} $start_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_abort: the start has no net $name ($meaning)"
  }
  lassign [split $driver /] inst_name pin_name
  set ok 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string map {\\ {}} [[$iterm getInst] getName]] eq $inst_name &&
        [[$iterm getMTerm] getName] eq $pin_name} {
      set ok 1
    }
  }
  if {!$ok} {
    error "eco_abort: net $name ($meaning) is not driven by $driver in the start"
  }
  dict set found $key $net
}

# ----------------------------------------------------------------------------
# The change
# ----------------------------------------------------------------------------

# name  function  anchor instance  inputs  (output net: the name)
# Functions: dff (input D; its output is its QN, whose net also carries its
# scan chain on), inv, nand2, nor2, and2, ao22 (A1 & A2 | B1 & B2) and oa21
# ((A1 | A2) & B). An input is a key of the start's nets, a name of this
# table, or HIGH (the tie-high cell of the spare's own cluster). A flop
# comes from a cluster of its own clock domain; a gate from any cluster.
set change {
  cmd_abort    dff:ring_clk  {u_ring.cmd_start$_DFFE_PP_}          {cmd_abort_d}
  abort_req    dff:core_clk  {u_ring_core.run_request$_DFF_P_}     {abort_req_d}
  aborted      dff:core_clk  {u_sweep.state_q[0]$_DFFE_PP_}        {aborted_d}

  ring_abort   inv           {u_ring.cmd_start$_DFFE_PP_}          {cmd_abort}
  ring_sel_n   nand2         {u_ring.cmd_start$_DFFE_PP_}          {ctrl_write ctrl_addr}
  ring_set     nor2          {u_ring.cmd_start$_DFFE_PP_}          {ring_sel_n data2_n}
  cmd_abort_d  ao22          {u_ring.cmd_start$_DFFE_PP_}          {ring_abort send_hold ring_set ring_rst_n}

  req_true     inv           {u_sweep.state_q[0]$_DFFE_PP_}        {abort_req}
  abort_cnt_n  nand2         {u_sweep.state_q[0]$_DFFE_PP_}        {count req_true}
  abort_count  inv           {u_sweep.state_q[0]$_DFFE_PP_}        {abort_cnt_n}
  count_end_n  nand2         {u_sweep.state_q[1]$_DFFE_PP_}        {count next1}
  abort_keep   nor2          {u_sweep.state_q[0]$_DFFE_PP_}        {aborted start_or_rst}
  abort_set    oa21          {u_sweep.state_q[0]$_DFFE_PP_}        {abort_count abort_keep core_rst_n}
  aborted_d    and2          {u_sweep.state_q[1]$_DFFE_PP_}        {abort_set count_end_n}

  abort_true   inv           {u_sweep.state_q[0]$_DFFE_PP_}        {aborted}
  drain_abort  nor2          {u_sweep.state_q[0]$_DFFE_PP_}        {aborted drain_idle_n}
  keep0        nor2          {u_sweep.state_q[0]$_DFFE_PP_}        {abort_count drain_abort}
  state0_d     and2          {u_sweep.state_q[0]$_DFFE_PP_}        {next0 keep0}
  drain_stop_n nand2         {u_sweep.state_q[1]$_DFFE_PP_}        {drain_abort next0}
  state1_d     ao22          {u_sweep.state_q[1]$_DFFE_PP_}        {next1 drain_stop_n abort_count core_rst_n}

  take_n       inv           {u_ring_core.run_request$_DFF_P_}     {cmd_take}
  abort_req_d  nor2          {u_ring_core.run_request$_DFF_P_}     {take_n cmd_abort}
  runs_hold_d  ao22          {rebuffer3109}                         {drain_abort HIGH runs_hold HIGH}
  dcv_d        and2          {u_sweep.dcv_start$_DFF_P_}           {dcv_next aborted}
  first_n      nand2         {u_sweep.ctl_first$_SDFF_PP0_}        {first_next abort_req}
  first_d      inv           {u_sweep.ctl_first$_SDFF_PP0_}        {first_n}
  stat2_d      ao22          {u_ring_core.status_data[2]$_DFFE_PP_} {stat2 snap_n abort_true snap}
}

# Pins of the start moved to a net of the change: instance, pin, source
set moved {
  {u_sweep.state_q[0]$_DFFE_PP_}          D state0_d
  {u_sweep.state_q[1]$_DFFE_PP_}          D state1_d
  rebuffer3109                            A runs_hold_d
  {u_sweep.dcv_start$_DFF_P_}             D dcv_d
  {u_sweep.ctl_first$_SDFF_PP0_}          D first_d
  {u_ring_core.status_data[2]$_DFFE_PP_}  D stat2_d
}

# Each function's spare kinds in order of preference, with the pins that take
# its inputs in order; a pin named with = takes that tie.
set forms {
  dff   {{dff D}}
  inv   {{inv A} {nand2 A B=HIGH} {nor2 A} {xor2 A B=HIGH}}
  nand2 {{nand2 A B}}
  nor2  {{nor2 A B}}
  and2  {{ao22 A1 A2} {oa21 A1 B}}
  ao22  {{ao22 A1 A2 B1 B2}}
  oa21  {{oa21 A1 A2 B}}
}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}] [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
}

# A spare is free while every input but a flop's clock, scan enable and scan
# input sits on its cluster's low tie net
proc spare_free {inst} {
  set low [spare_low $inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || ![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    if {[$iterm getNet] ne $low} {
      return 0
    }
  }
  return 1
}

proc spare_prefix {inst} {
  if {![regexp {^(spare_.*_[0-9]+)_[a-z0-9]+_[0-9]+$} [$inst getName] -> prefix]} {
    error "eco_abort: [$inst getName] is not a spare of a cluster"
  }
  return $prefix
}

proc spare_low {inst} {
  set net [$::block findNet [spare_prefix $inst]_low]
  if {$net eq "NULL"} {
    error "eco_abort: no low tie net for [$inst getName]"
  }
  return $net
}

# The tie-high cell of a cluster drives nothing in the start; its first use
# gives it a net
proc spare_high {inst} {
  set prefix [spare_prefix $inst]
  set net [$::block findNet ${prefix}_high]
  if {$net eq "NULL"} {
    set tie [$::block findInst ${prefix}_tiehi]
    if {$tie eq "NULL"} {
      error "eco_abort: no tie-high cell in cluster $prefix"
    }
    set net [odb::dbNet_create $::block ${prefix}_high]
    $tie setDoNotTouch 0
    [$tie findITerm H] connect $net
    lappend ::touched $net
    lappend ::used [$tie getName]
  }
  return $net
}

set pool {}
foreach inst [spare_cells] {
  if {![regexp {^spare_(.*)_[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> domain kind]} {
    continue
  }
  if {[spare_free $inst]} {
    dict lappend pool [expr {$kind eq "dff" ? "$domain,$kind" : $kind}] $inst
  }
}

# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------

set touched {}
set nets    {}
set used    {}
set record  {}

proc source_net {name} {
  if {[dict exists $::found $name]} {
    return [dict get $::found $name]
  }
  if {[dict exists $::nets $name]} {
    return [dict get $::nets $name]
  }
  error "eco_abort: no source $name"
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco_abort: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::touched $old
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched $net
}

# Outputs first, so that every name has a net before an input asks for it:
# a flop's QN net, or a new net named after the table's entry
set chosen {}
foreach {name function anchor inputs} $change {
  lassign [split $function :] function domain
  set anchor_inst [$block findInst $anchor]
  if {$anchor_inst eq "NULL"} {
    error "eco_abort: no anchor $anchor for $name"
  }
  set centre [inst_centre $anchor_inst]
  set best {}
  foreach form [dict get $forms $function] {
    set kind [lindex $form 0]
    set key [expr {$kind eq "dff" ? "$domain,$kind" : $kind}]
    if {![dict exists $pool $key]} {
      continue
    }
    foreach inst [dict get $pool $key] {
      lassign [inst_centre $inst] x y
      set d [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
      if {$best eq "" || $d < [lindex $best 0] - 1e-6} {
        set best [list $d $inst $form]
      }
    }
  }
  if {$best eq ""} {
    error "eco_abort: no free spare for $name ($function)"
  }
  lassign $best distance inst form
  set kind [lindex $form 0]
  set key [expr {$kind eq "dff" ? "$domain,$kind" : $kind}]
  dict set pool $key [lsearch -all -inline -not -exact [dict get $pool $key] $inst]
  $inst setDoNotTouch 0
  [spare_low $inst] setDoNotTouch 0
  dict set chosen $name [list $inst $form]
  if {$function eq "dff"} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "eco_abort: spare flop [$inst getName] drives no scan net"
    }
  } else {
    set net [odb::dbNet_create $block abort_$name]
    connect_pin $inst Y $net
  }
  dict set nets $name $net
  lappend used [$inst getName]
  lappend record [list $name $function [$inst getName] [[$inst getMaster] getName] {*}[inst_centre $inst] $distance $anchor]
}

# The constraints name the ring-side held flop of the command crossing by
# its spare's name (scripts/release_1_4_sdc.sh), which must be the one taken
set abort_flop [[lindex [dict get $chosen cmd_abort] 0] getName]
if {![info exists ::ring_held] || $abort_flop ni [lmap cell $::ring_held {get_full_name $cell}]} {
  error "eco_abort: the constraints do not hold $abort_flop with the command crossing's held registers"
}

foreach {name function anchor inputs} $change {
  lassign [dict get $chosen $name] inst form
  set pins [lrange $form 1 end]
  set wired 0
  foreach pin $pins {
    if {[regexp {^(.*)=HIGH$} $pin -> tie_pin]} {
      connect_pin $inst $tie_pin [spare_high $inst]
      continue
    }
    set source [lindex $inputs $wired]
    if {$source eq "HIGH"} {
      connect_pin $inst $pin [spare_high $inst]
    } else {
      connect_pin $inst $pin [source_net $source]
    }
    incr wired
  }
  if {$wired != [llength $inputs]} {
    error "eco_abort: $name has [llength $inputs] inputs and its form [lindex $form 0] takes $wired"
  }
}

foreach {inst_name pin source} $moved {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco_abort: no instance $inst_name"
  }
  connect_pin $inst $pin [source_net $source]
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

set rerouted {}
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted [$net getName]
}
set rerouted [lsort -unique $rerouted]
puts "eco_abort: [llength $used] spares used, [llength $rerouted] nets to route"

global_route -start_incremental
global_route -end_incremental
detailed_route \
  -output_drc reports/eco_abort_drc.rpt \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -droute_end_iter 64
global_connect

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set out [open reports/eco_abort_spares.tsv w]
puts $out "# name\tfunction\tspare\tcell\tx_um\ty_um\tdistance_um\tanchor"
foreach row $record {
  lassign $row name function spare cell x y distance anchor
  puts $out [format "%s\t%s\t%s\t%s\t%.2f\t%.2f\t%.1f\t%s" $name $function $spare $cell $x $y $distance $anchor]
}
close $out
set out [open reports/eco_abort_used.txt w]
puts $out [join [lsort $used] \n]
close $out
set out [open reports/eco_abort_nets.txt w]
puts $out [join $rerouted \n]
close $out

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

write_db final.odb
write_def final.def
write_verilog final.v
write_verilog -include_pwr_gnd final_pg.v

set rules $platform/rcx_patterns.rules
stage_hook extraction_rules
extract_parasitics
write_spef final.spef
read_spef final.spef

read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > reports/final_setup.rpt
report_checks -path_delay min -group_path_count 10 > reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > reports/final_limits.rpt

# The paths of the change: into each moved pin and each used spare flop, and
# out of each used spare flop, at both corners
set ends {}
foreach {inst_name pin source} $moved {
  lappend ends [get_pins "[[$block findInst $inst_name] getName]/$pin"]
}
set starts {}
foreach {name function anchor inputs} $change {
  if {[string match dff:* $function]} {
    set inst_name [[lindex [dict get $chosen $name] 0] getName]
    lappend ends   [get_pins $inst_name/D]
    lappend starts [get_pins $inst_name/CLK]
  }
}
close [open reports/eco_abort_paths.rpt w]
foreach corner {slow fast} {
  foreach delay {max min} {
    foreach pin $ends {
      report_checks -corner $corner -path_delay $delay -to $pin >> reports/eco_abort_paths.rpt
    }
    foreach pin $starts {
      report_checks -corner $corner -path_delay $delay -from $pin >> reports/eco_abort_paths.rpt
    }
  }
}

set lines {}
foreach corner {slow fast} {
  lappend lines [format "eco_abort: %-5s setup %8.1f ps  hold %8.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
puts [join $lines \n]

# The change may add no cell, so a miss here is not repaired by the router:
# the stage fails, and a repair from the free spare buffers would be written
# into the table above
set missed {}
foreach corner {slow fast} {
  foreach delay {max min} {
    set slack [worst_slack -$delay -corner $corner]
    if {$slack < 0.0} {
      lappend missed [format "%s %s %.1f ps" $corner [expr {$delay eq "max" ? "setup" : "hold"}] $slack]
    }
  }
}
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$limits > 0} {
  lappend missed "$limits slew or capacitance violations"
}
if {[llength $missed]} {
  error "eco_abort: the change misses [join $missed {, }]"
}
