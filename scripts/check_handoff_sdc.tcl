# ============================================================================
# check_handoff_sdc.tcl
# Read-back of a plain hand-off SDC in a bare timer
# ============================================================================

set sdc      $::env(SDC)
set design   $::env(DESIGN)
set free     $::env(FREE_PORTS)
set problems {}

proc problem {text} {
  lappend ::problems $text
  puts "handoff sdc: $text"
}

if {[llength [info commands mean_clock_arrival]] || [llength [info commands at_mean_arrival]]} {
  error "the session already holds the mean arrival procedures, so it cannot show that $sdc does without them"
}

# ----------------------------------------------------------------------------
# Plain commands
# ----------------------------------------------------------------------------

# The file runs first in an interpreter that holds the SDC commands and
# object queries alone, without Tcl's own commands or any variable, so that
# a source, a proc or a call of the mean arrival procedures stops it. The
# port delays that it states are recorded there by side.
set sdc_commands {
  current_design set_units
  create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_uncertainty
  set_clock_transition set_propagated_clock set_clock_gating_check set_clock_sense
  set_min_delay set_false_path set_multicycle_path group_path
  set_disable_timing set_case_analysis set_logic_zero set_logic_one set_timing_derate
  set_load set_driving_cell set_drive set_input_transition set_max_transition set_max_capacitance
  set_max_fanout set_fanout_load set_operating_conditions set_wire_load_model set_wire_load_mode
}
set object_queries {
  get_ports port get_pins pin get_cells cell get_nets net get_clocks clock
  get_lib_cells lib_cell get_lib_pins lib_pin get_libs lib
}

proc objects {kind args} {
  lmap name [lindex $args end] {
    string cat @$kind: $name
  }
}

proc all_ports {args} {
  return @port:*
}

# stated(input|output,min|max,port) marks each port named in a delay,
# wildcards(input|output,min|max) holds the patterns, references the pin
# and clock of every -reference_pin, and bounded the ports that start a
# set_max_delay
array set stated {}
array set wildcards {}
set references {}
set bounded {}

proc record_delay {direction args} {
  set sides {}
  set clock {}
  set reference {}
  set ports {}
  for {set at 0} {$at < [llength $args]} {incr at} {
    set word [lindex $args $at]
    switch -- $word {
      -min - -max {
        lappend sides [string range $word 1 end]
      }
      -clock {
        set clock [string range [lindex $args [incr at] 0] 7 end]
      }
      -reference_pin {
        set reference [string range [lindex $args [incr at] 0] 5 end]
      }
      default {
        foreach item $word {
          if {[string match @port:* $item]} {
            lappend ports [string range $item 6 end]
          }
        }
      }
    }
  }
  if {![llength $sides]} {
    set sides {min max}
  }
  foreach side $sides {
    foreach port $ports {
      if {[string match {*[*?]*} $port]} {
        lappend ::wildcards($direction,$side) $port
      } else {
        set ::stated($direction,$side,$port) 1
      }
    }
  }
  if {$reference ne ""} {
    lappend ::references $reference $clock
  }
}

proc record_bound {args} {
  set at [lsearch -exact $args -from]
  if {$at >= 0} {
    foreach item [lindex $args [expr {$at + 1}]] {
      if {[string match @port:* $item]} {
        lappend ::bounded [string range $item 6 end]
      }
    }
  }
}

set sandbox [interp create -safe]
foreach command [$sandbox eval {info commands}] {
  $sandbox hide $command
}
foreach command $sdc_commands {
  $sandbox alias $command list
}
foreach {command kind} $object_queries {
  $sandbox alias $command objects $kind
}
$sandbox alias all_inputs all_ports
$sandbox alias all_outputs all_ports
$sandbox alias list concat
$sandbox alias set_input_delay record_delay input
$sandbox alias set_output_delay record_delay output
$sandbox alias set_max_delay record_bound

set file [open $sdc]
set text [read $file]
close $file
set plain [expr {![catch {$sandbox eval $text} message]}]
if {!$plain} {
  problem "[file tail $sdc] is not plain SDC: $message"
}
interp delete $sandbox

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corner_libraries.tcl]
if {$design eq "sigtuna_tdr"} {
  read_liberty $::env(LANE_LIB)
}
read_verilog $::env(NETLIST)
link_design $design

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

sta::redirect_string_begin
set stopped [catch {read_sdc $sdc} message]
set said [sta::redirect_string_end]
puts -nonewline $said
if {$stopped} {
  problem "read_sdc stopped: $message"
}
foreach line [split $said "\n"] {
  if {[regexp {^(Warning|Error)} $line]} {
    problem "read_sdc: $line"
  }
}

