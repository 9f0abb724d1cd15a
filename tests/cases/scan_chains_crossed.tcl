# ============================================================================
# scan_chains_crossed.tcl
# Placed partition whose two chains cross after their first flops
# ============================================================================

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VTS) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Second flop of each chain
# ----------------------------------------------------------------------------

# Scan input pin reached from a net, through buffers such as the port buffer
proc next_scan_input {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  error "no scan input behind [$net getName]"
}

proc second_flop {port} {
  set first [next_scan_input [[$::block findBTerm $port] getNet]]
  return [next_scan_input [[[$first getInst] findITerm QN] getNet]]
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The core chain then runs on from its first flop into rx_clk flops, and the
# receive chain into core_clk flops
set core_si [second_flop {scan_in[0]}]
set rx_si   [second_flop {scan_in[1]}]
set core_net [$core_si getNet]
set rx_net   [$rx_si getNet]
$core_si disconnect
$rx_si disconnect
$core_si connect $rx_net
$rx_si connect $core_net

write_def $::env(BAD_DEF)
