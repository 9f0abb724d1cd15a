# ============================================================================
# scan_swap.tcl
# Plain flip-flops swapped to scan flip-flops
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

# ----------------------------------------------------------------------------
# Scan enable net
# ----------------------------------------------------------------------------

set scan_en_port [$block findBTerm scan_en]
set scan_en_net  [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# DFFHQNx<n> becomes SDFHx<n>, which has the same QN output. The instance is
# made again under its own name, because the masters differ in pins.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

  set inst_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]
  if {$dont_touch} {
    $inst setDoNotTouch 0
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  $scan_inst setDoNotTouch $dont_touch
  incr swapped
}

puts "scan swap: $swapped flip-flops"

# ----------------------------------------------------------------------------
# Clock gates in LVT
# ----------------------------------------------------------------------------

# An RVT gate asks about 60 ps of enable setup at SS, against 45 in LVT, and
# the partition's read gate has the deskew loop's late pop at its enable.
set gates 0
foreach inst [$block getInsts] {
  if {[regexp {^(ICGx\w+)_ASAP7_75t_R$} [[$inst getMaster] getName] -> cell]} {
    $inst swapMaster [$db findMaster ${cell}_ASAP7_75t_L]
    incr gates
  }
}
puts "clock gates to LVT: $gates"

save_stage scan_swap