# ----------------------------------------------------------------------------
# Unconstrained ports
# ----------------------------------------------------------------------------

# As in get_ports, the brackets of a bus bit are literal and only * and ?
# are wildcards
proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match [string map {\\ \\\\ [ \\[ ] \\]} $pattern] $name]} {
      return 1
    }
  }
  return 0
}

# A free port may go without an input delay only where case analysis holds
# it, so that it has no timing meaning, or where a set_max_delay from the
# port times it alone. The log lists each with its reason. The record of a
# file that is not plain stops short, so its free ports are not judged.
set reasons {}
foreach pattern $free {
  set ports [get_ports -quiet $pattern]
  if {![llength $ports]} {
    problem "no port matches $pattern, which the list of free ports names"
  }
  foreach port [expr {$plain ? $ports : {}}] {
    set name  [get_full_name $port]
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {[info exists stated(input,min,$name)] || [info exists stated(input,max,$name)]} {
      problem "free port $name has an input delay, so the list of free ports must not name it"
    } elseif {$value in {0 1}} {
      lappend reasons $name "held at $value by case analysis"
    } elseif {[matches $name $bounded]} {
      lappend reasons $name "timed by set_max_delay from the port alone"
    } else {
      problem "free port $name is neither held by case analysis nor the start of a set_max_delay"
    }
  }
}
foreach {name reason} $reasons {
  puts "handoff sdc free port: $name, $reason"
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [$clock sources] {
    lappend clock_ports [get_full_name $pin]
  }
}

# check_setup passes a port that has its delay on one side only, so each
# side is looked up in the record of the file as well. The record of a file
# that is not plain stops short, so its ports are not judged.
set timed 0
foreach direction [expr {$plain ? {input output} : {}}] {
  foreach port [get_ports -filter "direction == $direction"] {
    set name [get_full_name $port]
    if {$name in $clock_ports || [matches $name $free]} {
      continue
    }
    foreach side {min max} {
      if {![info exists stated($direction,$side,$name)]
          && !([info exists wildcards($direction,$side)] && [matches $name $wildcards($direction,$side)])} {
        problem "$direction $name has no $side $direction delay"
      }
    }
    incr timed
  }
}

sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay -no_clock -generated_clocks -loops
set said [sta::redirect_string_end]
puts -nonewline $said
set header {}
foreach line [split [string trimright $said "\n"] "\n"] {
  if {[regexp {^\s+(\S.*)$} $line -> item]} {
    if {![matches $item $free]} {
      problem "check_setup: $header $item"
    }
  } elseif {$line ne ""} {
    set header [string trimright $line .]
  }
}

# ----------------------------------------------------------------------------
# Reference pins
# ----------------------------------------------------------------------------

# A budget counts from the rising edge of its clock at the reference pin.
# Where the reading timer has no rising arrival there, the budget times
# nothing.
foreach {name clock} [lsort -unique -stride 2 $references] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    problem "reference pin $name is not in the netlist"
    continue
  }
  sta::redirect_string_begin
  report_arrival $pin
  set said [sta::redirect_string_end]
  set head "($clock ^) r "
  set at [string first $head $said]
  if {$at < 0 || [string match ---* [string range $said [expr {$at + [string length $head]}] end]]} {
    problem "reference pin $name has no rising arrival of $clock"
  }
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

# Every endpoint must be timed in the reading timer. The list goes to the
# log, and the count is one problem.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set said [sta::redirect_string_end]
set endpoints [lmap item [regexp -all -inline -line {^\s+\S.*$} $said] {string trim $item}]
if {[llength $endpoints]} {
  puts -nonewline $said
  problem "[llength $endpoints] unconstrained [expr {[llength $endpoints] == 1 ? "endpoint" : "endpoints"}],\
    [join [lrange $endpoints 0 2] {, }][expr {[llength $endpoints] > 3 ? " and more" : ""}]"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set count [llength $problems]
if {$count} {
  puts "handoff sdc check: [file tail $sdc] fails with $count [expr {$count == 1 ? "problem" : "problems"}]"
  exit 1
}
set pins [llength [lsort -unique [lmap {name clock} $references {set name}]]]
puts "handoff sdc check: [file tail $sdc] passes, $timed ports with both delays, $pins reference pins,\
  no unconstrained endpoint, free ports [expr {[llength $reasons] ? [join [dict keys $reasons] {, }] : "none"}]"
