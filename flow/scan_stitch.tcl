# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location, one clock domain each
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan_procs.tcl

# ----------------------------------------------------------------------------
# Chains by location
# ----------------------------------------------------------------------------

keep_spare_flops 0
foreach {clock chain} $chains {
  stitch_chain $clock $chain [order_by_location [trace_domain $clock] $band_height]
}
check_assigned

# ----------------------------------------------------------------------------
# Partition chains at the top
# ----------------------------------------------------------------------------

# Lane K's core chain is top chain 2+K and its receive chain 6+K
if {$is_top} {
  set lanes [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tdr_lane"} continue
    set inst
  }]
  foreach inst $lanes {
    regexp {(\d+)\D*$} [$inst getName] -> lane
    foreach {inner outer} [list 0 [expr {2 + $lane}] 1 [expr {6 + $lane}]] {
      set scan_in [$inst findITerm "scan_in\[$inner\]"]
      set old [$scan_in getNet]
      $scan_in disconnect
      if {$old ne "NULL"} {
        remove_dead_driver $old
      }
      $scan_in connect [net_of_port "scan_in\[$outer\]"]

      drive_port "scan_out\[$outer\]" [net_of_output $inst "scan_out\[$inner\]"]
    }
  }
}

# ----------------------------------------------------------------------------
# Buffers at the scan ports
# ----------------------------------------------------------------------------

# Ports that the RTL left unread, and scan_en under case analysis, got no
# buffer at placement. Each gets one beside its pin, like every other port.
proc give_port_buffer {bterm master} {
  set net [$bterm getNet]
  set inside {}
  foreach iterm [$net getITerms] {
    lappend inside $iterm
  }
  if {[llength $inside] == 1 && [string match BUF* [[[[lindex $inside 0] getInst] getMaster] getName]]} {
    return 0
  }
  set name [$bterm getName]
  set buffer [odb::dbInst_create $::block $master "port_buffer_[plain_name $name]"]
  set fresh  [odb::dbNet_create $::block "port_net_[plain_name $name]"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm $inside {
      $iterm disconnect
      $iterm connect $fresh
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $fresh
  } else {
    $bterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $fresh
    $bterm connect $fresh
  }
  set pin [$bterm getBBox]
  set core [$::block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return 1
}

set port_master [$db findMaster BUFx3_ASAP7_75t_L]
set buffered 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    incr buffered [give_port_buffer $bterm $port_master]
  }
}
puts "scan: $buffered port buffers added"
global_connect
keep_spare_flops

save_stage scan_stitch 1
