# ============================================================================
# spares_broken.tcl
# Placed partition with one spare cell fault
# ============================================================================

read_db $::env(IN_DB)
set block [ord::get_db_block]
set db    [ord::get_db]

proc spare {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "case: no $name"
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  return $inst
}

# ----------------------------------------------------------------------------
# Fault
# ----------------------------------------------------------------------------

switch $::env(FAULT) {
  missing {
    odb::dbInst_destroy [spare spare_core_clk_00_nand2_0]
  }
  unfixed {
    [spare spare_core_clk_01_inv_0] setPlacementStatus PLACED
  }
  resized {
    [spare spare_core_clk_02_buf_0] swapMaster [$db findMaster BUFx2_ASAP7_75t_L]
  }
  unclocked {
    [[spare spare_rx_clk_01_dff_1] findITerm CLK] disconnect
  }
  gated {
    set gate ""
    foreach inst [$block getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set gate $inst
        break
      }
    }
    set clock [[spare spare_core_clk_03_dff_2] findITerm CLK]
    $clock disconnect
    $clock connect [[$gate findITerm GCLK] getNet]
  }
  off_chain {
    set flop [spare spare_rx_clk_00_dff_0]
    set scan_in [[$flop findITerm SI] getNet]
    set scan_out [[$flop findITerm QN] getNet]
    foreach iterm [$scan_out getITerms] {
      if {[$iterm isInputSignal]} {
        [$iterm getInst] setDoNotTouch 0
        $iterm disconnect
        $iterm connect $scan_in
      }
    }
    [$flop findITerm SI] disconnect
  }
  untied {
    set gate [spare spare_core_clk_04_xor2_0]
    [$gate findITerm A] disconnect
    [$gate findITerm A] connect [[[spare spare_core_clk_04_dff_0] findITerm QN] getNet]
  }
  default {
    error "case: unknown fault $::env(FAULT)"
  }
}

write_db $::env(BAD_DB)
