# ============================================================================
# flat_design.tcl
# Both levels linked flat with constraints and parasitics
# ============================================================================

source [file join [file dirname [info script]] corner_libraries.tcl]

set top_level [expr {[info exists ::env(TOP_LEVEL)] ? $::env(TOP_LEVEL) : "sigtuna_tdr"}]

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach {name kind} {
  TOP_NETLIST  netlist
  LANE_NETLIST netlist
  TOP_SDC      constraints
  LANE_SDC     constraints
  TOP_SPEF     parasitics
  LANE_SPEF    parasitics
} {
  set file [expr {[info exists ::env($name)] ? $::env($name) : ""}]
  if {$file eq "" || ![file exists $file]} {
    error "flat design: no $kind at '$file' ($name)"
  }
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# The partition is read as its netlist, not as its abstract, so that the top
# links through it with every register of both levels.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/$sram_macro.lef

foreach file [list $::env(LANE_NETLIST) $::env(TOP_NETLIST)] {
  read_verilog $file
}
link_design -hier sigtuna_tdr

set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
foreach lane $lanes {
  if {[llength [get_cells -quiet $lane]] != 1} {
    error "flat design: no partition $lane"
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A partition pin named as -from or -to is no start or end point in the
# linked hierarchy, so it becomes a -through point of the same exception.
# Flags that take no value, and set_max_delay's value, pass unchanged.
proc pair_arguments {arguments} {
  set pairs {}
  set rest {}
  while {[llength $arguments]} {
    set word [lindex $arguments 0]
    set arguments [lrange $arguments 1 end]
    if {$word in {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through -comment}} {
      lappend pairs $word [lindex $arguments 0]
      set arguments [lrange $arguments 1 end]
    } else {
      lappend rest $word
    }
  }
  list $pairs $rest
}

set exceptions {set_max_delay set_min_delay set_false_path set_multicycle_path}
foreach command $exceptions {
  rename $command ::flat_$command
  proc $command {args} [string map [list @CMD@ $command] {
    lassign [pair_arguments $args] pairs rest
    set words {}
    foreach {flag value} $pairs {
      if {$flag in {-from -to} && [llength $value] && [llength [lmap object $value {
            if {![string match *_p_Pin $object] || ![get_property $object is_hierarchical]} continue
            set object
          }]] == [llength $value]} {
        set flag -through
      }
      lappend words $flag $value
    }
    ::flat_@CMD@ {*}$rest {*}$words
  }]
}

# The clock tree is built in both netlists, so the constraints propagate
# the clocks and take the port budgets from the mean arrivals.
set ::clock_tree_built 1
source $::env(TOP_SDC)

# Each partition's own exceptions and the constants on its own cells, from
# its constraints read on its instance. Its clocks, port delays, derates,
# drivers and the constants on its ports are the top's and are not read
# again.
set lane_skipped {
  create_clock set_clock_uncertainty set_timing_derate set_driving_cell
  set_load set_input_delay set_output_delay at_mean_arrival mean_clock_arrival
}
set lane_queries {get_ports get_cells get_pins get_clocks source set_case_analysis}

# A query's patterns take the partition's path, its option values do not
proc lane_query {command arguments} {
  set words {}
  while {[llength $arguments]} {
    set word [lindex $arguments 0]
    set arguments [lrange $arguments 1 end]
    if {$word in {-filter -of_objects -hsc}} {
      lappend words $word [lindex $arguments 0]
      set arguments [lrange $arguments 1 end]
    } elseif {[string match -* $word]} {
      lappend words $word
    } else {
      lappend words [lmap name $word { string cat $::lane_prefix / $name }]
    }
  }
  $command {*}$words
}

foreach lane $lanes {
  regexp {(\d+)$} $lane -> number
  set ::lane_prefix $lane
  set ::lane_clocks [dict create rx_clk rx_clk$number core_clk core_clk]

  foreach command [concat $lane_skipped $lane_queries] {
    if {[info commands ::$command] ne ""} {
      rename ::$command ::lane_saved_$command
    }
  }
  foreach command $lane_skipped {
    proc ::$command {args} {}
  }
  proc ::mean_clock_arrival {args} {
    return 0.0
  }
  proc ::get_ports {args} {
    lane_query ::lane_saved_get_pins $args
  }
  proc ::get_cells {args} {
    lane_query ::lane_saved_get_cells $args
  }
  proc ::get_pins {args} {
    lane_query ::lane_saved_get_pins $args
  }
  # The partition's ports are pins of its instance here
  proc ::set_case_analysis {value objects} {
    set inside [lmap object $objects {
      if {[get_property $object is_hierarchical]} continue
      set object
    }]
    if {[llength $inside]} {
      ::lane_saved_set_case_analysis $value $inside
    }
  }
  proc ::get_clocks {args} {
    ::lane_saved_get_clocks {*}[lrange $args 0 end-1] [lmap name [lindex $args end] {
      expr {[dict exists $::lane_clocks $name] ? [dict get $::lane_clocks $name] : $name}
    }]
  }
  # The sign-off helper serves only the port delays, which are skipped
  proc ::source {file} {
    if {[file tail $file] ne "sdc.tcl"} {
      uplevel 1 [list ::lane_saved_source $file]
    }
  }

  # Read in a scope of its own, as its variables take the top's names
  apply {{file} { ::lane_saved_source $file }} $::env(LANE_SDC)

  foreach command [concat $lane_skipped $lane_queries] {
    if {[info commands ::lane_saved_$command] ne ""} {
      rename ::$command {}
      rename ::lane_saved_$command ::$command
    } else {
      rename ::$command {}
    }
  }
}

foreach command $exceptions {
  rename $command {}
  rename ::flat_$command $command
}

set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The partition's extraction is read once for each instance
read_spef $::env(TOP_SPEF)
foreach lane $lanes {
  read_spef -path $lane $::env(LANE_SPEF)
}
